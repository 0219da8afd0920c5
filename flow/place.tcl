# Placement of kenitra_bpc
read_db $::env(RESULTS)/3_pdn.odb
source $::env(FLOW_DIR)/common.tcl

# Global placement
# The engines are placed first, wire-length driven, inside their regions,
# then held there while the rest is placed timing-driven. With the regions
# in place the resizer inside timing-driven placement stops on a net that
# reaches into them (RSZ-2008, wire step options empty), and without them
# the timing-driven placer draws every engine hundreds of microns away from
# its table.
set block [ord::get_db_block]
set engines {}
foreach group [$block getGroups] {
    lappend engines {*}[$group getInsts]
}
if {[llength $engines]} {
    global_placement -density $::env(PLACE_DENSITY)
    foreach inst $engines {
        $inst setPlacementStatus FIRM
    }
    foreach group [$block getGroups] {
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
}

# Routing gap between the history macros
# The south-north traffic crosses the die in the gap between the two history
# macros. With the table answers registered at the decoder the placer filled
# it with 1,051 cells (834 before), and the global route overflowed at its
# mouths (151 congested edges) with clock arrivals up to 8.8 ns. A soft
# blockage keeps the global placer out of it; legalization and repair may
# still use it. It is laid after the engines are placed, since the placer
# counts a blockage's area in every region, which overfilled engine 5's.
set history {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_history* [$inst getName]]} {
        lappend history [$inst getBBox]
    }
}
lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $history] west east
set gap [odb::dbBlockage_create [ord::get_db_block] [$west xMax] [$west yMin] [$east xMin] [$east yMax]]
$gap setSoft

global_placement -density $::env(PLACE_DENSITY) -timing_driven
foreach inst $engines {
    $inst setPlacementStatus PLACED
}

# Buffers at the SRAM pins
source $::env(FLOW_DIR)/macro_buffers.tcl
macro_buffers $::env(MACRO_INPUT_BUFFER) $::env(MACRO_OUTPUT_BUFFER) $::env(MACRO_BUFFER_CLEARANCE) \
    $::env(REPORTS)/macro_buffers.txt

# Electrical repair
# The functional constraints tie scan enable and test mode to 0, which would
# leave their nets, with a load on every flop, unbuffered. They are freed for
# this step only, so that the slew, capacitance and fanout limits hold there too.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
fix_macro_buffers
report_wns
report_tns

# Setup repair
estimate_parasitics -placement
# Buffering moves are left out: they strung dozens of single buffers along
# the adder carry paths, which then failed by more than before.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,clone"
detailed_placement
check_placement -verbose

# Repair buffers take their supplies from the grid's connection rules
global_connect

write_db $::env(RESULTS)/4_place.odb

# Reports
estimate_parasitics -placement
set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/place_setup.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $reports/place_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_wns
report_tns
report_worst_slack -max
report_design_area
