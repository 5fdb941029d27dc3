source $::env(FLOW_DIR)/setup.tcl
read_db $out/$::env(STAGE).odb
source $platform/setRC.tcl

# Extraction drops the router's metal patches, so it runs in a session of its own that writes no
# database. The kit gives one set of rules; sign-off times the slow corner with maximum and the
# fast corner with minimum RC, about 11% either side of nominal, and the two SPEF files follow.
# Each adjust_rc scales the extracted values, not the last adjusted ones.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
write_spef $out/$::env(STAGE)_slow.spef
adjust_rc -res_factor 0.89 -cc_factor 0.89 -gndc_factor 0.89
write_spef $out/$::env(STAGE)_fast.spef
