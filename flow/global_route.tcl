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

set congestion $::env(REPORTS)/6_1_grt.congestion.rpt
file delete -force $congestion
pin_access
global_route -congestion_report_file $congestion -allow_congestion -verbose

estimate_parasitics -global_routing
report_slack 6_1_grt_before_repair

# Congested edges, one entry each in the router's report
proc congested_edges {report} {
    if {![file exists $report]} {
        return 0
    }
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}
set overflow [congested_edges $congestion]
puts "6_1_grt: $overflow congested edges"

# Repair on the global route's parasitics
# The global route read 1.7 ns worse than the tree's estimate: its wires are
# longer than the Steiner estimate on almost every net of the deep adder
# paths, and a few nets detour around the macros. Repair here, while cells
# can still move, so that the detailed route starts close to the target.
# Setup repair covers the worst endpoints only; the ECO takes the rest on
# extracted wires.
# With congested edges left, each parasitics update searches the nets around
# every one of them, and repairs on two such routes (overflow 183 and 713) had
# made no progress after 15 to 37 minutes. The repair is then left to the
# ECO, as before.
# The resizer reroutes the nets it changes in an incremental session of its
# own. Run inside a second one, the router's edge usage wrapped below zero
# (GRT-0229, usage 65533 on the spaced tables), so the repairs run outside
# and each legalization has a session to itself.
# The routed lengths are known here, so wires are buffered only beyond the
# length the resizer gives as the fastest repeater spacing (RSZ-0065, about
# 1,480 um). At the tree stage's 400 um the repair put 2,575 buffers on 1,027
# nets and took the worst slack from -1.56 to -2.89 ns.
# Timing repair here sizes, swaps, clones and splits loads but does not
# rebuffer, as in the tree's repair. In the build of 619ea55 its rebuffering
# strung 30 buffers, all but one of the smallest drive, within 35 um on the
# register address path to the filter's shadow gates. Its own view put the
# worst slack at -0.144 ns, and the fresh route at -2.5 ns.
if {$overflow == 0} {
    repair_nets $::env(GROUTE_WIRE_LENGTH)
    global_route -start_incremental
    legalize
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    report_slack 6_1_grt_after_design_repair

    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(GROUTE_REPAIR_TNS) -skip_buffering
    global_route -start_incremental
    legalize
    global_route -end_incremental -allow_congestion

    # The fresh route read about 0.5 ns worse than the repair's own view of
    # its incremental routes, so the worst endpoints are repaired once more on
    # the routes that the detailed router will follow.
    global_route -allow_congestion
    estimate_parasitics -global_routing
    report_slack 6_1_grt_fresh_route
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(GROUTE_REPAIR_TNS) -skip_buffering
    set congestion $::env(REPORTS)/6_1_grt.repair.congestion.rpt
    file delete -force $congestion
    global_route -start_incremental
    legalize
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion
    check_placement
    estimate_parasitics -global_routing
    set overflow [congested_edges $congestion]
    puts "6_1_grt: $overflow congested edges after the repair"
} else {
    puts "6_1_grt: repair left to the ECO, $overflow congested edges"
}
report_slack 6_1_grt
report_clocks 6_1_grt
report_tree 6_1_grt
report_macros 6_1_grt
report_checks -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -format json > $::env(REPORTS)/6_1_grt.setup.json

# Antennas are repaired after the detailed route, where each round reroutes
# only the nets that get a diode.
write_db $::env(STAGE_OUT)
