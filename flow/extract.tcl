source $::env(FLOW_DIR)/setup.tcl
read_db $out/$::env(STAGE).odb
source $platform/setRC.tcl

# Extraction drops the router's metal patches, so it runs in a session of its own that writes no
# database. The kit gives one set of nominal rules; sign-off times the slow corner with their
# capacitance times 1.12 and the fast corner times 0.88, resistance unchanged, and the two SPEF
# files follow.
# Each adjust_rc scales the extracted values, not the last adjusted ones.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/$::env(STAGE)_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $out/$::env(STAGE)_fast.spef
