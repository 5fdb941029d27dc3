# worst setup slack at every SRAM enable pin, and the register that launches it. Before the tree
# the clocks are ideal, so the largest planned SRAM lead (0.9 ns) is taken off.
set ::env(CORNERS) slow
source $::env(FLOW_DIR)/setup.tcl
read_db $out/$::env(STAGE).odb
set routed [info exists ::env(SPEF)]
set ::clock_tree_built $routed
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set handle [open $out/reports/$::env(STAGE)_macro_enables.txt w]
set worst 1e9
set count 0
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach port {A_MEN A_WEN A_REN B_MEN B_WEN B_REN} {
    set pin [get_pins -quiet [get_full_name $inst]/$port]
    if {![llength $pin]} continue
    set path [find_timing_paths -to $pin -path_delay max]
    if {![llength $path]} continue
    set slack [get_property $path slack]
    if {!$routed} {
      set slack [expr {$slack - 0.9}]
    }
    set start [get_full_name [get_property $path startpoint]]
    puts $handle [format "%-40s %-6s %8.3f  %s" [get_full_name $inst] $port $slack $start]
    set worst [expr {min($worst, $slack)}]
    incr count
  }
}
puts $handle [format "enables %d worst_slack_ns %.3f" $count $worst]
close $handle
