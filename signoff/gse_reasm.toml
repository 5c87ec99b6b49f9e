include = ["signoff/gse_reasm.limits.toml", "constraints/gse_reasm/ports.toml"]
design = "designs/gse_reasm.json"
patience = 3

# The build tree that a run judges: signoff run ... -D tree=build/other
[vars]
tree = "build"

[files]
synth = "$tree/gse_reasm/synth.v"
odb = "$tree/gse_reasm/final.odb"
gds = "$tree/gse_reasm/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func_w"
sdc = ["constraints/gse_reasm/func_w.sdc"]

[[mode]]
name = "func_n"
sdc = ["constraints/gse_reasm/func_n.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gse_reasm/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# CROSSINGS
# Synthesis merges the top bit of each Gray pointer with the equal top bit of its binary count,
# so that bit leaves from the binary register.
[[crossing]]
scheme = "synchroniser"
from = ["u_input.write_gray_q", "u_input.write_binary_q[4]"]
to = ["u_input.u_write_pointer_sync.stage1_q"]
reason = "the input FIFO's write pointer crosses to the core clock as a Gray count"

[[crossing]]
scheme = "synchroniser"
from = ["u_input.read_gray_q", "u_input.read_binary_q[4]"]
to = ["u_input.u_read_pointer_sync.stage1_q"]
reason = "the input FIFO's read pointer crosses to the carrier clock as a Gray count for the full flag"

[[crossing]]
scheme = "qualified"
from = ["u_input.g_entry[*].word_q"]
to = ["u_input.slot_q"]
reason = "a FIFO entry is read only once the synchronized write pointer has passed it, and the write side writes no entry until the synchronized read pointer has passed it (full flag), so an entry is unchanged until it has been read"

# The last register of a chain drives scan_out directly, so the chain's end shows as a crossing
# in the functional modes. The tester reads the port only in shift.
[[crossing]]
scheme = "other"
from = ["u_input.g_entry[*].word_q"]
to = ["scan_out*"]
modes = ["func_w", "func_n"]
reason = "scan_out carries data only in shift, when every register runs on scan_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.stage*_q"]
modes = ["func_w", "func_n"]
reason = "the core reset pin is asynchronous and is released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["dmd_rst_n"]
to = ["u_dmd_pin_rst_sync.stage*_q", "u_dmd_rst_sync.stage*_q"]
modes = ["func_w", "func_n"]
reason = "the carrier reset pin is asynchronous and is released through the synchronizers of the carrier test mux and of the carrier domain"

[[crossing]]
scheme = "reset"
from = ["u_core_rst_sync.stage2_q", "u_dmd_rst_sync.stage2_q"]
to = ["u_input.u_write_reset.stage*_q", "u_input.u_read_reset.stage*_q"]
modes = ["func_w", "func_n"]
reason = "a reset of either domain clears both sides of the input FIFO, so each synchronized reset is released again on the other side's clock"

# TEST MODE
[[crossing]]
scheme = "reset"
from = ["dmd_rst_n"]
to = ["u_dmd_scan_rst_sync.stage*_q"]
modes = ["shift"]
reason = "the scan side of the carrier test mux releases the carrier reset through its own synchronizer, which takes no test bypass"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "dmd_rst_n"]
modes = ["shift"]
reason = "in test mode every synchronized reset follows its pin to the registers of its domain, and the tester holds both pins still through shift and capture"

[power]
workload = "test=workload_w"
mode = "func_w"

# The kit's SRAM views give A_DOUT a maximum capacitance of 6.4e-14 pF, a unit slip for the
# 0.064 pF that their own load tables reach. Every mode's SDC sets 0.064 pF on these pins.
[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "the SRAM view's output capacitance limit is a unit slip below its own load tables"
