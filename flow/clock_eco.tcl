# Clock-tree ECO of kenitra_bpc on extracted parasitics
# Sourced by the ECO stage after backend.tcl, with the SPEF read: the slews
# at clock pins and the clock arrival of registers on port paths are judged
# here on routed wires, which the tree stage could only estimate.

# Timing pin of an odb pin
proc clock_eco_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Register and macro clock pins of a net, each as {iterm x y slew}, with the
# worst slew over the loaded corners in ns; buffers and clock gates inside
# the tree are not judged
proc clock_eco_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
            || [$inst findITerm GCLK] ne "NULL"} continue
        set slew [get_property [clock_eco_pin $iterm] slew_max]
        if {$slew eq ""} {
            set slew 0.0
        }
        set box [$iterm getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                           [expr {([$box yMin] + [$box yMax]) / 2}] $slew]
    }
    return $sinks
}

# Sinks split by halving the longer side of their box until each group fits
# a square of the given side (in database units)
proc clock_eco_groups {sinks side} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] == 1 || ($width <= $side && $height <= $side)} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clock_eco_groups [lrange $sorted 0 [expr {$half - 1}]] $side] \
                   [clock_eco_groups [lrange $sorted $half end] $side]]
}

proc clock_eco_centre {sinks} {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
    }
    return [list [ord::dbu_to_microns [expr {$sum_x / [llength $sinks]}]] \
                 [ord::dbu_to_microns [expr {$sum_y / [llength $sinks]}]]]
}

