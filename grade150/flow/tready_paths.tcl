# worst setup slack from each AXI4-Stream tready input, with the register it reaches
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

set handle [open $out/reports/$::env(STAGE)_tready.txt w]
foreach port {vid0_tready vid1_tready eth_dn_tready ctl_dn_tready} {
  set path [find_timing_paths -from [get_ports $port] -path_delay max]
  if {![llength $path]} {
    error "no path from $port"
  }
  puts $handle [format "%-14s %8.3f  %s" $port [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $handle
