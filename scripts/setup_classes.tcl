# Failing setup paths of one mode at the slow corner, one per endpoint, as JSON

source $::env(FLOW_DIR)/backend.tcl
load_stage $::env(CLASSES_DB) slow
set ::clock_tree_built 1
read_sdc $::env(CLASSES_SDC)
set_propagated_clock [all_clocks]

if {$::env(CLASSES_SPEF) eq "global_route"} {
    set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
    foreach {layer adjustment} $::env(LAYER_ADJUSTMENT) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing
    puts "classes: parasitics of a fresh global route"
} elseif {$::env(CLASSES_SPEF) ne ""} {
    read_spef -corner slow $::env(CLASSES_SPEF)
    puts "classes: parasitics $::env(CLASSES_SPEF)"
} else {
    estimate_parasitics -placement
    puts "classes: parasitics estimated from placement"
}

report_power -scene slow > $::env(CLASSES_POWER)
report_checks -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -format json > $::env(CLASSES_JSON)
puts "classes: done"
