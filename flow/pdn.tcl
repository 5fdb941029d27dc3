source $::env(FLOW_DIR)/setup.tcl
load_checkpoint 3_scan.odb

# supplies; the array supply of every SRAM is VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails, Metal5 east-west, and TopMetal1 north-south as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Metal5 straps lie between two rails. The stacks from the rails to TopMetal1 pass through Metal5,
# and a strap over a rail cut that rail's stacks along the whole row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set strap_width 2.0
set strap_pitch [expr {16 * $row_height}]
set strap_spacing [expr {7 * $row_height - $strap_width}]
set strap_offset [expr {4.5 * $row_height}]
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset

# TopMetal1 pairs, 2.5 um wide at a pitch of 37.8 um, and one of them runs down the gap between the
# buffer columns, whose short rows no other strap reaches. Each rail reaches TopMetal1 at every strap,
# so the pitch sets the length of rail that one stack feeds. At 5 um and 75.6 um (up to 06fc5ba) the
# own IR estimate read 36.5 mV (3.04%) on one 60 um length of rail under the upstream CRC's XOR tree,
# which the solver joins to the rest of its rail only through two 10 nm slivers where supply pins of
# the rows above and below meet (45.8 and 68.4 ohm at x = 2,361 um, 81.8 and 90.5 ohm at 2,422 um in
# its netlist from write_pg_spice; the layout's rail is one shape). Half the pitch puts a stack inside
# any such length over 37.8 um and quarters the rail's own drop; half the width keeps the stacks'
# share of the Metal2 to Metal4 tracks as it was.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} continue
  set box [$inst getBBox]
  dict set columns [$box xMin] [$box xMax]
}
lassign [lsort -integer [dict keys $columns]] west_start east_edge
set west_edge [dict get $columns $west_start]
set pitch 37.8
set top_width 2.5
set gap_center [expr {($west_edge + $east_edge) / 2.0 / $dbu - [$core xMin] / double($dbu)}]
set offset [expr {fmod($gap_center - 1.5 * $top_width, $pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_width -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# macro grid: Metal5 straps across each SRAM's Metal4 VDD!, VDDARRAY! and VSS! pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -grid_over_boundary -halo 1.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 27.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# every supply pin on the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/reports/pdn_${net}.rpt
}

# share of Metal5 that the straps take from signal routing, over the core and over the macros
set strap_area 0.0
set macro_strap_area 0.0
set macro_area 0.0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set macro_area [expr {$macro_area + [$box getDX] * double([$box getDY])}]
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} continue
      set strap_area [expr {$strap_area + [$wire getDX] * double([$wire getDY])}]
      foreach macro $macro_boxes {
        lassign $macro lx ly ux uy
        set width [expr {min($ux, [$wire xMax]) - max($lx, [$wire xMin])}]
        set height [expr {min($uy, [$wire yMax]) - max($ly, [$wire yMin])}]
        if {$width > 0 && $height > 0} {
          set macro_strap_area [expr {$macro_strap_area + $width * double($height)}]
        }
      }
    }
  }
}
set core_area [expr {[$core dx] * double([$core dy])}]
set handle [open $out/reports/pdn_metal5.txt w]
puts $handle [format "metal5_share_core %.3f" [expr {$strap_area / $core_area}]]
puts $handle [format "metal5_share_rows %.3f" [expr {($strap_area - $macro_strap_area) / ($core_area - $macro_area)}]]
puts $handle [format "metal5_share_macros %.3f" [expr {$macro_strap_area / $macro_area}]]
close $handle

write_checkpoint 4_pdn.odb
