source $::env(FLOW_DIR)/setup.tcl
load_checkpoint 4_pdn.odb
routing_layers
set_dont_use $dont_use

# pins follow the logic once it has a first position
global_placement -skip_io -density 0.60
source $::env(FLOW_DIR)/pins.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 20 -min_distance 2
global_placement -timing_driven -density 0.60
estimate_parasitics -placement

# the detailed placer treats a partial blockage as a full one, so the corridors' density limit
# serves global placement only
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# a buffer at every port; buffer_ports skips inputs under case analysis
buffer_ports
foreach name {scan_en test_mode} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net $name -buffer_name ${name}_input_buffer
}

# scan_en and test_mode are constant in func, and the resizer leaves a constant net alone;
# they are released for the electrical repair so that the scan enable tree gets built
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement

# setup at the slow corner
repair_timing -setup -setup_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the cells that repair added
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/reports/place_${net}.rpt
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

# placed cells by kind
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set counts [dict create cells 0 buffers 0 inverters 0 ties 0 flops 0 clock_gates 0 macros 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  foreach {kind pattern} {buffers sg13g2_buf_* inverters sg13g2_inv_* ties sg13g2_tie* flops sg13g2_*df* clock_gates sg13g2_slgcp_*} {
    if {[string match $pattern $name]} {
      dict incr counts $kind
    }
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set handle [open $out/reports/place_cells.txt w]
dict for {kind count} $counts {
  puts $handle "$kind $count"
}
puts $handle [format "cell_area_um2 %.0f" $cell_area]
puts $handle [format "macro_area_um2 %.0f" $macro_area]
puts $handle [format "utilization %.3f" [expr {($cell_area + $macro_area) / $core_area}]]
close $handle

write_checkpoint 5_place.odb
