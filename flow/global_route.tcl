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
estimate_parasitics -global_routing
report_slack 6_1_grt_routed

# Repairs on the routed estimates
# The placement estimate missed the detours into the ramp-table channels:
# buffers left driving long routes to macro pins gave slews that the macros'
# setup tables turn into several nanoseconds. The repairs run outside the
# incremental mode, which reroutes after every change and had not finished
# one pass in 20 minutes; only the legalization is routed incrementally.
# Setup is left to the ECO on extracted parasitics, since its repair on
# these estimates had not finished its first pass in 45 minutes.
repair_nets
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_mode shift
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_mode func
global_route -start_incremental
detailed_placement -max_displacement $::env(PLACE_DISPLACEMENT)
global_route -end_incremental -congestion_report_file $::env(REPORTS)/6_1_grt_repaired.congestion.rpt
check_placement
global_connect

estimate_parasitics -global_routing
report_slack 6_1_grt
report_clocks 6_1_grt

# Antennas are repaired after the detailed route, where each round reroutes
# only the nets that get a diode.
write_db $::env(STAGE_OUT)
