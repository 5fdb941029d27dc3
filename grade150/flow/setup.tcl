set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out $::env(OUT)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads

# slow and fast views; the SRAM fast view is characterized at -55 C
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
set cell_views {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
set macro_views {slow slow_1p08V_125C fast fast_1p32V_m55C}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/[dict get $cell_views $corner].lib
  foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty -corner $corner $sram/lib/${macro}_[dict get $macro_views $corner].lib
  }
}

# The weakest buffer is barred from repair. In the 1.0 base's worst path three buf_1 fanout
# buffers and a buf_2 took about 1.2 ns, and the core reset reached its registers through chains
# of buf_1. Barring buf_2 as well cost 34,000 um2 of buffers at placement in the 6.66 ns trial,
# about a point of utilization, for 0.08 ns of placed slack.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

proc read_physical {} {
  global platform sram
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
  read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
}

proc load_checkpoint {name} {
  global out platform
  read_db $out/$name
  read_sdc $::env(SDC_FUNC)
  source $platform/setRC.tcl
}

proc write_checkpoint {name} {
  global out
  write_db $out/$name
}

proc routing_layers {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
}

# The resizer leaves a net under case analysis alone, so the scan enable and test mode trees
# would keep whatever load the later stages hang on them. Case analysis is lifted while the
# electrical limits are repaired.
proc repair_electrical {args} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design {*}$args
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
