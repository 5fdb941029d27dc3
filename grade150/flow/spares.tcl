set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# One group of spare cells stands in each tile of an 8 x 4 grid over the core, as near the tile's
# centre as the rows allow, so the tiles that span the buffer array put theirs in a corridor.
# The gates and their ties are held for later metal-only changes. The flops stay free, because
# a held flop stops the clock tree builder (ODB-0370), and they join the clk_core scan chains.
set spare_columns 8
set spare_rows 4
set spare_gates {sg13g2_inv_1 2 sg13g2_inv_4 1 sg13g2_buf_2 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_a22oi_1 1 sg13g2_mux2_1 1}
set spare_flops {sg13g2_sdfrbpq_1 2}
set tie_loads 8

set db [ord::get_db]
set site [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set tile_width [expr {[$core dx] / double($spare_columns)}]
set tile_height [expr {[$core dy] / double($spare_rows)}]

# tie cells a group needs: gate inputs and flop data low, flop resets high
set low_pins 0
set gate_width 0
foreach {kind count} $spare_gates {
  set master [$db findMaster $kind]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr low_pins $count
    }
  }
  incr gate_width [expr {$count * [$master getWidth]}]
}
set flop_width 0
set high_pins 0
foreach {kind count} $spare_flops {
  incr low_pins $count
  incr high_pins $count
  incr flop_width [expr {$count * [[$db findMaster $kind] getWidth]}]
}
set low_ties [expr {($low_pins + $tie_loads - 1) / $tie_loads}]
set high_ties [expr {($high_pins + $tie_loads - 1) / $tie_loads}]
set tie_width [[$db findMaster sg13g2_tielo] getWidth]
incr gate_width [expr {($low_ties + $high_ties) * $tie_width}]
set group_width [expr {max($gate_width, $flop_width)}]

# free stretches of each row: the rows as cut around the macros, less hard blockages and held cells
set obstacles {}
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {![$blockage isSoft] && ($density <= 0 || $density >= 100)} {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set row_spans [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}

proc free_spans {spans low high obstacles} {
  set free $spans
  foreach obstacle $obstacles {
    lassign $obstacle lx ly ux uy
    if {$uy <= $low || $ly >= $high} continue
    set cut {}
    foreach span $free {
      lassign $span a b
      if {$ux <= $a || $lx >= $b} {
        lappend cut $span
        continue
      }
      if {$lx > $a} {
        lappend cut [list $a $lx]
      }
      if {$ux < $b} {
        lappend cut [list $ux $b]
      }
    }
    set free $cut
  }
  return $free
}

# two neighbouring rows a group, gates and ties in the lower one and flops in the upper one
set pairs {}
foreach y [lsort -integer [dict keys $row_spans]] {
  set above [expr {$y + $row_height}]
  if {![dict exists $row_spans $above]} continue
  set shared {}
  foreach low [dict get $row_spans $y] {
    foreach high [dict get $row_spans $above] {
      set a [expr {max([lindex $low 0], [lindex $high 0])}]
      set b [expr {min([lindex $low 1], [lindex $high 1])}]
      if {$b - $a >= $group_width} {
        lappend shared [list $a $b]
      }
    }
  }
  lappend pairs [list $y [free_spans $shared $y [expr {$above + $row_height}] $obstacles]]
}

set total_before 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr total_before
  }
}

