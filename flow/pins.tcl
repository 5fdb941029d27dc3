# ports by edge; north and south ports stay west of the macro rows on those edges
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set north_end [$die xMax]
set south_end [$die xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] > 0.75 * [$die yMax]} {
    set north_end [expr {min($north_end, [$box xMin])}]
  } elseif {[$box yMax] < 0.25 * [$die yMax]} {
    set south_end [expr {min($south_end, [$box xMin])}]
  }
}
set north_end [expr {$north_end / $dbu - 20}]
set south_end [expr {$south_end / $dbu - 20}]

set_io_pin_constraint -pin_names [get_ports {pcs_* clk_core rst_core_n}] -region right:*
set_io_pin_constraint -pin_names [get_ports {vid0_* vid1_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {eth_* ctl_*}] -region top:20-$north_end
set_io_pin_constraint -pin_names [get_ports {ring_* clk_ring rst_ring_n scan_* test_mode}] -region bottom:20-$south_end
