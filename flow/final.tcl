source $::env(FLOW_DIR)/setup.tcl
read_db $out/8_repair2.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Hand-off netlist without the physical-only cells, and the routed views. They are written before
# extraction, which drops the router's metal patches and leaves minimum-area errors behind.
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/9_final.v
write_def $out/9_final.def
write_sdc $out/9_final.sdc
write_checkpoint 9_final.odb

# extracted wires at both corners, as in flow/extract.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/9_final_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $out/9_final_fast.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/9_final_$corner.spef
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $out/reports/final_setup_end.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/final_electrical.rpt
