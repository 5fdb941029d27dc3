# Clock arrivals corrected on the extracted wires of the detailed route, sourced by repair.tcl
# after the route's SPEF is read and before any repair.
#
# The tree stage plans its express branches and trim chains on a global route, whose arrivals
# missed the extracted ones by -0.6 to +0.55 ns at the branches' sinks in the first full run
# (runs/grade150_first_full.rst): branch 14 was given six trim buffers for a plan that ended
# early, and the three port registers behind it came 0.608 ns after the register mean at
# sign-off against 0.5 ns; two early groups' trim chains ended 0.6 ns late. Here the arrivals are
# read from the extracted wires, and each control point of the tree is moved by whole trim
# delays:
#
# * a group whose latest register is more than 0.30 ns after the register mean loses trim
#   buffers from the chain above it, aiming at 0.15 ns after the mean; with no trim above it,
#   its clock input moves up one level of its branch where that net has room under the fanout
#   limit of 8 and its driver stands within 400 um. Moves of up to three levels were tried on the
#   first full run's route: they left the latest register where it was (its groups had no room
#   above them) and overshot elsewhere, the earliest register then 0.56 ns before the mean against
#   0.35 ns with single moves;
# * a group whose earliest register is more than 0.35 ns before the mean, and whose latest is
#   at most 0.15 ns after it, gets trim buffers ahead of its clock input, aiming at 0.20 ns
#   before the mean.
#
# A control point is an express branch's tap buffer, a trim chain, or the cell that clocks a
# register group (its leaf buffer, or the clock gate above the gate's buffer). They are settled
# from the root down, each on the arrivals that the ones above it leave. The edits are database
# edits: the changed nets are estimated from their pins and every other net keeps its extracted
# wires, and repair.tcl routes the changed nets again with the rest of its changes.

proc cc_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc cc_input {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm A]
  }
  if {$pin eq "NULL"} {
    return ""
  }
  return $pin
}

proc cc_arrival {iterm} {
  set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrivals clk_core slow]]
}

proc cc_is_flop {iterm} {
  return [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]
}

# clk_core flip-flop clock pins and their arrivals at the slow corner
proc cc_registers {} {
  set registers {}
  dict for {pin corners} [lindex [::clock_arrival::measure clk_core] 1] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || ![cc_is_flop $iterm]} continue
    dict set registers [$iterm getName] [list $iterm [sta::time_sta_ui [dict get $corners slow]]]
  }
  return $registers
}

# the cells above a clock pin, nearest first
proc cc_ancestors {iterm} {
  set above {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [cc_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    lappend above $inst
    set input [cc_input $inst]
    if {$input eq ""} break
    set net [$input getNet]
  }
  return $above
}

# the trim chain of a control point, in order from its source: express_trim_N_* or
# clock_trim_N_*
proc cc_chain {prefix} {
  set block [ord::get_db_block]
  set chain {}
  for {set i 0} {[set inst [$block findInst ${prefix}_$i]] ne "NULL"} {incr i} {
    lappend chain $inst
  }
  return $chain
}

proc cc_distance_um {first second} {
  set one [$first getBBox]
  set two [$second getBBox]
  set manhattan [expr {abs([$one xMin] + [$one xMax] - [$two xMin] - [$two xMax]) / 2
    + abs([$one yMin] + [$one yMax] - [$two yMin] - [$two yMax]) / 2}]
  return [expr {$manhattan / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# port registers: endpoints of paths from the data inputs, startpoints of paths to the outputs
proc cc_port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {![string match clk_* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set cells {}
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    dict set cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  set pins {}
  foreach name [dict keys $cells] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      lappend pins [$clock getName]
    }
  }
  return $pins
}

proc cc_figures {label port_pins} {
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival clk_core slow]
  set registers [cc_registers]
  set times [lmap {name entry} $registers {lindex $entry 1}]
  set port_late -1e9
  set port_early 1e9
  foreach name $port_pins {
    if {![dict exists $registers $name]} continue
    set time [lindex [dict get $registers $name] 1]
    set port_late [expr {max($port_late, $time - $mean)}]
    set port_early [expr {min($port_early, $time - $mean)}]
  }
  set line [format "%s: register mean %.3f ns, spread %.3f ns (%.3f to %.3f), port registers %+.3f to %+.3f ns from the mean" \
    $label $mean [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $port_early $port_late]
  puts $line
  return $line
}

# the route's wires without the nets whose pins changed in this session (see flow/eco.tcl,
# read_unchanged_spef); names are compared without their escapes
proc cc_read_unchanged_spef {nets_start spef_prefix written_prefix} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_start $name] || [dict get $nets_start $name] ne [lsort [lmap term [$net getITerms] {$term getName}]]} {
      dict set changed [string map {\\ {}} $name] 1
    }
  }
  foreach name [dict keys $nets_start] {
    if {[[ord::get_db_block] findNet $name] eq "NULL"} {
      dict set changed [string map {\\ {}} $name] 1
    }
  }
  foreach corner {slow fast} {
    set source [open ${spef_prefix}_$corner.spef]
    set target [open ${written_prefix}_$corner.spef w]
    set names {}
    set skip 0
    set skipped 0
    while {[gets $source line] >= 0} {
      if {$skip} {
        if {[string match {\*END*} $line]} {
          set skip 0
        }
        continue
      }
      if {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
        dict set names $index [string map {\\ {}} $name]
      } elseif {[regexp {^\*D_NET (\S+) } $line -> index]} {
        set name [expr {[dict exists $names $index] ? [dict get $names $index] : [string map {\\ {}} $index]}]
        if {[dict exists $changed $name]} {
          set skip 1
          incr skipped
          continue
        }
      }
      puts $target $line
    }
    close $source
    close $target
    if {$skip} {
      error "${spef_prefix}_$corner.spef ends inside a net"
    }
    puts "$corner: [dict size $changed] changed nets, $skipped left out of ${spef_prefix}_$corner.spef"
    read_spef -corner $corner ${written_prefix}_$corner.spef
  }
}

