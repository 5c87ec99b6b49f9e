# DELAY CELLS ON CRITICAL PATHS
# The tree stage's hold repair times the top's port budgets against the mean clock of the top's
# registers as they stand before the ECO's clock balance, and puts its delay cells where one cell
# serves most endpoints: on engine-route-10 and -11 a sg13g2_dlygate4sd3_1 of 0.75 to 0.81 ns at
# the slow corner stood at the input mod_tready, ahead of every path from it, and setup missed by
# 0.275 ns (sign-off) and 0.691 ns (the second round's figures) on those paths, while hold through
# the port had 0.601 ns to spare at the fast corner. Each delay cell whose output has less setup
# slack than the limit becomes an sg13g2_buf_2 ahead of the repairs, which may resize or remove it,
# and the hold repair that follows puts back what hold needs, where setup allows. The cell is
# resized rather than removed: the ECO runs inside an incremental global route, and remove_buffers
# on a routed net there stopped the first round with GRT-0703 (no routing segment at the merged
# net's pins) when it first found such a cell on the top (engine-route-16).
proc remove_critical_delay_cells {limit} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
    set pin [get_pins -quiet "[$inst getName]/X"]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $limit} {
      lappend names [$inst getName]
    }
  }
  puts "Delay cells on critical paths: [llength $names] made buffers"
  foreach name $names {
    replace_cell [get_cells $name] sg13g2_buf_2
  }
  return [llength $names]
}
