include = ["signoff/gse_engine.limits.toml", "constraints/gse_engine/ports.toml"]
design = "design.json"
patience = 6

# The build tree that a run judges: signoff run ... -D tree=build/other
[vars]
tree = "build"

[files]
synth = "$tree/gse_engine/synth.v"
odb = "$tree/gse_engine/final.odb"
gds = "$tree/gse_engine/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "gse_reasm"
lef = "$tree/gse_reasm/views/gse_reasm.lef"
gds = "$tree/gse_reasm/final.gds"
lib = { slow = "$tree/gse_reasm/views/gse_reasm_slow.lib", typical = "$tree/gse_reasm/views/gse_reasm_typ.lib", fast = "$tree/gse_reasm/views/gse_reasm_fast.lib" }

[[mode]]
name = "func_w"
sdc = ["constraints/gse_engine/func_w.sdc"]

[[mode]]
name = "func_n"
sdc = ["constraints/gse_engine/func_n.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gse_engine/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# STRUCTURE
# The router links' reserved bits, as the GSE engine interface note defines them under "Router
# links": bits 63 to 48 of both descriptor beats are driven 0, and the route decision's bits
# marked 0 are ignored on input.
[[allow]]
what = "constant_output"
names = ["rtr_desc_data[48]", "rtr_desc_data[49]", "rtr_desc_data[50]", "rtr_desc_data[51]", "rtr_desc_data[52]", "rtr_desc_data[53]", "rtr_desc_data[54]", "rtr_desc_data[55]", "rtr_desc_data[56]", "rtr_desc_data[57]", "rtr_desc_data[58]", "rtr_desc_data[59]", "rtr_desc_data[60]", "rtr_desc_data[61]", "rtr_desc_data[62]", "rtr_desc_data[63]"]
reason = "bits 63 to 48 of both descriptor beats are reserved and driven 0 (GSE engine interface, Router links)"

[[allow]]
what = "unread_input"
names = ["rtr_route_data[7]", "rtr_route_data[11]", "rtr_route_data[12]", "rtr_route_data[13]", "rtr_route_data[14]", "rtr_route_data[15]", "rtr_route_data[17]", "rtr_route_data[18]", "rtr_route_data[19]", "rtr_route_data[20]", "rtr_route_data[21]", "rtr_route_data[22]", "rtr_route_data[23]", "rtr_route_data[24]", "rtr_route_data[25]", "rtr_route_data[26]", "rtr_route_data[27]", "rtr_route_data[28]", "rtr_route_data[29]", "rtr_route_data[30]", "rtr_route_data[31]", "rtr_route_data[32]", "rtr_route_data[33]", "rtr_route_data[34]", "rtr_route_data[35]", "rtr_route_data[36]", "rtr_route_data[37]", "rtr_route_data[38]", "rtr_route_data[39]", "rtr_route_data[40]", "rtr_route_data[41]", "rtr_route_data[42]", "rtr_route_data[43]", "rtr_route_data[44]", "rtr_route_data[45]", "rtr_route_data[46]", "rtr_route_data[47]", "rtr_route_data[48]", "rtr_route_data[49]", "rtr_route_data[50]", "rtr_route_data[51]", "rtr_route_data[52]", "rtr_route_data[53]", "rtr_route_data[54]", "rtr_route_data[55]", "rtr_route_data[56]", "rtr_route_data[57]", "rtr_route_data[58]", "rtr_route_data[59]", "rtr_route_data[60]", "rtr_route_data[61]", "rtr_route_data[62]", "rtr_route_data[63]"]
reason = "the route decision's reserved bits 7, 15 to 11 and 63 to 17 are ignored on input (GSE engine interface, Router links)"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.field_req_q", "u_apb_regs.count_req"]
to = ["u_apb_regs.u_field_req_sync.stage1_q", "u_counters.u_request_sync.stage1_q"]
reason = "requests of the register-field and counter-snapshot handshakes into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.field_ack_q", "u_apb_regs.loaded_q", "u_counters.count_ack", "u_clocks.u_rate_sync.q"]
to = ["u_apb_regs.u_apb_sync.stage1_q"]
reason = "acknowledges of both handshakes, the loaded flag and the rate in effect return to apb_clk as levels"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.field_index_q", "u_apb_regs.field_data_q", "u_apb_regs.field_sweep_q"]
to = ["u_apb_regs.cfg_timeout", "u_apb_regs.cfg_tick_w", "u_apb_regs.cfg_tick_n", "u_apb_regs.cfg_payload", "u_apb_regs.loaded_q", "u_apb_regs.sweep_started_q"]
reason = "a field's index, value and sweep flag have no reset and are loaded only as a request is raised, while the request and the synchronized acknowledge are low. They stay still until the core side has taken them and its acknowledge has been seen low, also when an APB reset drops the request, because no request is raised during the reset and the shortest APB reset outlasts a take already under way. The core side takes them one cycle after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.count_index"]
to = ["u_counters.index_q"]
reason = "the counter index is held while the snapshot request is high, and is taken into the core domain in the cycle after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_counters.count_data"]
to = ["u_apb_regs.apb_prdata"]
reason = "the snapshot has no reset and is loaded only at a take, one cycle before the acknowledge rises, so it stays still until the next request, also through a core reset; the APB side reads it only after the synchronized acknowledge"