# removes the last `count` buffers of a chain; their loads join the chain's remaining output
proc cc_remove_trims {chain count} {
  set first [lindex $chain end-[expr {$count - 1}]]
  set last [lindex $chain end]
  set source [[cc_input $first] getNet]
  set output [[$last findITerm X] getNet]
  foreach term [$output getITerms] {
    if {[$term isOutputSignal]} continue
    $term disconnect
    $term connect $source
  }
  foreach inst [lrange $chain end-[expr {$count - 1}] end] {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# a chain of buf_4 beside a clock input, as the tree stage builds them
proc cc_add_trims {pin count name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set box [[$pin getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set source [$pin getNet]
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $master ${name}_$i]
    set drive [odb::dbNet_create $block ${name}_net_$i]
    $drive setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $drive
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set source $drive
  }
  $pin disconnect
  $pin connect $source
}

# moves a clock input from its net to a net further up its branch; a driver left without a load
# goes, and the buffers above it in turn
proc cc_tap_up {pin above} {
  set net [$pin getNet]
  $pin disconnect
  $pin connect $above
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set up [[cc_input $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $up
  }
}

proc clock_correct {nets_start spef_prefix written_prefix report} {
  set block [ord::get_db_block]
  set handle [open $report w]
  set port_pins [cc_port_registers]
  puts $handle [cc_figures "extracted route" $port_pins]

  sta::worst_slack_cmd max
  set mean [mean_clock_arrival clk_core slow]
  set registers [cc_registers]

  # the delay of one trim buffer on these wires, from the chains that the tree stage built
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^(express|clock)_trim_} [$inst getName]]} continue
    set sum [expr {$sum + [cc_arrival [$inst findITerm X]] - [cc_arrival [$inst findITerm A]]}]
    incr count
  }
  set delay [expr {$count ? $sum / $count : 0.13}]
  puts $handle [format "trim buffer delay %.3f ns, the mean of %d chain buffers" $delay $count]

  # control points and the registers below each
  set points {}
  set below {}
  set predicted {}
  dict for {name entry} $registers {
    lassign $entry iterm arrival
    dict set predicted $name $arrival
    set above [cc_ancestors $iterm]
    set depth [llength $above]
    set index 0
    set plain ""
    foreach inst $above {
      set cell [$inst getName]
      set level [expr {$depth - $index}]
      if {[regexp {^express_tap_(\d+)$} $cell -> number]} {
        dict set points express_$number kind express
        dict set points express_$number level $level
        dict set points express_$number pin [$inst findITerm A]
        dict set points express_$number chain express_trim_$number
        dict lappend below express_$number $name
      } elseif {[regexp {^(clock_trim_\d+)_0$} $cell -> prefix]} {
        dict set points $prefix kind trim
        dict set points $prefix level $level
        dict set points $prefix chain $prefix
        dict lappend below $prefix $name
      }
      incr index
    }
    # the cell that clocks the register: its leaf buffer, or the gate above the gate's buffer
    set leaf [lindex $above 0]
    if {$leaf ne "" && [string match clock_gate_buffer_* [$leaf getName]] && [llength $above] > 1} {
      set leaf [lindex $above 1]
    }
    if {$leaf ne "" && ![regexp {^(express|clock)_trim_} [$leaf getName]]} {
      set key sink:[$leaf getName]
      dict set points $key kind sink
      dict set points $key level [expr {$depth - [lsearch $above $leaf]}]
      dict set points $key pin [cc_input $leaf]
      dict lappend below $key $name
    }
  }

  set late_target [expr {$mean + 0.15}]
  set late_limit [expr {$mean + 0.30}]
  set early_target [expr {$mean - 0.20}]
  set early_limit [expr {$mean - 0.35}]
  set removed 0
  set added 0
  set moved 0
  set left_late 0
  set ordered [lsort -integer -index 1 [lmap {key point} $points {list $key [dict get $point level]}]]
  foreach item $ordered {
    set key [lindex $item 0]
    set point [dict get $points $key]
    set names [dict get $below $key]
    set times [lmap name $names {dict get $predicted $name}]
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    set shift 0.0
    if {$latest > $late_limit} {
      set chain [expr {[dict exists $point chain] ? [cc_chain [dict get $point chain]] : {}}]
      set wanted [expr {int(ceil(($latest - $late_target) / $delay))}]
      set floor [expr {int(floor(($earliest - ($mean - 0.45)) / $delay))}]
      set count [expr {max(0, min([llength $chain], $wanted, $floor))}]
      if {$count > 0} {
        cc_remove_trims $chain $count
        set shift [expr {-$count * $delay}]
        incr removed $count
        puts $handle [format "%s: %d registers, latest %+.3f ns from the mean: %d of %d trim buffers removed" \
          $key [llength $names] [expr {$latest - $mean}] $count [llength $chain]]
      } elseif {![llength $chain] && [dict exists $point pin]} {
        set pin [dict get $point pin]
        set arrival [cc_arrival $pin]
        set net [$pin getNet]
        set best ""
        for {set level 1} {$level <= 1 && $net ne "NULL"} {incr level} {
          set driver [cc_driver $net]
          if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
          set input [cc_input [$driver getInst]]
          set above [$input getNet]
          if {$above eq "NULL"} break
          set top [cc_driver $above]
          if {$top eq ""} break
          set gain [expr {$arrival - [cc_arrival $input] - 0.03 * $level}]
          if {[$above getITermCount] - 1 < 8 && [cc_distance_um [$top getInst] [$pin getInst]] <= 400
              && $gain > 0.05 && $earliest - $gain >= $mean - 0.45} {
            set best [list $above $gain $level]
            if {$latest - $gain <= $late_target + 0.05} break
          }
          set net $above
        }
        if {$best ne ""} {
          lassign $best above gain level
          cc_tap_up $pin $above
          set shift [expr {-$gain}]
          incr moved
          puts $handle [format "%s: %d registers, latest %+.3f ns from the mean: clock input moved up %d level, about %.3f ns earlier" \
            $key [llength $names] [expr {$latest - $mean}] $level $gain]
        } else {
          incr left_late
          puts $handle [format "%s: %d registers, latest %+.3f ns from the mean: no trim above it and no room one level up, left" \
            $key [llength $names] [expr {$latest - $mean}]]
        }
      }
    } elseif {$earliest < $early_limit && $latest <= $late_target && [dict exists $point pin]} {
      set count [expr {min(6, int(round(($early_target - $earliest) / $delay)), int(floor(($late_target - $latest) / $delay)))}]
      set pin [dict get $point pin]
      if {$count > 0} {
        cc_add_trims $pin $count routed_trim_[incr ::cc_index]
        set shift [expr {$count * $delay}]
        incr added $count
        puts $handle [format "%s: %d registers, earliest %+.3f ns from the mean: %d trim buffers added" \
          $key [llength $names] [expr {$earliest - $mean}] $count]
      }
    }
    if {$shift != 0.0} {
      foreach name $names {
        dict set predicted $name [expr {[dict get $predicted $name] + $shift}]
      }
    }
  }
  puts $handle "trim buffers removed $removed, added $added, clock inputs moved up $moved, late groups left $left_late"

  estimate_parasitics -placement
  cc_read_unchanged_spef $nets_start $spef_prefix $written_prefix
  puts $handle [cc_figures "after the correction, changed nets estimated from their pins" $port_pins]
  close $handle
}
set ::cc_index 0
