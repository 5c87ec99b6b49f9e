set tree $::env(TREE)
set corner $::env(CORNER)
set mode $::env(MODE)
set platform $::env(PLATFORM_DIR)

proc need {file} {
  if {![file readable $file] || [file size $file] == 0} {
    error "no $file"
  }
  return $file
}

# LIBERTY
# The kit's SRAM views come at -55 C for the fast corner, beside the cells' -40 C.
set conditions {slow {1p08V_125C 1p08V_125C} typ {1p20V_25C 1p20V_25C} fast {1p32V_m40C 1p32V_m55C}}
if {![dict exists $conditions $corner]} {
  error "unknown corner $corner"
}
lassign [dict get $conditions $corner] cell_condition sram_condition
read_liberty [need $platform/lib/sg13g2_stdcell_${corner}_$cell_condition.lib]
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty [need $platform/lib/${sram}_${corner}_$sram_condition.lib]
}

# NETLISTS
# The top's final netlist holds the partitions as instances of gse_reasm, which the partition's
# final netlist defines, so the engine links flat.
set top_netlist [need $tree/gse_engine/final.v]
set partition_netlist [need $tree/gse_reasm/final.v]
set top_spef [need $tree/gse_engine/final.spef]
set partition_spef [need $tree/gse_reasm/final.spef]
read_verilog $partition_netlist
read_verilog $top_netlist
link_design gse_engine
set partitions [lsort [lmap cell [get_cells -filter "ref_name == gse_reasm" *] { get_full_name $cell }]]
if {$partitions ne {u_reasm0 u_reasm1 u_reasm2 u_reasm3}} {
  error "partition instances are {$partitions}, not u_reasm0 to u_reasm3"
}

# PARASITICS
# Each level's extraction, the partition's once for each instance. Sign-off's slow corner counts the
# extracted capacitance 1.12 times and its fast corner 0.88 times, so each SPEF is read through a
# copy whose unit line carries the corner's factor.
set cap_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
proc scaled_spef {spef} {
  global tree corner cap_scale
  if {$cap_scale == 1.0} {
    return $spef
  }
  # The copies are shared by the checks that use this file, which may run side by side: one is
  # kept while it is newer than its SPEF, and each writer renames its own file into place.
  set copy $tree/checks/spef/[file tail [file dirname $spef]]_$corner.spef
  if {[file exists $copy] && [file mtime $copy] >= [file mtime $spef]} {
    return $copy
  }
  file mkdir [file dirname $copy]
  set in [open $spef]
  set out [open $copy.[pid] w]
  set done 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $out "*C_UNIT [expr {$value * $cap_scale}] $unit"
      fcopy $in $out
      set done 1
      break
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$done} {
    file delete $copy.[pid]
    error "$spef has no *C_UNIT line"
  }
  file rename -force $copy.[pid] $copy
  return $copy
}
set top_spef [scaled_spef $top_spef]
set partition_spef [scaled_spef $partition_spef]

# A load set by the SDC is only timed right once the parasitics are read again after it.
proc read_parasitics {} {
  global top_spef partition_spef partitions
  read_spef $top_spef
  foreach partition $partitions {
    read_spef -path $partition $partition_spef
  }
}
read_parasitics

# CONSTRAINTS
# The mode's SDC as sign-off reads it after the tree: mean arrivals with the tree built, every
# clock propagated, and the checks that sign-off turns on.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

# Sign-off reads the layout in OpenROAD, where the SRAMs are blocks and no sinks of the mean
# arrival. This timer counts them as registers, so they are named here.
proc ::clock_arrival::macros {} {
  set names {}
  foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_memory]} {
      lappend names [get_name $cell]
    }
  }
  return [lsort -unique $names]
}

set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints/gse_engine"}]
source [need $sdc_dir/$mode.sdc]

# The partition's own clock crossings. Inside each partition the carrier clock and the core clock
# meet at the input FIFO's synchronizers and the reset synchronizers, which the partition's
# constraints bound to one core period with no hold check. The top's constraints have no path
# between those clocks outside the partitions and so no such exception; the flat session takes
# the partition's clock-to-clock exceptions of the same mode as they are written, with the
# partition's own periods.
set partition_sdc [need [file dirname $sdc_dir]/gse_reasm/$mode.sdc]
set fh [open $partition_sdc]
set partition_lines [split [read $fh] "\n"]
close $fh
namespace eval ::partition_sdc {}
set partition_exceptions 0
foreach line $partition_lines {
  if {[regexp {^set [a-z_]+_period } $line]} {
    namespace eval ::partition_sdc $line
  } elseif {[regexp {^set_(max_delay|false_path) .*-from \[get_clocks [^]]+\] -to \[get_clocks [^]]+\]} $line]} {
    namespace eval ::partition_sdc $line
    incr partition_exceptions
  }
}
if {$mode ne "shift" && $partition_exceptions == 0} {
  error "no clock-to-clock exception found in $partition_sdc"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

# Drivers without parasitics whose nets reach a load. Unloaded ones (the tree's dummy loads, unread
# SRAM outputs and unused inputs) have no net to extract.
proc unannotated_loads {} {
  set found {}
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [sta::find_pin $name]
    }
    if {$driver eq "NULL"} {
      error "annotation report names $name, which is no pin or port"
    }
    foreach vertex [$driver vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
          lappend found $name
          break
        }
      }
      $edges finish
    }
  }
  return [lsort -unique $found]
}
