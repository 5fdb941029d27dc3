source $::env(FLOW_DIR)/setup.tcl
load_checkpoint 4_pdn.odb
routing_layers
set_dont_use $dont_use

# Registers at the buffer pairs' pins stand in the corridors, each beside the pins it writes or
# reads, and the corridors are then closed to every other cell while the logic is placed. Logic
# left free there would reach the other corridor straight across the macros, which leave no
# vertical track between Metal1 and Metal4.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    lappend pairs [$inst getBBox]
  }
}
set columns [lsort -integer -unique [lmap box $pairs {$box xMin}]]
set column_gap [list [expr {[lindex $columns 0] + [[lindex $pairs 0] getDX]}] [lindex $columns 1]]
set west_column [lsort -integer -unique [lmap box $pairs {expr {[$box xMin] == [lindex $columns 0] ? [$box yMin] : -1}}]]
set corridors {}
foreach {lower upper} [lrange $west_column 1 end] {
  foreach box $pairs {
    if {[$box xMin] == [lindex $columns 0] && [$box yMin] == $lower} {
      set bottom [expr {[$box yMax] + round(2.0 * $dbu)}]
    }
    if {[$box xMin] == [lindex $columns 0] && [$box yMin] == $upper} {
      set top [expr {[$box yMin] - round(2.0 * $dbu)}]
    }
  }
  lappend corridors [list [expr {[lindex $columns 0] - round(20.0 * $dbu)}] $bottom \
    [expr {[lindex $columns 1] + [[lindex $pairs 0] getDX] + round(20.0 * $dbu)}] $top]
}

# pins of the macros that a register alone writes, or whose read data it captures; a register
# whose output also feeds logic, such as a read address counter, is left to the placer
proc macro_pins_of {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 12} continue
    set others {}
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend others $other
      }
    }
    if {![llength $others]} continue
    set pins {}
    set logic 0
    foreach other $others {
      if {[[[$other getInst] getMaster] isBlock]} {
        lappend pins [$other getBBox]
      } elseif {[$iterm isOutputSignal] || [$other isOutputSignal]} {
        set logic 1
      }
    }
    if {[$iterm isOutputSignal] && !$logic && [llength $pins]} {
      return $pins
    }
    if {[$iterm isInputSignal] && [llength $pins] == 1 && [llength $others] == 1} {
      return $pins
    }
  }
  return {}
}

set rows {}
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_orient [$box yMin] [$row getOrient]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax]]
}
set site [expr {round(0.48 * $dbu)}]
set attached {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match sg13g2_*df* [$master getName]]} continue
  set pins [macro_pins_of $inst]
  if {![llength $pins]} continue
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
  }
  lappend attached [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}] $inst]
}
set fixed 0
set corridor_blockages {}
foreach corridor $corridors {
  lassign $corridor lx ly ux uy
  set wanted {}
  foreach cell $attached {
    set y [lindex $cell 1]
    if {$y > $ly - 20 * $dbu && $y < $uy + 20 * $dbu} {
      lappend wanted $cell
    }
  }

  # rows of the corridor, nearest to the pins first, each filled from the west
  set band {}
  foreach row $rows {
    lassign $row row_y row_lx row_ux
    if {$row_y >= $ly && $row_y + 3.78 * $dbu <= $uy} {
      lappend band $row_y
    }
  }
  set band [lsort -integer -unique $band]
  set next_free [dict create]
  foreach row_y $band {
    dict set next_free $row_y $lx
  }
  foreach cell [lsort -real -index 0 $wanted] {
    lassign $cell x y inst
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row_y $band {
      set place_x [expr {max(round(($x - $width / 2.0 - $lx) / $site) * $site + $lx, [dict get $next_free $row_y])}]
      if {$place_x + $width > [lindex $column_gap 0] && $place_x < [lindex $column_gap 1]} {
        set place_x [lindex $column_gap 1]
      }
      if {$place_x + $width > $ux} continue
      set cost [expr {abs($place_x + $width / 2.0 - $x) + abs($row_y - $y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row_y $place_x]
      }
    }
    if {$best eq ""} {
      error "no room in the corridor for [$inst getName]"
    }
    lassign $best cost row_y place_x
    $inst setOrient [dict get $row_orient $row_y]
    $inst setLocation $place_x $row_y
    $inst setPlacementStatus FIRM
    dict set next_free $row_y [expr {$place_x + $width}]
    incr fixed
  }

  lappend corridor_blockages [odb::dbBlockage_create $block $lx $ly $ux $uy]
}
puts "registers placed at the buffer pairs' pins: $fixed"
if {$fixed < 500} {
  error "too few registers found at the buffer pairs' pins ($fixed)"
}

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

# registers reached from the ports through buffers and inverters, each with the mean position
# of the pins that reach it
proc port_registers {pattern} {
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach term [$net getITerms] {
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*df* $master]} {
          set name [$inst getName]
          if {![dict exists $registers $name]} {
            dict set registers $name [list $inst 0 0 0]
          }
          lassign [dict get $registers $name] inst sum_x sum_y count
          dict set registers $name [list $inst [expr {$sum_x + $pin_x}] [expr {$sum_y + $pin_y}] [incr count]]
        } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
          foreach other [$inst getITerms] {
            if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
              lappend nets [$other getNet]
            }
          }
        }
      }
    }
  }
  return [lmap {name entry} $registers {lindex $entry}]
}

set segments {vid0 left vid1 left eth_dn top ctl_dn top eth_up top ctl_up top pcs_rx right pcs_tx right}

# The registers on each interface's ports stand beside their pins, 10 um in from the edge, and
# stay there while the rest of the logic is placed around them, so that the port paths and the
# handshake enable trees are short within the input and output budgets. Legalization later
# moves them into free sites nearby.
set pulled 0
foreach {interface edge} $segments {
  foreach entry [port_registers ${interface}_*] {
    lassign $entry inst sum_x sum_y count
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set inset [expr {round(10.0 * $dbu)}]
    switch $edge {
      left {set x [expr {$x + $inset}]}
      right {set x [expr {$x - $inset - [[$inst getMaster] getWidth]}]}
      top {set y [expr {$y - $inset - [[$inst getMaster] getHeight]}]}
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr pulled
  }
}
puts "port registers moved beside their pins: $pulled"

# the timing-driven placement repairs fanout as it goes, so the reset tree is built ahead of it
source $::env(FLOW_DIR)/reset_tree.tcl
global_placement -timing_driven -density 0.60

# the corridors open again for the buffers that repair puts at the SRAM pins
foreach blockage $corridor_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

source $::env(FLOW_DIR)/spares.tcl

# scan chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl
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

repair_electrical
detailed_placement
estimate_parasitics -placement

# Setup at the slow corner, with a margin: the placement estimate read setup about 1.4 ns better
# than the first global route did, and repair on global-route wires is slow and stops short.
repair_timing -setup -setup_margin 0.25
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
