# ECO of kenitra_bpc on the routed database, for the last timing misses
source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/clock_eco.tcl
load_stage $::env(STAGE_IN)
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
read_constraints
# Each corner on the parasitics that sign-off gives it
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
report_slack 7_0_eco_start
report_electrical 7_0_eco_start
set block [ord::get_db_block]

# Cells before the edits, with the nets on their pins
set before {}
foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# Repairs on the extracted parasitics
# Routed around the macros, some nets carry several times the wire that
# placement estimated, so slew and capacitance are repaired again here,
# without the wire-length limit, which would rebuffer every long net.
remove_fillers
global_route -start_incremental

# Clock tree: port register arrival first, then the slews it and the
# routed leaves leave
fix_port_register_skew clk $::env(PORT_SKEW_TARGET)
fix_clock_slews {clk link_clk tck} $::env(CLOCK_SLEW_LIMIT)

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

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $::env(PLACE_DISPLACEMENT)
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed or moved are taken up for rerouting
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} {
        foreach net [lindex $entry 2] {
            dict set touched $net 1
        }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [dict size $touched] nets touched, $rerouted wires taken up"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/7_1_eco.congestion.rpt

# Routes of the touched nets, antennas, fill
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(REPORTS)/7_1_eco.drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $::env(REPORTS)/7_1_eco.drc.rpt \
        -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
check_antennas -report_file $::env(REPORTS)/7_1_eco.antenna.txt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
write_db $::env(STAGE_OUT)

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
