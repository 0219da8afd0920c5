# Global route of kenitra_bpc on the built clock trees
source $::env(FLOW_DIR)/backend.tcl
load_stage $::env(STAGE_IN)
read_constraints
set_thread_count $::env(ROUTE_THREADS)

# Layers and capacity
# Signals stay on Metal2 to Metal5, with Metal1 left to the cells' pins. The
# reductions keep Metal2 mostly for pin access, where the detailed router
# spends its time.
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_report_file $::env(REPORTS)/6_1_grt.congestion.rpt -allow_congestion -verbose

# Timing is repaired in the ECO on extracted parasitics. On these estimates
# the resizer took 18 minutes for the electrical repair alone and had not
# finished a first pass of setup or hold after 45 and 15 minutes, while the
# long wires into the ramp-table channels, whose routes it would have
# buffered, are now cut into 400 um pieces after the tree.
estimate_parasitics -global_routing
report_slack 6_1_grt
report_clocks 6_1_grt

# Antennas are repaired after the detailed route, where each round reroutes
# only the nets that get a diode.
write_db $::env(STAGE_OUT)
