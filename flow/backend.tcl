# Database, corners and reports shared by the stages after placement

proc load_stage {odb {corners {slow fast}}} {
    set_thread_count $::env(THREADS)
    read_db $odb

    # Corners
    # The macros' fast view is characterized at -55 C, the cells' at -40 C.
    define_corners {*}$corners
    foreach corner $corners {
        set prefix [string toupper $corner]
        foreach lib [list $::env(${prefix}_LIB) {*}$::env(MACRO_${prefix}_LIBS)] {
            read_liberty -corner $corner $lib
        }
    }

    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set_dont_use $::env(DONT_USE)
}

# Functional constraints on the built tree
proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
}

# The test controls as in a mode: scan_en and test_mode held at 0 in func and
# at 1 in shift, where every scan flop takes its scan input. Left free, they
# would add setup and hold checks at their pins that no mode has.
proc set_mode {mode} {
    set value [expr {$mode eq "shift" ? 1 : 0}]
    set_case_analysis $value [get_ports {scan_en test_mode}]
}

# Slew, capacitance and fanout of every net. The resizer leaves a net held
# constant alone, so the case analysis is lifted for the test controls,
# which reach every scan flop.
proc repair_nets {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN)
    set_mode func
}

# Worst and total slack per corner, one line each: setup and hold in func,
# and hold in shift, where the chains' own paths are timed
proc report_slack {stage} {
    set file [open $::env(REPORTS)/$stage.slack.txt w]
    foreach {mode check side} {func setup max func hold min shift hold min} {
        set_mode $mode
        foreach corner {slow fast} {
            set scene [sta::find_scene $corner]
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            set line [format "%-5s %-5s %-5s wns %8.3f tns %10.3f" $mode $corner $check $worst $total]
            puts $file $line
            puts "$stage: $line"
        }
    }
    set_mode func
    close $file
}

# Clock latency of registers and macros per clock and corner
proc report_clocks {stage} {
    set file [open $::env(REPORTS)/$stage.clocks.txt w]
    puts $file [format "%-9s %-5s %-9s %6s %8s %8s %8s %8s" clock corner sinks count min mean max spread]
    set found [::clock_arrival::latencies]
    foreach clock [lsort [dict keys $found]] {
        set times {}
        dict for {pin corners} [dict get $found $clock] {
            set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "macros" : "registers"}]
            dict for {corner time} $corners {
                dict lappend times [list $corner $kind] [sta::time_sta_ui $time]
            }
        }
        foreach key [lsort [dict keys $times]] {
            lassign $key corner kind
            set values [dict get $times $key]
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set line [format "%-9s %-5s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner $kind \
                          [llength $values] $low $mean $high [expr {$high - $low}]]
            puts $file $line
            puts "$stage: $line"
        }
    }
    close $file
}
