# SLOW DRIVERS ON FAILING PATHS
# A net whose driver is already at its largest size and whose wire is long can only be mended by a
# buffer beside the driver. On the top of engine-route-11 and engine-route-15 the last setup miss
# (-0.247 and -0.049 ns) ran through two such nets inside the re-encapsulator: _51126_
# (sg13g2_nand2_2, 1.17 ns of slew into 0.24 pF) and _77384_ (sg13g2_a21oi_2, 1.29 ns into
# 0.20 pF). Their slews lie under the round's electrical limit, the sizing repair has no larger
# cell, and the buffering repair strung rebuffer chains that were worse once routed. Here each
# net on the worst path to every endpoint with less setup slack than the limit, whose driver's
# slew exceeds slew_limit (ns), gets one buffer of the given master beside its driver, which takes
# all the net's loads.
proc buffer_slow_drivers {slack_limit slew_limit master prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $slack_limit] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set slew [get_property $pin slew_max]
      if {$slew <= $slew_limit} continue
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] [list [get_full_name $pin] $slew]
    }
  }
  set index 0
  dict for {net entry} $nets {
    lassign $entry pin slew
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} { error "slow drivers: no pin $pin in the database" }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "slow drivers: $pin has no shape" }
    while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
    insert_buffer -buffer_cell $master -net [get_nets $net] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    puts [format "Slow driver %s (%.3f ns) on net %s: %s_%d" $pin $slew $net $prefix $index]
    incr index
  }
  puts "Slow drivers on failing paths: [dict size $nets] buffered"
  return [dict size $nets]
}