set clock_net [[$block findBTerm clk_core] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set counts [dict create]
set groups {}
set held {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set tile_lx [expr {[$core xMin] + $column * $tile_width}]
    set tile_ly [expr {[$core yMin] + $row * $tile_height}]
    set tile_ux [expr {$tile_lx + $tile_width}]
    set tile_uy [expr {$tile_ly + $tile_height}]
    set centre_x [expr {($tile_lx + $tile_ux) / 2.0}]
    set centre_y [expr {($tile_ly + $tile_uy) / 2.0}]

    # the free place nearest the tile's centre
    set best ""
    foreach pair $pairs {
      lassign $pair y spans
      if {$y < $tile_ly || $y + 2 * $row_height > $tile_uy} continue
      foreach span $spans {
        lassign $span a b
        set low [expr {max($a, $tile_lx)}]
        set high [expr {min($b, $tile_ux) - $group_width}]
        if {$high < $low} continue
        set x [expr {min(max($centre_x - $group_width / 2.0, $low), $high)}]
        set x [expr {[$core xMin] + int(ceil(($x - [$core xMin]) / double($site))) * $site}]
        if {$x > $high} continue
        set cost [expr {hypot($x + $group_width / 2.0 - $centre_x, $y + $row_height - $centre_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $y]
        }
      }
    }
    if {$best eq ""} {
      error "no room for a spare group in tile $column $row"
    }
    lassign $best cost group_x group_y
    set prefix spare_${column}_${row}

    # ties first, then the gates, in the lower row
    set low_nets {}
    set high_nets {}
    set x $group_x
    foreach {kind pin count level} [list sg13g2_tielo L_LO $low_ties low sg13g2_tiehi L_HI $high_ties high] {
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block [$db findMaster $kind] ${prefix}_[string range $kind 7 end]_$index]
        set net [odb::dbNet_create $block ${prefix}_${level}_$index]
        [$inst findITerm $pin] connect $net
        if {$kind eq "sg13g2_tielo"} {
          lappend low_nets $net
        } else {
          lappend high_nets $net
        }
        $inst setOrient [dict get $row_orient $group_y]
        $inst setLocation $x $group_y
        $inst setPlacementStatus FIRM
        lappend held $inst
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        dict incr counts $kind
      }
    }
    set low_index 0
    foreach {kind count} $spare_gates {
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block [$db findMaster $kind] ${prefix}_[string range $kind 7 end]_$index]
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
            $iterm connect [lindex $low_nets [expr {$low_index / $tie_loads}]]
            incr low_index
          }
        }
        $inst setOrient [dict get $row_orient $group_y]
        $inst setLocation $x $group_y
        $inst setPlacementStatus FIRM
        lappend held $inst
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        dict incr counts $kind
      }
    }

    # flops in the upper row, clocked from the clk_core port ahead of every clock gate
    set flop_y [expr {$group_y + $row_height}]
    set x $group_x
    set high_index 0
    foreach {kind count} $spare_flops {
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block [$db findMaster $kind] ${prefix}_[string range $kind 7 end]_$index]
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm D] connect [lindex $low_nets [expr {$low_index / $tie_loads}]]
        incr low_index
        [$inst findITerm RESET_B] connect [lindex $high_nets [expr {$high_index / $tie_loads}]]
        incr high_index
        odb::dbStringProperty_create $inst scan_clock clk_core
        $inst setOrient [dict get $row_orient $flop_y]
        $inst setLocation $x $flop_y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        dict incr counts $kind
      }
    }
    lappend groups [format "group %d %d at %.2f %.2f um" $column $row [expr {$group_x / double($dbu)}] [expr {$group_y / double($dbu)}]]
  }
}

# supplies first: global_connect skips a dont_touch cell
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

set spares 0
set handle [open $out/reports/spares.txt w]
puts $handle [format "grid %d x %d, tiles %.1f x %.1f um" $spare_columns $spare_rows \
  [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}]]
dict for {kind count} $counts {
  puts $handle "$kind $count"
  if {![string match sg13g2_tie* $kind]} {
    incr spares $count
  }
}
puts $handle "spares $spares"
puts $handle "cells_before $total_before"
puts $handle [format "share %.4f" [expr {$spares / double($total_before)}]]
puts $handle [join $groups \n]
close $handle
puts "spare cells: $spares in [llength $groups] groups, [format %.2f [expr {100.0 * $spares / $total_before}]]% of $total_before cells"
