# Joins each pin to the nearest clk_core tree net whose driver the clock reaches lead_low to
# lead_high ns before the register mean, on a net with room under the fanout limit of 8, and
# widens the window when no net lies in it. The pins are taken off any net they are on.
proc join_sram_clocks {iterms register_mean lead_low lead_high} {
  set block [ord::get_db_block]
  set candidates {}
  foreach net [$block getNets] {
    if {![regexp {^(clknet|delaynet).*_clk_core(_regs)?$} [$net getName]]} continue
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
    set arrival [dict get [::clock_arrival::at_vertex [lindex [[sta::find_pin [$driver getName]] vertices] 0] rise] clk_core slow]
    set lead [expr {$register_mean - [sta::time_sta_ui $arrival]}]
    if {$lead < $lead_low || $lead > $lead_high} continue
    set box [[$driver getInst] getBBox]
    lappend candidates [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $lead]
  }
  puts "tree nets with the SRAM lead: [llength $candidates]"
  if {![llength $candidates]} {
    if {$lead_high - $lead_low > 0.5} {
      error "no tree net is reached $lead_low to $lead_high ns before the register mean"
    }
    return [join_sram_clocks $iterms $register_mean [expr {$lead_low - 0.05}] [expr {$lead_high + 0.05}]]
  }
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach candidate $candidates {
      lassign $candidate net net_x net_y lead
      if {[$net getITermCount] >= 8} continue
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance $lead]
      }
    }
    if {$best eq ""} {
      error "no tree net with room for [$iterm getName]"
    }
    lassign $best net distance lead
    $iterm connect $net
    puts [format "%s on %s, %.0f um away, driver %.3f ns ahead" [$iterm getName] [$net getName] [expr {$distance / 1000.0}] $lead]
  }
}

# lead of each SRAM clock pin at the slow corner
proc sram_leads {register_mean} {
  set leads {}
  foreach cell [get_cells -filter "ref_name=~RM_IHPSG13*"] {
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock==1"] {
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core slow]
      lappend leads [list [sta::sta_to_db_pin $pin] [expr {$register_mean - [sta::time_sta_ui $arrival]}]]
    }
  }
  return $leads
}

# One clock buffer for each buffer pair (its four clock pins face one corridor) and for each
# single-port macro, placed at the pins, so that the long wire from the tree ends at a buffer
# input and not at the SRAM pins. Returns the buffers' input pins.
proc buffer_sram_clocks {iterms} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set groups [dict create]
  foreach iterm $iterms {
    set key [regsub {_(hi|lo)\.u_macro$} [[$iterm getInst] getName] ""]
    dict lappend groups $key $iterm
  }
  set inputs {}
  set index 0
  dict for {key pins} $groups {
    set x 0
    set y 0
    foreach pin $pins {
      set box [$pin getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach pin $pins {
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      $pin connect $net
    }
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}

# mean lead of the SRAM clock pins behind each buffer
proc buffer_leads {register_mean} {
  set sums [dict create]
  foreach entry [sram_leads $register_mean] {
    lassign $entry iterm lead
    set driver ""
    foreach term [[$iterm getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    dict lappend sums $driver $lead
  }
  set leads {}
  dict for {buffer values} $sums {
    lappend leads [list [$buffer findITerm A] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  return $leads
}

# Registers that the tree joined straight to a net whose driver stands more than `reach` um away
# get a buffer beside them, one for each group of sinks within 60 um of each other. The tree
# builder left some corridor registers on a net 500 um long, with a clock slew of 630 ps at the
# typical corner against 150 ps.
proc buffer_far_sinks {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set strong [[ord::get_db] findMaster sg13g2_buf_16]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![regexp {^(clknet|delaynet)} [$net getName]]} continue
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} continue
    set box [[$driver getInst] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set far {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] || ![string match sg13g2_*df* [[[$term getInst] getMaster] getName]]} continue
      set box [[$term getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach * $dbu} {
        lappend far [list $x $y $term]
      }
    }
    # A leaf buffer whose registers all stand far away was pushed off its cluster, mostly out
    # of a corridor, and moves back to their centre: a buffer beside them would add a level and
    # left those registers 0.5 ns late on the global route.
    set leaf_buffer [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
    if {$leaf_buffer && [llength $far] && [llength $far] == [$net getITermCount] - 1} {
      set sum_x 0
      set sum_y 0
      foreach sink $far {
        incr sum_x [lindex $sink 0]
        incr sum_y [lindex $sink 1]
      }
      [$driver getInst] setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
      incr ::leaf_buffers_moved
      continue
    }

    # a buf_4 leaf took 0.72 ns at the fast corner to drive such a wire on the global route
    if {$leaf_buffer && [llength $far]} {
      [$driver getInst] swapMaster $strong
    }
    while {[llength $far]} {
      lassign [lindex $far 0] seed_x seed_y
      set group {}
      set rest {}
      foreach sink $far {
        lassign $sink x y term
        if {abs($x - $seed_x) + abs($y - $seed_y) <= 60 * $dbu} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set far $rest
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        incr sum_x [lindex $sink 0]
        incr sum_y [lindex $sink 1]
      }
      set buffer [odb::dbInst_create $block $master clock_leaf_buffer_$added]
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set leaf [odb::dbNet_create $block clock_leaf_$added]
      $leaf setSigType CLOCK
      [$buffer findITerm X] connect $leaf
      [$buffer findITerm A] connect $net
      foreach sink $group {
        set term [lindex $sink 2]
        $term disconnect
        $term connect $leaf
      }
      incr added
    }
  }
  return $added
}