# Each side of the glitch-free rate mux takes the select and the other side's enable through one
# gate ahead of its two flops. The mux's output does not change until the result has passed both.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.rate_n"]
to = ["u_clocks.u_rate_mux.stage0_q", "u_clocks.u_rate_mux.stage1_q", "u_clocks.u_rate_sync.stage1_q"]
gated_by = ["u_clocks.u_rate_mux.enable0_q", "u_clocks.u_rate_mux.enable1_q"]
reason = "the rate select enters both sides of the rate mux and the rate-in-effect flag of the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_rate_mux.enable0_q", "u_clocks.u_rate_mux.enable1_q"]
to = ["u_clocks.u_rate_mux.stage0_q", "u_clocks.u_rate_mux.stage1_q"]
gated_by = ["u_apb_regs.rate_n"]
reason = "each side of the rate mux enables only after the other side's enable has fallen"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
to = ["u_clocks.u_fast_rst_sync.stage*_q", "u_clocks.u_slow_rst_sync.stage*_q", "u_clocks.u_rate_clk_rst_sync.stage*_q", "u_clocks.u_core_rst_sync.stage*_q", "u_clocks.u_apb_pin_rst_sync.stage*_q", "u_clocks.u_apb_rst_sync.stage*_q"]
modes = ["func_w", "func_n"]
reason = "the reset pins are asynchronous and are released through a synchronizer on every clock they reach, the rate mux's two sides taking either pin"

[[crossing]]
scheme = "other"
from = ["dmd_rst_n", "core_rst_n"]
to = ["u_reasm*.dmd_rst_n", "u_reasm*.core_rst_n"]
modes = ["func_w", "func_n"]
reason = "each partition takes the raw reset pins and releases them through its own synchronizers, which the partition's sign-off checks"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_reasm*.scan_in"]
modes = ["func_w", "func_n"]
reason = "a partition takes its scan inputs only while scan_en is high, and the tester drives scan_in only in shift"

# TEST MODE
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
to = ["u_clocks.u_core_scan_rst_sync.stage*_q", "u_clocks.u_apb_scan_rst_sync.stage*_q"]
modes = ["shift"]
reason = "the scan sides of the core and APB test muxes release their resets through their own synchronizers, which take no test bypass"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in test mode every synchronized reset follows its pin to the registers of its domain and to the partitions, and the tester holds the pins still through shift and capture"

[power]
workload = "test=workload_w"
mode = "func_w"

# The kit's SRAM views give A_DOUT a maximum capacitance of 6.4e-14 pF, a unit slip for the
# 0.064 pF that their own load tables reach. Every mode's SDC sets 0.064 pF on these pins.
[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "the SRAM view's output capacitance limit is a unit slip below its own load tables"
