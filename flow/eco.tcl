# ECO of kenitra_bpc on the routed database, for the last timing misses
# It starts from the clock-tree ECO's database and its extraction.
source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/eco_common.tcl
set before [eco_load 7_1_eco]

# Repairs on the extracted parasitics
# Routed around the macros, some nets carry several times the wire that
# placement estimated, so slew and capacitance are repaired again here,
# without the wire-length limit, which would rebuffer every long net.
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_fanout 8 [current_design]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_mode func
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_mode shift
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_mode func
report_slack 7_1_eco_repaired

eco_finish $before 7_1_eco

# Timing of the routed result on its own extraction, for the log: the ECO's
# figures above keep the old parasitics on rerouted nets. The database is
# written first, so the extracted values stay out of it.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef_stem $::env(RESULTS)/7_1_eco_extracted
write_spef $spef_stem.spef
adjust_rc -res_factor 1.0 -cc_factor $::env(CAP_MAX) -gndc_factor $::env(CAP_MAX)
write_spef ${spef_stem}_max.spef
adjust_rc -res_factor 1.0 -cc_factor $::env(CAP_MIN) -gndc_factor $::env(CAP_MIN)
write_spef ${spef_stem}_min.spef
read_spef -corner slow ${spef_stem}_max.spef
read_spef -corner fast ${spef_stem}_min.spef
report_slack 7_1_eco_routed
report_electrical 7_1_eco_routed
report_clocks 7_1_eco_routed
