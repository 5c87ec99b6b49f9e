# NOTCH PATCHES ON THE ROUTED DATABASE
# The router checks spacing between nets, and within a net it may leave two wires' corners closer
# than the layer's space or notch rule, which sign-off's deck then finds (engine-route-20: M2.b,
# 0.2099 um within one net). notch_patches.py measures the routed layout as that rule does and
# gives a rectangle of the net's own metal for each such place; each is drawn here into the
# net's routing. The patches are found on the layout itself, so every routing gets its own.
# GDS_LEFS lists the LEFs that KLayout reads with the DEF.

proc notch_run {def report} {
  set log $::env(BUILD)/logs/[file rootname [file tail $report]].log
  if {[catch {exec klayout -zz -rd in_def=$def -rd lef_files=$::env(GDS_LEFS) -rd out_file=$report \
                -r flow/scripts/notch_patches.py > $log 2>@1} message]} {
    puts [exec cat $log]
    error "notch patches: the measurement of $def failed: $message"
  }
  puts [exec cat $log]
  if {![file exists $report]} { error "notch patches: no list $report" }
  set f [open $report]
  set patches [split [string trim [read $f]] "\n"]
  close $f
  return [lsearch -all -inline -not $patches {}]
}

# Measures the routed database, draws each patch, and returns their number.
proc apply_notch_patches {} {
  set block [ord::get_db_block]
  set tech [$block getTech]
  set def $::env(BUILD)/finish_routed.def
  write_def $def
  set patches [notch_run $def $::env(BUILD)/reports/notch_patches.txt]
  file delete $def
  foreach patch $patches {
    lassign $patch net_name layer_name lx ly ux uy
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "notch patch: no net $net_name" }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "notch patch: no layer $layer_name" }
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "notch patch: net $net_name is not routed" }
    if {$lx >= $ux || $ly >= $uy} { error "notch patch: empty rectangle on $net_name" }
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint $lx $ly
    $encoder addRect 0 0 [expr {$ux - $lx}] [expr {$uy - $ly}]
    $encoder end
    puts "Notch patch on $net_name, $layer_name ($lx $ly) ($ux $uy)"
  }
  puts "Notch patches: [llength $patches]"
  return [llength $patches]
}

# The final DEF measured again: no place may be left.
proc confirm_notch_patches {def} {
  set left [notch_run $def $::env(BUILD)/reports/notch_final.txt]
  if {[llength $left] > 0} {
    error "notch patches: [llength $left] places left in $def, first: [lindex $left 0]"
  }
}
