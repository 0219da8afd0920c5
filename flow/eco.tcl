# ECO of kenitra_bpc on the routed database, for the last timing misses
# The first round starts from the clock-tree ECO's database and its
# extraction, the second from the first round's.
source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/eco_common.tcl
set stage $::env(ECO_STAGE)
set before [eco_load $stage]

# Repairs on the extracted parasitics
# Routed around the macros, some nets carry several times the wire that
# placement estimated, so slew and capacitance are repaired again here,
# without the wire-length limit, which would rebuffer every long net.
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_fanout 8 [current_design]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Drivers near a limit on routed wires
# repair_design judges its own repairs on wire-length estimates, so a net
# that detours around a macro looks short to it and keeps its small driver.
# Every net within the slew or capacitance margin on the extracted wires is
# taken here, not only those over the limit: place31538 entered at 300.7 fF
# against 300 fF, was left out of the timer's list of violators, and read
# 301.1 fF at sign-off once its neighbours were rerouted.
# Such a driver is resized to the next drive strength of its function, or,
# where there is none, gets a buffer beside it for the whole net. A buffer
# that is itself at its largest size gives its farther half of the loads to
# a new buffer at their centre.
proc near_limit_nets {} {
    sta::with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_count 1000000 -digits 6 -no_line_splits
    }
    set nets {}
    set margin 0
    foreach line [split $text "\n"] {
        if {[string match "max slew*" $line]} {
            set margin $::env(SLEW_MARGIN)
        } elseif {[string match "max capacitance*" $line]} {
            set margin $::env(CAP_MARGIN)
        }
        if {[llength $line] != 5 || ![string is double -strict [lindex $line 1]]} continue
        lassign $line name limit value
        if {$value <= $limit * (1 - $margin / 100.0)} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

proc stronger_master {master} {
    if {![regexp {^(.*_)(\d+)$} $master -> stem size]} {
        return ""
    }
    foreach next {2 4 8 16} {
        if {$next > $size && [get_lib_cells -quiet */$stem$next] ne ""} {
            return $stem$next
        }
    }
    return ""
}

proc microns {point} {
    return [list [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]]
}

foreach net [near_limit_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] isFixed]} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set stronger [stronger_master $master]
    if {$stronger ne ""} {
        replace_cell [get_cells [$inst getName]] $stronger
        puts "routed electrical: [$net getName] driver [$inst getName] $master -> $stronger"
    } elseif {![string match sg13g2_buf_* $master]} {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
            -location [microns [$inst getLocation]] -buffer_name routed_buffer -net_name routed
        puts "routed electrical: [$net getName] driver [$inst getName] $master, buffer beside it"
    } else {
        set origin [$inst getLocation]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set place [[$iterm getInst] getLocation]
            lappend loads [list $iterm [expr {abs([lindex $place 0] - [lindex $origin 0])
                                              + abs([lindex $place 1] - [lindex $origin 1])}]]
        }
        set loads [lsort -real -index 1 $loads]
        set far [lrange $loads [expr {[llength $loads] / 2}] end]
        if {![llength $far]} continue
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach load $far {
            set iterm [lindex $load 0]
            set place [[$iterm getInst] getLocation]
            incr sum_x [lindex $place 0]
            incr sum_y [lindex $place 1]
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set centre [microns [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $centre \
            -buffer_name routed_split_buffer -net_name routed_split
        puts "routed electrical: [$net getName] driver [$inst getName] $master, [llength $far] far loads split off"
    }
}

# Hold cells with far loads
# The hold repair puts its weak delay gate at the driver and judges it
# without the wire it will drive. Routed, hold42843 drove 0.24 pF to the
# filter gate's enable and took 1.6 ns at slow (run record Seventh closure
# round). A hold cell whose loads spread wider than HOLD_DRIVE_REACH gets
# a buffer beside it for its whole net, and hold is repaired again for the
# delay that the lighter load takes off.
proc far_hold_cells {} {
    set far {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[ord::dbu_to_microns $span] > $::env(HOLD_DRIVE_REACH)} {
            lappend far [list $inst $net]
        }
    }
    return $far
}

proc repair_hold {} {
    set_mode func
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    set_mode shift
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    set_mode func
}

# Sizing and pin swaps only. Gate cloning and buffer removal build their
# trees from the global route guides, and after a first round a guide can
# miss pins that the detailed route reached: the second round of the build
# of cb6bf23 stopped on RSZ-0074 at fanout42860/X (route to 1 of 4 pins).
set_mode func
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal
repair_hold
for {set round 1} {$round <= 2} {incr round} {
    set far [far_hold_cells]
    foreach entry $far {
        lassign $entry inst net
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
            -location [microns [$inst getLocation]] -buffer_name hold_drive -net_name hold_drive
    }
    puts "hold drive round $round: [llength $far] hold cells with far loads buffered"
    if {![llength $far]} break
    repair_hold
}
report_slack ${stage}_repaired

# SRAM pin buffers that the repair resized are FIRM, and the legalizer leaves
# FIRM cells where they are, so a larger one stayed over its neighbour
# (DPL-0033 on the routed rows). They are legalized with the other new cells.
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match macro_buffer_* $name] && [$inst getPlacementStatus] eq "FIRM"
        && [dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}

eco_finish $before $stage

# Timing of the routed result on its own extraction, for the log: the ECO's
# figures above keep the old parasitics on rerouted nets. The database is
# written first, so the extracted values stay out of it.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef_stem $::env(RESULTS)/${stage}_extracted
write_spef $spef_stem.spef
adjust_rc -res_factor 1.0 -cc_factor $::env(CAP_MAX) -gndc_factor $::env(CAP_MAX)
write_spef ${spef_stem}_max.spef
adjust_rc -res_factor 1.0 -cc_factor $::env(CAP_MIN) -gndc_factor $::env(CAP_MIN)
write_spef ${spef_stem}_min.spef
read_spef -corner slow ${spef_stem}_max.spef
read_spef -corner fast ${spef_stem}_min.spef
report_slack ${stage}_routed
report_electrical ${stage}_routed
report_clocks ${stage}_routed
