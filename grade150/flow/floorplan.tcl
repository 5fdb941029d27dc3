source $::env(FLOW_DIR)/setup.tcl
read_physical
read_verilog $::env(OUT)/1_synth.v
link_design $::env(TOP)
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl

# abc buffered for its own delay model; placement repair buffers again with wires known
remove_buffers

# the SRAMs' constant pins share their tie cells, eight neighbouring pins to a cell, in place of
# one cell a pin; a macro has about 250 such pins.
proc share_ties {inst} {
  set runs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      set tie [$other getInst]
      set kind [[$tie getMaster] getName]
      if {$tie ne $inst && [string match sg13g2_tie* $kind] && [llength [$net getITerms]] == 2} {
        set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
        dict lappend runs $kind [list [$box xMin] $iterm $tie $net]
      }
    }
  }
  set removed 0
  dict for {kind pins} $runs {
    set pins [lsort -integer -index 0 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
      set kept [lindex $pins $first 3]
      foreach pin [lrange $pins [expr {$first + 1}] [expr {$first + 7}]] {
        lassign $pin x iterm tie net
        $iterm disconnect
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        $iterm connect $kept
        incr removed
      }
    }
  }
  return $removed
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set removed 0
foreach inst $macros {
  incr removed [share_ties $inst]
}
puts "removed $removed tie cells at SRAM pins"

# outline, twice as wide as tall, with a margin of two rows' height and twenty sites
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
if {$die_width != 2 * $die_height} {
  error "the outline must be twice as wide as tall, not $die_width x $die_height"
}
set margin_x 9.6
set margin_y 7.56
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] -site CoreSite
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
routing_layers

# macro lookup by master and instance path; odb escapes the brackets of generate blocks
proc find_macro {master path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [regexp "^$path" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master at $path, found [llength $found]"
  }
  return [lindex $found 0]
}

# the edge of the master (bottom or top) that holds its signal pins
proc pin_edge {master} {
  set low 0
  set high 0
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMax] <= $height / 4} { incr low } elseif {[$box yMin] >= 3 * $height / 4} { incr high }
      }
    }
  }
  if {$low > 0 && $high == 0} { return bottom }
  if {$high > 0 && $low == 0} { return top }
  error "[$master getName] has signal pins on more than the bottom or top edge"
}

proc orient_for {master facing} {
  set edge [pin_edge $master]
  if {($facing eq "south") == ($edge eq "bottom")} { return R0 }
  return MX
}

proc pins_face {inst} {
  set edge [pin_edge [$inst getMaster]]
  if {([$inst getOrient] eq "R0") == ($edge eq "bottom")} { return south }
  return north
}

proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# place at a lower-left corner in microns, snapped to the site and row grid
proc put_macro {inst x y facing} {
  global dbu core_lx core_ly
  set orient [orient_for [$inst getMaster] $facing]
  set x [expr {$core_lx + [snap [expr {$x - $core_lx}] 0.48]}]
  set y [expr {$core_ly + [snap [expr {$y - $core_ly}] 3.78]}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %-3s %9.2f %9.2f pins %s" [$inst getName] $orient $x $y $facing]
}

proc macro_size {master_name} {
  global dbu
  set master [[ord::get_db] findMaster $master_name]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set two_port RM_IHPSG13_2P_256x32_c2_bm_bist
set one_port RM_IHPSG13_1P_256x32_c2_bm_bist
lassign [macro_size $two_port] pair_width pair_height
lassign [macro_size $one_port] single_width single_height

# sizes of the plan
set corridor 60.48
set back_gap 7.56
set side_gap 9.6
set column_gap 80.0
set west_strip 240.0
set pin_halo 2.0
set halo 10.0

# buffer pairs: video in the west column beside its egress, Ethernet and control in the east
# column; each pair faces its own corridor, and the corridors run through both columns
set array_height [expr {4 * $pair_height + 2 * $corridor + $back_gap}]
set array_ly [expr {$core_ly + $single_height + (($core_uy - $core_ly) - 2 * $single_height - $array_height) / 2}]
set west_x [expr {$core_lx + $west_strip}]
set east_x [expr {$west_x + $pair_width + $column_gap}]
set lower_corridor_ly [expr {$array_ly + $pair_height}]
set upper_corridor_ly [expr {$lower_corridor_ly + $corridor + 2 * $pair_height + $back_gap}]
foreach {stream x corridor_ly} [list \
    vid0 $west_x $upper_corridor_ly \
    vid1 $west_x $lower_corridor_ly \
    eth $east_x $upper_corridor_ly \
    ctl $east_x $lower_corridor_ly] {
  put_macro [find_macro $two_port "u_reasm\\.u_${stream}_hi\\."] $x [expr {$corridor_ly + $corridor}] south
  put_macro [find_macro $two_port "u_reasm\\.u_${stream}_lo\\."] $x [expr {$corridor_ly - $pair_height}] north
}

# upstream ingress on the north edge, east half, pins facing the scheduler below
set x [expr {$core_ux - 3 * $single_width - 2 * $side_gap}]
foreach path {{u_up\.g_eth\[0\]\.} {u_up\.g_eth\[1\]\.} {u_up\.u_ctl_macro\.}} {
  put_macro [find_macro $one_port $path] $x [expr {$core_uy - $single_height}] south
  set x [expr {$x + $single_width + $side_gap}]
}

# replay store in one row on the south edge, from the east corner, pins facing north
set x [expr {$core_ux - 4 * $single_width - 3 * $side_gap}]
foreach index {0 1 2 3} {
  put_macro [find_macro $one_port "u_replay\\.g_store\\\[$index\\\]\\."] $x $core_ly north
  set x [expr {$x + $single_width + $side_gap}]
}

# keep-outs: a small halo on the pin edge, a wider one elsewhere, and the narrow gaps
# between back-to-back or side-by-side macros blocked outright
cut_rows -halo_width_x $pin_halo -halo_width_y $pin_halo -row_min_width 20
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set lx [expr {[$box xMin] / double($dbu) - $halo}]
  set ux [expr {[$box xMax] / double($dbu) + $halo}]
  set ly [expr {[$box yMin] / double($dbu) - $halo}]
  set uy [expr {[$box yMax] / double($dbu) + $halo}]
  if {[pins_face $inst] eq "south"} {
    set ly [expr {[$box yMin] / double($dbu) - $pin_halo}]
  } else {
    set uy [expr {[$box yMax] / double($dbu) + $pin_halo}]
  }
  set lx [expr {max($lx, $core_lx)}]
  set ly [expr {max($ly, $core_ly)}]
  set ux [expr {min($ux, $core_ux)}]
  set uy [expr {min($uy, $core_uy)}]
  create_blockage -region [list $lx $ly $ux $uy]
}

# The column gap carries the nets that must cross the array north to south, since the macros
# block Metal1 to Metal4 and Metal5 runs east to west. No cell is placed in it.
set west_box [[find_macro $two_port "u_reasm\\.u_vid0_hi\\."] getBBox]
set east_box [[find_macro $two_port "u_reasm\\.u_eth_hi\\."] getBBox]
set array_bottom [[[find_macro $two_port "u_reasm\\.u_vid1_lo\\."] getBBox] yMin]
create_blockage -region [list [expr {[$west_box xMax] / double($dbu)}] [expr {$array_bottom / double($dbu) - $halo}] \
  [expr {[$east_box xMin] / double($dbu)}] [expr {[$west_box yMax] / double($dbu) + $halo}]]

# The grade is a drop-in for the production layout, so every signal pin takes the production
# pin's layer and shape, and no later stage moves it.
set tech [ord::get_db_tech]
set handle [open grade150/production_pins.txt]
set pins 0
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign $line name layer x_min y_min x_max y_max
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "production pin $name is not a port of the netlist"
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$tech findLayer $layer] $x_min $y_min $x_max $y_max
  $pin setPlacementStatus FIRM
  incr pins
}
close $handle
if {$pins != [llength [get_ports *]]} {
  error "$pins production pins for [llength [get_ports *]] ports"
}

write_checkpoint 2_floorplan.odb
