# The synchronized core reset reaches about 4,600 flip-flops. Left to repair_design it became
# chains of buffers up to 12 deep, so it gets a tree of its own: loads in groups of at most eight
# by recursive halving of their area, a buf_4 at the centre of each group, then buf_8 and buf_16
# levels of eight, until the root drives eight cells or fewer. Repair then only cuts long wires.
proc load_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set groups [expr {([llength $loads] + $size - 1) / $size}]
  set cut [expr {($groups / 2) * $size}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] [split_groups [lrange $sorted $cut end] $size]]
}

set block [ord::get_db_block]
set reset_net ""
set most 0
foreach net [$block getNets] {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr count
    }
  }
  if {$count > $most} {
    set most $count
    set reset_net $net
  }
}
if {$most < 1000} {
  error "no core reset net found: the largest reset net has $most flip-flops"
}
set driver ""
foreach iterm [$reset_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver $iterm
  }
}

set loads {}
foreach iterm [$reset_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lappend loads [list $iterm {*}[load_centre $iterm]]
}
set load_count [llength $loads]
set level 0
set tree_cells 0
foreach master_name {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16} {
  if {[llength $loads] <= 8} break
  set master [[ord::get_db] findMaster $master_name]
  incr level
  set next {}
  set index 0
  foreach group [split_groups $loads 8] {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set buffer [odb::dbInst_create $block $master core_reset_${level}_$index]
    set net [odb::dbNet_create $block core_reset_${level}_${index}_net]
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $reset_net
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
    incr tree_cells
  }
  set loads $next
}
puts "core reset tree: $load_count loads of [$reset_net getName], $level levels, $tree_cells buffers, [llength $loads] at the root"
