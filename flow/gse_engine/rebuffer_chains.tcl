# Rebuffer chains: runs of buffers in series, each driving only the next one, that setup repair
# leaves on local nets. remove_rebuffer_chains MIN removes every cell named rebuffer* in a run of
# at least MIN buffers and reports each run. remove_buffers strips every buffer of the design
# when given no instance, so the names are checked against the design before the call.
proc rebuffer_chains {min} {
  set block [ord::get_db_block]
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} continue
    set driver [$input getFirstOutput]
    if {$driver ne "NULL" && [llength [$input getITerms]] == 2
        && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set chain [list $inst]
    set current $inst
    while 1 {
      set output [[$current findITerm X] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] != 2 || [llength [$output getBTerms]] > 0} break
      set next ""
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $current} { set next [$iterm getInst] }
      }
      if {$next eq "" || ![string match sg13g2_buf* [[$next getMaster] getName]]} break
      lappend chain $next
      set current $next
    }
    if {[llength $chain] >= $min} { lappend chains $chain }
  }
  return $chains
}

proc remove_rebuffer_chains {min} {
  set names {}
  foreach chain [rebuffer_chains $min] {
    puts "rebuffer chain of [llength $chain] buffers: [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    foreach inst $chain {
      if {[string match rebuffer* [$inst getName]]} { lappend names [$inst getName] }
    }
  }
  puts "rebuffer chains: [llength $names] rebuffer cells to remove"
  if {[llength $names] == 0} { return }
  set cells [get_cells $names]
  if {[llength $cells] != [llength $names]} {
    error "rebuffer chains: [llength $names] names matched [llength $cells] cells"
  }
  remove_buffers {*}$cells
}
