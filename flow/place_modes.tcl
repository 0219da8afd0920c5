# Placed timing of kenitra_bpc in one mode at the slow corner
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/common.tcl
estimate_parasitics -placement
puts [format "place_modes: %-6s setup wns %8.3f tns %10.3f  hold wns %8.3f tns %10.3f" $::env(MODE) \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
          [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
