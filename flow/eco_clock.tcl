# Clock-tree ECO of kenitra_bpc on the routed database, ahead of the timing ECO
# The tree's edits go first, in a stage of their own, so that the timing ECO
# sees their routed wires: within one stage the new clock nets would carry no
# parasitics, and hold repaired against their early estimate failed by 81 ps
# at sign-off once they were routed.
source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/clock_eco.tcl
source $::env(FLOW_DIR)/eco_common.tcl
set before [eco_load 7_0_clock]
fix_late_branches clk $::env(PORT_SKEW_TARGET) $::env(CLOCK_SLEW_LIMIT)
fix_late_port_registers clk $::env(PORT_SKEW_TARGET) $::env(PORT_MOVE_DISTANCE) $::env(CTS_CLUSTER_SIZE)
fix_port_register_skew clk $::env(PORT_SKEW_TARGET)
fix_clock_slews {clk link_clk tck} $::env(CLOCK_SLEW_LIMIT) $::env(CTS_CLUSTER_DIAMETER)
report_tree 7_0_clock
eco_finish $before 7_0_clock
