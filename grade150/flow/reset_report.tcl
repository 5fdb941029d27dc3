# the synchronized core reset as built: its cells by kind and depth, and the worst recovery and
# removal slack at its flip-flops, one corner a session
set corner $::env(CORNER)
set ::env(CORNERS) $corner
source $::env(FLOW_DIR)/setup.tcl
read_db $out/$::env(STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# tree from the synchronizer's output through buffers and inverters
set root [[ord::get_db_block] findInst u_core_reset.u_sync.stage2_reg]
set nets {}
foreach term [$root getITerms] {
  if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
    lappend nets [list [$term getNet] 0]
  }
}
set kinds [dict create]
set sinks 0
set depth_max 0
set seen [dict create]
while {[llength $nets]} {
  lassign [lindex $nets 0] net depth
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master] || ([regexp {^sg13g2_(nand2|mux2)_} $master] && $depth < 2)} {
      dict incr kinds $master
      set depth_max [expr {max($depth_max, $depth + 1)}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    } elseif {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "RESET_B"} {
      incr sinks
    }
  }
}

set reports $out/reports
set handle [open $reports/$::env(STAGE)_reset_$corner.txt w]
puts $handle "reset_pins $sinks"
puts $handle "depth $depth_max"
dict for {kind count} $kinds {
  puts $handle "cells $kind $count"
}
set pins [get_pins -hierarchical */RESET_B]
foreach {kind delay} {recovery max removal min} {
  set path [find_timing_paths -to $pins -path_delay $delay -sort_by_slack]
  if {![llength $path]} {
    error "no $kind check on the reset pins"
  }
  puts $handle [format "%s_worst_slack_ns %.3f %s" $kind [get_property [lindex $path 0] slack] \
    [get_full_name [get_property [lindex $path 0] endpoint]]]
}
close $handle
report_checks -to $pins -path_delay max -fields {fanout slew cap} -digits 3 > $reports/$::env(STAGE)_recovery_$corner.rpt
report_checks -to $pins -path_delay min -digits 3 > $reports/$::env(STAGE)_removal_$corner.rpt