# Clock-pin slews
# Sign-off holds the slew at every clock pin to 150 ps at the typical corner.
# The tree stage judged its leaves on placement estimates, and some leaves of
# the free tree came out at 374 ps once routed: a level-5 buffer of the free
# tree drove flops 300 um apart. A net whose register or macro clock pins see
# more than the limit at the slow corner gets the next larger buffer as its
# driver when its sinks lie within one cluster's diameter. Otherwise the slow
# sinks are grouped by place, each group within the diameter, and every
# group gets a buffer at its centre, so that the long wire ends at a buffer
# input rather than at a clock pin.
proc fix_clock_slews {ports limit diameter} {
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set db [ord::get_db]
    set side [ord::microns_to_dbu $diameter]
    set total 0
    for {set round 1} {$round <= 4} {incr round} {
        set resized 0
        set inserted 0
        set worst 0.0
        foreach net [clock_network_nets $ports] {
            set sinks [clock_eco_sinks $net]
            set slow [lmap sink $sinks {expr {[lindex $sink 3] > $limit ? $sink : [continue]}}]
            if {![llength $slow]} continue
            foreach sink $slow {
                set worst [expr {max($worst, [lindex $sink 3])}]
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            set size [lsearch -exact $sizes [[$inst getMaster] getName]]
            if {[llength [clock_eco_groups $sinks $side]] == 1 && $size >= 0 && $size < [llength $sizes] - 1} {
                $inst swapMaster [$db findMaster [lindex $sizes [expr {$size + 1}]]]
                incr resized
                continue
            }
            foreach group [clock_eco_groups $slow $side] {
                insert_buffer -buffer_cell sg13g2_buf_8 \
                    -load_pins [lmap sink $group {clock_eco_pin [lindex $sink 0]}] \
                    -location [clock_eco_centre $group] \
                    -buffer_name clock_slew_buffer -net_name clock_slew
                incr inserted
            }
        }
        puts [format "clock slew: round %d, worst %.3f ns against %.3f ns, %d drivers resized, %d buffers" \
                  $round $worst $limit $resized $inserted]
        incr total [expr {$resized + $inserted}]
        if {!$resized && !$inserted} break
    }
    return $total
}

# Slow-corner arrival of each register clock pin of a clock, and their mean
# over all its registers, macros left out as sign-off leaves them out
proc clock_eco_arrivals {clock} {
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    set arrivals {}
    dict for {pin corners} [dict get $all $clock] {
        set name [sta::get_full_name $pin]
        dict set arrivals $name [sta::time_sta_ui [dict get $corners slow]]
        set ::clock_eco_pins($name) $pin
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    return [list $arrivals $mean]
}

# The leaf net of a register clock pin and the clock pin of its driver
proc clock_eco_leaf {pin_name} {
    set inst [sta::sta_to_db_inst [$::clock_eco_pins($pin_name) instance]]
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    set source [$driver getInst]
    set input [expr {[$source findITerm GCLK] ne "NULL" ? "CLK" : "A"}]
    return [list [$net getName] [$source findITerm $input]]
}

proc clock_eco_delay {iterm count} {
    set box [$iterm getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [clock_eco_pin $iterm] \
            -location $location -buffer_name port_skew_buffer -net_name port_skew
    }
}

# Port register skew
# Sign-off holds each register on a port path within 500 ps of the clock's
# mean register arrival at every corner, since the port budgets count from
# that mean. Leaves of the register-bus tree came out 0.75 ns early. A leaf
# net that clocks such a register more than TARGET early at the slow corner
# gets delay buffers in front of its driver. One buffer goes on each such
# net first and measures that net's step, since a buffer in front of a
# large driver delays it by twice as much as one in front of a small one.
# Late registers are left to fix_late_port_registers.
proc fix_port_register_skew {clock target} {
    set ports [port_register_clock_pins]
    lassign [clock_eco_arrivals $clock] arrivals mean
    set leaves {}
    set late 0
    foreach pin $ports {
        if {![dict exists $arrivals $pin]} continue
        set off [expr {[dict get $arrivals $pin] - $mean}]
        if {$off > $target} {
            incr late
        }
        if {$off >= -$target} continue
        set leaf [clock_eco_leaf $pin]
        if {![llength $leaf]} continue
        lassign $leaf net input
        set need [expr {-$target - $off}]
        if {![dict exists $leaves $net] || [lindex [dict get $leaves $net] 1] < $need} {
            dict set leaves $net [list $input $need $pin]
        }
    }
    puts [format "port skew: %s mean %.3f ns, %d port registers, %d leaves early by more than %.3f ns, %d registers late" \
              $clock $mean [llength $ports] [dict size $leaves] $target $late]
    dict for {net entry} $leaves {
        clock_eco_delay [lindex $entry 0] 1
    }
    set measured [lindex [clock_eco_arrivals $clock] 0]
    set added 0
    dict for {net entry} $leaves {
        lassign $entry input need pin
        set step [expr {[dict get $measured $pin] - [dict get $arrivals $pin]}]
        if {$step < 0.01} {
            error "port skew: a delay buffer moved $pin by [format %.3f $step] ns"
        }
        set more [expr {max(0, int(ceil($need / $step)) - 1)}]
        clock_eco_delay $input $more
        set count [expr {$more + 1}]
        incr added $count
        puts [format "port skew: %s, %d buffers of %.3f ns for %.3f ns" $net $count $step $need]
    }
    lassign [clock_eco_arrivals $clock] arrivals mean
    set worst 0.0
    foreach pin $ports {
        if {[dict exists $arrivals $pin]} {
            set worst [expr {max($worst, abs([dict get $arrivals $pin] - $mean))}]
        }
    }
    puts [format "port skew: %s after %d buffers, mean %.3f ns, worst port register %.3f ns from it" \
              $clock $added $mean $worst]
    return $added
}

# Late branches
# After the global route one branch of the free tree came out 0.7 ns late:
# three level buffers (sg13g2_buf_8) drove nets of 0.28 to 0.37 pF that span
# the die, at 0.40 to 0.47 ns of slew at their sinks, and the decoder's
# sequence tree launched its registers 1.3 ns after the mean through nets at
# up to 0.92 ns. Resizing keeps the routed wires and their parasitics, so
# each buffer on the clock path of a late port register, or of a late
# register that launches a failing setup path, whose net is slower than the
# limit at its sinks gets the next size up.
proc fix_late_branches {clock target limit} {
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set db [ord::get_db]
    lassign [clock_eco_arrivals $clock] arrivals mean
    set resized {}
    set late [port_register_clock_pins]
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        if {[$start instance] ne "NULL"} {
            lappend late "[get_full_name [$start instance]]/CLK"
        }
    }
    foreach pin [lsort -unique $late] {
        if {![dict exists $arrivals $pin]} continue
        if {[dict get $arrivals $pin] - $mean <= $target} continue
        set inst [sta::sta_to_db_inst [$::clock_eco_pins($pin) instance]]
        set net [[$inst findITerm CLK] getNet]
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set source [$driver getInst]
            if {![regexp {^(clkbuf_|clock_repeater_|clock_slew_|port_skew_)} [$source getName]]} break
            set size [lsearch -exact $sizes [[$source getMaster] getName]]
            if {$size < 0} break
            if {[regexp {^clknet_[0-9]+_} [$net getName]] && $size < [llength $sizes] - 1
                && ![dict exists $resized [$source getName]]} {
                set slew 0.0
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set value [get_property [clock_eco_pin $iterm] slew_max]
                    if {$value ne ""} {
                        set slew [expr {max($slew, $value)}]
                    }
                }
                if {$slew > $limit} {
                    $source swapMaster [$db findMaster [lindex $sizes [expr {$size + 1}]]]
                    dict set resized [$source getName] 1
                    puts [format "late branch: %s to %s, %.3f ns of slew on %s" \
                              [$source getName] [lindex $sizes [expr {$size + 1}]] $slew [$net getName]]
                }
            }
            set net [[$source findITerm A] getNet]
        }
    }
    lassign [clock_eco_arrivals $clock] arrivals mean
    set latest -1.0
    foreach pin [port_register_clock_pins] {
        if {[dict exists $arrivals $pin]} {
            set latest [expr {max($latest, [dict get $arrivals $pin] - $mean)}]
        }
    }
    puts [format "late branch: %d buffers resized, latest port register %+.3f ns from the mean" [dict size $resized] $latest]
    return [dict size $resized]
}

