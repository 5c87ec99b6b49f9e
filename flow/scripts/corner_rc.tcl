# Wire capacitance at each corner, as sign-off extracts it: one extraction with the kit's rules,
# whose capacitance counts 1.12 times at the slow corner and 0.88 times at the fast one;
# resistance is the same at every corner. The flow's estimates and its extracted parasitics take
# the same factors, so that its repairs see the corners that sign-off judges. With the nominal
# capacitance at the slow corner, the flow read the routed partition 0.52 ns better than sign-off
# (reasm-route-04).

set ::corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}

proc corner_cap_scale {corner} {
  if {![dict exists $::corner_cap_scale $corner]} {
    error "no capacitance factor for corner $corner"
  }
  return [dict get $::corner_cap_scale $corner]
}

# The platform's layer and wire estimates, each corner's capacitance scaled. The platform's file
# is read, not copied; a line that this reading does not understand stops the stage.
proc apply_corner_rc {} {
  set file $::env(PLATFORM_DIR)/setRC.tcl
  set fh [open $file]
  set lines [split [read $fh] \n]
  close $fh
  set count 0
  foreach corner $::env(CORNERS) {
    set scale [corner_cap_scale $corner]
    foreach line $lines {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} continue
      set cmd [lindex $line 0]
      if {$cmd ni {set_layer_rc set_wire_rc}} {
        error "unexpected line in $file: $line"
      }
      set args [lrange $line 1 end]
      set at [lsearch -exact $args -capacitance]
      if {$at < 0} continue
      set args [lreplace $args [expr {$at + 1}] [expr {$at + 1}] \
        [expr {[lindex $args [expr {$at + 1}]] * $scale}]]
      $cmd {*}$args -corner $corner
      incr count
    }
  }
  if {$count == 0} {
    error "no capacitance found in $file"
  }
}

# Reads one extracted SPEF for every corner, each with its capacitance factor in the SPEF's unit
# line. The scaled copies lie beside the SPEF, named by corner.
proc read_corner_spef {spef} {
  foreach corner $::env(CORNERS) {
    set scale [corner_cap_scale $corner]
    if {$scale == 1.0} {
      read_spef -corner $corner $spef
      continue
    }
    set copy [file rootname $spef]_$corner.spef
    set in [open $spef]
    set out [open $copy w]
    set done 0
    while {[gets $in line] >= 0} {
      if {!$done && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $scale}] $unit"
        set done 1
        puts $out $line
        fcopy $in $out
        break
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$done} {
      error "$spef has no *C_UNIT line"
    }
    read_spef -corner $corner $copy
  }
}

apply_corner_rc
