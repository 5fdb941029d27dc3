source $::env(FLOW_DIR)/setup.tcl
load_checkpoint 4_pdn.odb
routing_layers
set_dont_use $dont_use

# first position of the logic, without the pins
global_placement -skip_io -density 0.60

# a tie cell for each constant pin (the reset of every flop without one) becomes one for up to
# eight pins that the first placement put near each other, taken in bands 20 um high
proc count_ties {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc share_ties {band reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach inst [$block getInsts] {
    set kind [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $kind]} continue
    set net [[$inst findITerm [expr {$kind eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst} continue
      set box [[$load getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set row [expr {int($y / $band)}]
      set key [expr {$row % 2 ? -$x : $x}]
      dict lappend pins $kind [list $row $key $x $y $load $inst $net]
    }
  }
  set removed 0
  dict for {kind loads} $pins {
    set loads [lsort -real -index 1 $loads]
    set loads [lsort -integer -index 0 $loads]
    set group {}
    foreach load [concat $loads [list {}]] {
      if {[llength $group] && ([llength $group] == 8 || $load eq ""
          || abs([lindex $load 2] - [lindex $group 0 2]) + abs([lindex $load 3] - [lindex $group 0 3]) > $reach)} {
        lassign [lindex $group 0] row key x y iterm kept kept_net
        set sum_x 0.0
        set sum_y 0.0
        foreach member $group {
          set sum_x [expr {$sum_x + [lindex $member 2]}]
          set sum_y [expr {$sum_y + [lindex $member 3]}]
        }
        foreach member [lrange $group 1 end] {
          lassign $member row key x y iterm tie net
          $iterm disconnect
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $net
          $iterm connect $kept_net
          incr removed
        }
        set count [llength $group]
        $kept setLocation [expr {round($sum_x / $count * $dbu)}] [expr {round($sum_y / $count * $dbu)}]
        set group {}
      }
      if {$load ne ""} {
        lappend group $load
      }
    }
  }
  return $removed
}

set ties_before [count_ties]
set removed [share_ties 20.0 60.0]
set ties_after [count_ties]
puts "tie cells: $ties_before before sharing, $ties_after after ($removed removed)"
set handle [open $out/reports/place_ties.txt w]
puts $handle "ties_before $ties_before"
puts $handle "ties_after $ties_after"
close $handle

# pins follow the logic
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