# Late port registers
# A buffer can't make a leaf earlier, so a port register clocked more than
# TARGET late moves to another leaf of the same root, one that arrives within
# TARGET of the mean and has room under the fanout limit. After the global
# route a branch of the free tree came out 0.7 ns late at the LO's registers
# while leaves 170 um away stood 0.3 ns early. The leaf with the least sum
# of its offset and its distance, counted at 1 ns a millimetre, is taken.
proc fix_late_port_registers {clock target distance fanout} {
    set block [ord::get_db_block]
    lassign [clock_eco_arrivals $clock] arrivals mean
    set leaves {}
    foreach net [$block getNets] {
        if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> root]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set sinks 0
        set offset {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr sinks
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {$offset eq "" && [dict exists $arrivals $name]} {
                set offset [expr {[dict get $arrivals $name] - $mean}]
            }
        }
        if {$offset eq ""} continue
        lassign [[$driver getInst] getLocation] x y
        dict lappend leaves $root [list $net $sinks $offset $x $y]
    }

    set moved 0
    foreach pin [port_register_clock_pins] {
        if {![dict exists $arrivals $pin]} continue
        set off [expr {[dict get $arrivals $pin] - $mean}]
        if {$off <= $target} continue
        set inst [sta::sta_to_db_inst [$::clock_eco_pins($pin) instance]]
        set iterm [$inst findITerm CLK]
        set net [$iterm getNet]
        if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> root] || ![dict exists $leaves $root]} {
            puts [format "late port register: %s %+.3f ns on %s, no leaf to move to" $pin $off [$net getName]]
            continue
        }
        lassign [$inst getLocation] x y
        set best {}
        foreach leaf [dict get $leaves $root] {
            lassign $leaf candidate sinks offset lx ly
            if {$candidate eq $net || $sinks >= $fanout || abs($offset) > $target} continue
            set span [ord::dbu_to_microns [expr {abs($lx - $x) + abs($ly - $y)}]]
            if {$span > $distance} continue
            set score [expr {abs($offset) + $span / 1000.0}]
            if {![llength $best] || $score < [lindex $best 0]} {
                set best [list $score $candidate $offset $span]
            }
        }
        if {![llength $best]} {
            puts [format "late port register: %s %+.3f ns on %s, no leaf within %.0f um" $pin $off [$net getName] $distance]
            continue
        }
        lassign $best score candidate offset span
        $iterm disconnect
        $iterm connect $candidate
        set updated {}
        foreach leaf [dict get $leaves $root] {
            if {[lindex $leaf 0] eq $candidate} {
                lset leaf 1 [expr {[lindex $leaf 1] + 1}]
            }
            lappend updated $leaf
        }
        dict set leaves $root $updated
        incr moved
        puts [format "late port register: %s %+.3f ns, from %s to %s (%+.3f ns, %.0f um)" \
                  $pin $off [$net getName] [$candidate getName] $offset $span]
    }
    return $moved
}
