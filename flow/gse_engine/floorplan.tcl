set input $::env(BUILD)/synth.v
source flow/scripts/load.tcl

# NETLIST CLEAN-UP
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# OUTLINE
# The die, the partitions' size and height above the south edge and the channels between them
# come from the outline derived from both levels' netlists.
source $::env(OUTLINE)
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]

set partitions {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "gse_reasm"} {
    lappend partitions $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set partitions [lsort -command $by_name $partitions]
set banks [lsort -command $by_name $banks]

# PARTITIONS
# Partition p sits under its carriers in a row along the north edge, in its own orientation, so
# that its carrier pins face the north edge and its egress pins face the band. A few rows stay
# free above the row of partitions for the carrier ports' input buffers.
set index 0
foreach inst $partitions {
  set x [expr {$core_x0 + $index * ($partition_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
  incr index
}

# PACKET BUFFER BANKS
# The four banks stand in a row along the south edge, two on each side of the middle, where the
# modulator and clock pins leave. Each is turned so that its pin edge faces north into the band.
proc pin_centre_y {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr count
  }
  return [expr {$y / $count}]
}

set middle_gap $::env(BANK_MIDDLE_GAP)
set slot [expr {($core_x1 - $core_x0 - $middle_gap) / 4.0}]
set index 0
foreach inst $banks {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set x [expr {$core_x0 + $index * $slot + ($index >= 2 ? $middle_gap : 0) + ($slot - $width) / 2}]
  set x [expr {round($x / $site_width) * $site_width}]
  set best ""
  foreach orient {R0 MX} {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($core_y0 * $dbu)}]
    set pin_y [pin_centre_y $inst]
    if {$best eq "" || $pin_y > [lindex $best 0]} {
      set best [list $pin_y $orient]
    }
  }
  $inst setPlacementStatus UNPLACED
  place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation [lindex $best 1] -exact
  incr index
}

# KEEP-OUTS
# No cell stands in the channels between partitions, which carry the crossbar's wires, nor within
# the halo of a bank. Rows stop 2 um short of every block: rows that ran up to a bank put their
# Metal1 rails within the bank's Metal1 spacing, 344 faults of rule M1.b at sign-off
# (engine-full-01).
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x 2 -halo_width_y 2
foreach inst $banks {
  set box [$inst getBBox]
  set halo_dbu [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $halo_dbu)}] [$core yMin] \
    [expr {min([$core xMax], [$box xMax] + $halo_dbu)}] [expr {[$box yMax] + $halo_dbu}]
}
set partition_bottom [expr {round($partition_y * $dbu)}]
for {set index 0} {$index < [llength $partitions] - 1} {incr index} {
  set west [[lindex $partitions $index] getBBox]
  set east [[lindex $partitions [expr {$index + 1}]] getBBox]
  odb::dbBlockage_create $block [$west xMax] $partition_bottom [$east xMin] [$core yMax]
}
# The row under the partitions stays empty. Its upper rail runs along the partitions' south edge,
# where the grid leaves out the vias that would touch a partition, so that rail is fed only from
# the channels, up to 600 um away: cells in that row saw a VSS drop of 1.96% against the 1.5%
# limit at sign-off (engine-route-01, ir).
set row_dbu [expr {round($row_height * $dbu)}]
odb::dbBlockage_create $block [[[lindex $partitions 0] getBBox] xMin] [expr {$partition_bottom - $row_dbu}] \
  [[[lindex $partitions end] getBBox] xMax] $partition_bottom
# The rows between the partitions' north edge and the core's hold the carriers' port buffers
# only. A soft blockage keeps global placement out of them and lets the port and repair buffers
# in: global placement had spread 497 cells there, among them the link table's registers, and
# scan stitching by location then joined them to the band 1.9 mm south, where the electrical
# repair put buffers over the partitions that detailed placement could not legalize (DPL-0036,
# 8 buffers, at 2f30508).
set north_strip [odb::dbBlockage_create $block [[[lindex $partitions 0] getBBox] xMin] \
  [[[lindex $partitions 0] getBBox] yMax] [[[lindex $partitions end] getBBox] xMax] [$core yMax]]
$north_strip setSoft

# PINS
# Carriers enter above their partition at the north edge, the router and APB leave at the east
# edge of the band, and the modulator, clocks and test pins at the middle of the south edge.
set band_top [expr {$partition_y - $halo}]
set pin_region_south [list [expr {$centre_x - $middle_gap / 2 + $halo}] [expr {$centre_x + $middle_gap / 2 - $halo}]]
set index 0
foreach inst $partitions {
  set box [$inst getBBox]
  set carriers [get_ports "car${index}_* dmd${index}_clk"]
  set_io_pin_constraint -pin_names $carriers \
    -region top:[expr {[$box xMin] / double($dbu) + $halo}]-[expr {[$box xMax] / double($dbu) - $halo}]
  incr index
}
set_io_pin_constraint -pin_names [get_ports dmd_rst_n] -region top:*
set_io_pin_constraint -pin_names [get_ports {rtr_* apb_*}] -region right:[expr {$core_y0 + $halo}]-$band_top
set_io_pin_constraint -pin_names [get_ports {mod_* core_* scan_* test_mode}] \
  -region bottom:[lindex $pin_region_south 0]-[lindex $pin_region_south 1]
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) -min_distance 2

# TIE CELLS
foreach tie [list $::env(TIEHI_CELL_AND_PORT) $::env(TIELO_CELL_AND_PORT)] {
  lassign $tie cell port
  set lib [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $lib/$cell/$port
}

# UTILIZATION
# The top's own area is the core outside the partitions and the channels between them, which
# run from the partitions' south edge up to the core's north edge.
set own_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - 3 * $channel * ($core_y1 - $partition_y)}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq "gse_reasm"} {
    set own_area [expr {$own_area - $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Utilization of the top's own area at floorplan: %.1f%%" [expr {100.0 * $cell_area / $own_area}]]

write_db $::env(BUILD)/2_floorplan.odb
