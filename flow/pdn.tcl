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

# core grid: Metal1 rails and TopMetal1 north-south as the block's supply pins. Metal5 straps
# run only over the SRAMs: over the rows, each one cut the via stacks of the rails beside it.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# one TopMetal1 pair runs down the gap between the buffer columns, whose short rows no other strap reaches
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} continue
  set box [$inst getBBox]
  dict set columns [$box xMin] [$box xMax]
}
lassign [lsort -integer [dict keys $columns]] west_start east_edge
set west_edge [dict get $columns $west_start]
set pitch 75.6
set gap_center [expr {($west_edge + $east_edge) / 2.0 / $dbu - [[$block getCoreArea] xMin] / double($dbu)}]
set offset [expr {fmod($gap_center - 7.5, $pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -spacing 5.0 -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macro grid: Metal5 straps across each SRAM's Metal4 VDD!, VDDARRAY! and VSS! pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -grid_over_boundary -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 27.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# every supply pin on the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/reports/pdn_${net}.rpt
}

write_checkpoint 4_pdn.odb
