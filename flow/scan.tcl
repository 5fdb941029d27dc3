source $::env(FLOW_DIR)/setup.tcl
load_checkpoint 2_floorplan.odb

# swap every flop for its scan twin; this must run before the grid, which makes scan_replace crash
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# scan enables go to scan_en now, so that placement buffers the net; chains are stitched later
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_*df* $master]} continue
  if {![string match sg13g2_sdf* $master]} {
    lappend plain [$inst getName]
    continue
  }
  [$inst findITerm SCE] connect $scan_enable
}
if {[llength $plain]} {
  error "flops without a scan twin: [lrange $plain 0 9]"
}

# each scan flop records its clock, so that stitching keeps clk_ring flops on chain 7
set handle [open $out/reports/scan_flops.txt w]
foreach clock {clk_core clk_ring} {
  set count 0
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    odb::dbStringProperty_create $inst scan_clock $clock
    incr count
  }
  puts $handle "$clock $count"
}
close $handle

write_checkpoint 3_scan.odb
