set corner $::env(CORNER)
set mode $::env(MODE)
set revision $::env(REVISION)
set source $::env(SOURCE)
set views $::env(VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# One corner a session: with several loaded, every timing view would get the slow corner's
# clock-to-output. The SRAM fast view is characterized at -55 C.
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] cell_view macro_view
define_corners $corner
read_liberty -corner $corner $platform/lib/$cell_view.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty -corner $corner $sram/lib/${macro}_$macro_view.lib
}
read_db $source/9_final.odb

# typical wires are extracted at nominal RC here; the slow and fast ones are the flow's own
if {$corner eq "typ"} {
  if {$mode eq "func"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/${revision}_typ.spef
  }
  read_spef $views/${revision}_typ.spef
} else {
  read_spef $source/9_final_$corner.spef
}

# the constraints without a driver on the inputs, read once the wires give the tree its latencies
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/${revision}_${mode}_$corner.sdc

if {$mode eq "func"} {
  write_timing_model -library_name ${revision}_$corner -cell_name palette_pkt $views/${revision}_$corner.lib
}
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$revision.lef
}
