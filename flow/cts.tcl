# Clock trees of kenitra_bpc below the trunks and root gates
source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/clock_eco.tcl

# The tree builder is given the slow corner alone: with two loaded it takes a
# dummy load from the second library, which has no master (CTS-0118).
load_stage $::env(STAGE_IN) slow
read_sdc $::env(SDC)
set block [ord::get_db_block]

# Trees
# The cells' fanout limit of 8 holds on clock nets too, so leaf clusters stay
# at 8 sinks. Only the nets below the hand-built structure are listed, or the
# builder would buffer the trunks again. The builder's dummy loads, cells
# that only add load to a tree net, are left out: on the tree database of
# f23ff56 those on the free trees took 0.21 mW of the idle power on
# placement parasitics, and the balance below evens out the trees' latencies.
set channel [open $::env(CLOCK_NETS)]
set nets [split [string trim [read $channel]]]
close $channel
clock_tree_synthesis -clk_nets [join $nets] \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_TREE_BUFFERS) \
    -sink_clustering_buffer $::env(CTS_LEAF_BUFFER) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
    -repair_clock_nets \
    -apply_ndr none \
    -dont_use_dummy_load

# Long tree wires
# The builder left tree nets up to 1,400 um long on one buf_8, where the
# engines' free tree spans both ramp rows. Routed, such a wire was far slower
# than its estimate: a port register of engine 5 came out 1.17 ns after the
# mean register arrival, where the tree stage had it within 0.2 ns. Loads
# of a tree buffer farther than CLOCK_WIRE_LIMIT from it are grouped by
# place, and each group is reached through buffers at most that far apart.
# The hand-built trunks and root branches are left as they are.
proc shorten_clock_wires {limit} {
    set reach [ord::microns_to_dbu $limit]
    set added 0
    set nets 0
    foreach net [clock_network_nets {clk link_clk tck}] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
        set box [$driver getBBox]
        set from_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set from_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {abs($x - $from_x) + abs($y - $from_y) > $reach} {
                lappend far [list $iterm $x $y 0.0]
            }
        }
        if {![llength $far]} continue
        incr nets
        foreach group [clock_eco_groups $far $reach] {
            lassign [clock_eco_centre $group] to_x to_y
            set to_x [ord::microns_to_dbu $to_x]
            set to_y [ord::microns_to_dbu $to_y]
            set count [expr {int(ceil(double(abs($to_x - $from_x) + abs($to_y - $from_y)) / $reach))}]
            set pins [lmap sink $group {clock_eco_pin [lindex $sink 0]}]
            for {set step $count} {$step >= 1} {incr step -1} {
                set x [expr {$from_x + ($to_x - $from_x) * $step / $count}]
                set y [expr {$from_y + ($to_y - $from_y) * $step / $count}]
                set first [lindex $group 0 0]
                insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name clock_repeater_buffer -net_name clock_repeater
                set repeater [[[$first getNet] getFirstOutput] getInst]
                if {$step > 1} {
                    set input [$repeater findITerm A]
                    set first $input
                    set group [list [list $input]]
                    set pins [list [clock_eco_pin $input]]
                }
                incr added
            }
        }
    }
    puts [format "clock wires: %d buffers on %d nets with loads over %.0f um from their driver" $added $nets $limit]
}

# Leaf gates
# A gate inside a unit drives its tree through the kit's one gate size, and
# the builder puts the tree's first buffer at the centre of the sinks. In the
# build of 619ea55 the packet decoder's sequence gate stood 250 um from that
# buffer and took 1.53 ns into 0.33 pF of global-routed wire (slew 2.06 ns),
# so its registers launched 1.9 ns after the mean. A buffer beside every gate
# with a load farther than CLOCK_GATE_REACH drives that wire instead. A root
# gate is treated so when the builder made its whole branch: with the
# clusters of f23ff56 up to 80 um across, the radial gate's tree began 251 um
# from the gate, which took 1.49 ns into 0.31 pF on the global route. Root
# gates that drive a branch built by hand are left as they are.
set reach [ord::microns_to_dbu $::env(CLOCK_GATE_REACH)]
set added 0
foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    lassign [$inst getLocation] from_x from_y
    set far 0
    set built 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $from_x) + abs($y - $from_y) > $reach} {
            set far 1
        }
        if {![string match clkbuf_* [[$iterm getInst] getName]]} {
            set built 0
        }
    }
    if {!$far || ([string match u_gate_* [$inst getName]] && !$built)} continue
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
        -location [list [ord::dbu_to_microns $from_x] [ord::dbu_to_microns $from_y]] \
        -buffer_name clkbuf_gate -net_name clock_gate
    incr added
}
puts "leaf gates: $added buffers beside gates with loads over $::env(CLOCK_GATE_REACH) um away"

shorten_clock_wires $::env(CLOCK_WIRE_LIMIT)

# Balance of the free and gated trees
# The builder times each listed net on its own, so a gated tree and the free
# tree beside it come out with different depths. Buffers at the root go in
# front of the early trees, one per round to every tree that lags the latest
# tree's first reading by more than most of a buffer's delay, since that
# delay depends on the wire from the root to each tree. The target stays at
# that first reading: taken afresh each round, it crept up by 0.8 ns in 24
# rounds as trees overshot it in turn. Counts taken from one buffer's delay had let
# the filter's trees overshoot each other (spread of tree means 0.34, then
# 0.64 and 1.19 ns), and every other tree was then padded to meet them.
# A tree's first buffer drives the wire from the root to the tree. Later
# rounds put one buffer in front of the first buffers and chains that only
# lagging trees are below, so the lagging trees share one chain of delay at
# the root rather than each having its own: every buffer above a root gate runs while
# the core idles, and eight chains of 2 to 12 buffers of their own took
# 0.47 mW of the idle standard-cell power in the build of f23ff56. The chain
# drives only first buffers beside it, so it takes the smaller buffer.
# Register clock pins below an instance of the structure, by their timing names
proc registers_below {inst} {
    set found {}
    set todo [list $inst]
    while {[llength $todo]} {
        set todo [lassign $todo inst]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set next [$load getInst]
                set master [[$next getMaster] getName]
                if {[$next findITerm GCLK] ne "NULL" || [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                    lappend todo $next
                } elseif {[[$load getMTerm] getName] eq "CLK"} {
                    lappend found [string map {\\ {}} "[$next getName]/CLK"]
                }
            }
        }
    }
    return $found
}

proc tree_means {tops} {
    set latency {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            dict set latency [sta::get_full_name $pin] [dict get $corners slow]
        }
    }
    set means {}
    foreach top $tops {
        set times {}
        foreach pin [registers_below $top] {
            if {[dict exists $latency $pin]} {
                lappend times [dict get $latency $pin]
            }
        }
        if {[llength $times]} {
            dict set means [$top getName] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        }
    }
    return $means
}

proc delay_tree {top location} {
    set input [expr {[$top findITerm GCLK] ne "NULL" ? "CLK" : "A"}]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$top getName]/$input] \
        -location $location -buffer_name clock_balance_buffer -net_name clock_balance
    return [[[[$top findITerm $input] getNet] getFirstOutput] getInst]
}

proc delay_chain {pins location} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins \
        -location $location -buffer_name clock_balance_chain -net_name clock_balance_chain
}

# The balance cells below a net whose trees all lag, highest first: each
# list holds the input pins of such cells on one net. Returns the trees
# below the net and those lists.
proc lagging_cells {net lagging} {
    set trees {}
    set found {}
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match clock_balance_* [$inst getName]]} {
            lappend trees [$inst getName]
            continue
        }
        lassign [lagging_cells [[$inst findITerm X] getNet] $lagging] below lists
        lappend trees {*}$below
        if {[llength [lmap tree $below {if {$tree in $lagging} continue; set tree}]]} {
            lappend found {*}$lists
        } else {
            lappend cells "[$inst getName]/A"
        }
    }
    if {[llength $cells]} {
        lappend found $cells
    }
    return [list $trees $found]
}

# One round of delay for the lagging trees: a shared buffer in front of the
# highest balance cells that only lagging trees are below, one for each net
# of such cells, and a first buffer for a lagging tree that has none
proc delay_lagging {root lagging firsts location} {
    set block [ord::get_db_block]
    lassign [lagging_cells $root $lagging] trees lists
    foreach pins $lists {
        delay_chain [get_pins $pins] $location
    }
    set count [llength $lists]
    foreach top $lagging {
        if {![dict exists $firsts $top]} {
            dict set firsts $top [[delay_tree [$block findInst $top] $location] getName]
            incr count
        }
    }
    return [list $firsts $count]
}

# Deepest roots first, so that a parent's trees are compared once their own
# gated trees are level
set channel [open $::env(CLOCK_ROOTS)]
set roots [split [string trim [read $channel]]]
close $channel
foreach name $roots {
    set root [$block findNet $name]
    set tops {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal] && ![string match *_macro_buffer [[$iterm getInst] getName]]} {
            lappend tops [$iterm getInst]
        }
    }
    set means [tree_means $tops]
    if {[dict size $means] < 2} continue
    set location [[[$root getFirstOutput] getInst] getLocation]
    set location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]

    set step 0.1e-9
    set added 0
    set firsts {}
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    for {set round 1} {$round <= 24} {incr round} {
        set lagging [dict filter $means script {top mean} {expr {$latest - $mean > 0.6 * $step}}]
        if {![dict size $lagging]} break
        lassign [delay_lagging $root [dict keys $lagging] $firsts $location] firsts count
        incr added $count
        estimate_parasitics -placement
        set after [tree_means $tops]
        set steps [lsort -real [lmap top [dict keys $lagging] {expr {[dict get $after $top] - [dict get $means $top]}}]]
        set step [tcl::mathfunc::max 0.02e-9 [lindex $steps [expr {[llength $steps] / 2}]]]
        set means $after
    }
    set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
    puts [format "clock balance: %s, %d buffers in %d rounds, spread of tree means %.3f ns" \
              $name $added [expr {$round - 1}] [expr {$spread * 1e9}]]
}

proc microns_of {point} {
    return [list [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]]
}

# Common delay below a root gate
# A root gate's enable comes from registers on its own gated tree, so it
# has the period less that tree's latency behind the gate. The balance put
# the same delay in front of every tree below the filter's gate, and in the
# build of 30e3fd2 its enable check missed by 0.377 ns at sign-off with
# seven such buffers between the gate and its registers. The balance chain
# that every tree below a root gate shares is moved in front of the gate;
# the trees' first buffers stay, and drive the wires to the trees in place
# of the gate's weak cell.
proc shared_chain {net} {
    set chain {}
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match clock_balance_chain* [$inst getName]]} break
        lappend chain [$inst getName]
        set net [[$inst findITerm X] getNet]
    }
    return $chain
}

foreach name $roots {
    set root [$block findNet $name]
    set gate [[$root getFirstOutput] getInst]
    if {[$gate findITerm GCLK] eq "NULL"} continue
    set chain [shared_chain $root]
    if {![llength $chain]} continue
    foreach buffer $chain { remove_buffers $buffer }
    set location [microns_of [$gate getLocation]]
    foreach buffer $chain {
        delay_chain [get_pins [$gate getName]/CLK] $location
    }
    puts "clock balance: [llength $chain] buffers below [$gate getName] moved in front of it"
}

# Fanout limit on every clock net
split_clock_fanout $::env(CTS_CLUSTER_SIZE) {clk link_clk tck}

# Early leaves of the core clock
# Small gated trees, such as the register bus's own registers and the
# phase-gain banks behind leaf gates, come out up to 0.9 ns ahead of the
# rest, since the builder times each gated tree alone. A leaf whose
# registers' mean arrival lies more than CLOCK_LEAF_WINDOW ahead of the
# 90th percentile of the clock's registers gets buffers ahead of its
# driver, as many as bring it to the window's edge.
proc leaf_means {} {
    set latency {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        dict set latency [sta::get_full_name $pin] [dict get $corners slow]
    }
    set means {}
    foreach net [clock_network_nets clk] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        set times {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[[$iterm getMTerm] getName] ne "CLK" || ![dict exists $latency $name]} {
                set times {}
                break
            }
            lappend times [dict get $latency $name]
        }
        if {[llength $times]} {
            dict set means [$driver getInst] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        }
    }
    return [list $means [lsort -real [dict values $latency]]]
}

proc delay_leaf {driver count} {
    set location [microns_of [$driver getLocation]]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins "[$driver getName]/A"] \
            -location $location -buffer_name clock_leaf_delay_buffer -net_name clock_leaf_delay
    }
}

estimate_parasitics -placement
lassign [leaf_means] means sorted
set edge [expr {[lindex $sorted [expr {int(0.9 * [llength $sorted])}]] - $::env(CLOCK_LEAF_WINDOW) * 1e-9}]
set early [lindex [lsort -real -stride 2 -index 1 $means] 0]
if {[dict get $means $early] < $edge} {
    delay_leaf $early 1
    estimate_parasitics -placement
    lassign [leaf_means] after
    set step [expr {[dict get $after $early] - [dict get $means $early]}]
    set added 1
    dict for {driver mean} $means {
        if {$driver eq $early || $mean >= $edge} continue
        set count [expr {int(ceil(($edge - $mean) / $step - 0.5))}]
        if {$count > 0} {
            delay_leaf $driver $count
            incr added $count
        }
    }
    estimate_parasitics -placement
    lassign [leaf_means] means sorted
    puts [format "clock leaves: %d buffers of %.3f ns, registers from %.3f to %.3f ns, window edge %.3f ns" \
              $added [expr {$step * 1e9}] [expr {[lindex $sorted 0] * 1e9}] [expr {[lindex $sorted end] * 1e9}] \
              [expr {$edge * 1e9}]]
}

# Useful skew at the macros
# The macro branch clocks every macro about 1.1 ns before the registers, which
# suits their read paths. A port whose inputs still miss setup after the
# tree gets delay buffers at its clock pin until its inputs meet, or until
# its inputs and outputs miss by the same amount with MACRO_SKEW_RESERVE
# more kept on the outputs, which lose about that much more than the inputs
# on the way to the global route. The history's port A took 14 and 15
# buffers while its address and enables came through the slot arbitration in
# the macro's own cycle, and its read data then missed by the same amount.
proc port_slack {inst port direction} {
    set worst 1e9
    foreach pin [get_pins "[$inst getName]/${port}_*"] {
        set name [get_full_name $pin]
        if {[string match *CLK $name] || [string match *BIST* $name]
            || [get_property $pin direction] ne $direction} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc delay_macro_clock {inst port count} {
    set clock_pin [$inst findITerm ${port}_CLK]
    set box [$clock_pin getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins "[$inst getName]/${port}_CLK"] \
            -location $location -buffer_name macro_clock_delay_buffer -net_name macro_clock_delay
    }
}

set reserve $::env(MACRO_SKEW_RESERVE)
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach port {A B} {
        if {[$inst findITerm ${port}_CLK] eq "NULL"} continue
        set inputs [port_slack $inst $port input]
        set outputs [port_slack $inst $port output]
        if {$inputs >= 0 || $outputs - $reserve <= $inputs} continue
        delay_macro_clock $inst $port 1
        estimate_parasitics -placement
        set step [expr {[port_slack $inst $port input] - $inputs}]
        if {$step <= 0.001} continue
        set count [expr {int(min(-$inputs, ($outputs - $reserve - $inputs) / 2) / $step + 0.5) - 1}]
        delay_macro_clock $inst $port $count
        estimate_parasitics -placement
        puts [format "macro skew: %s %s, %d buffers of %.3f ns, inputs %.3f -> %.3f ns, outputs %.3f -> %.3f ns" \
                  [$inst getName] $port [expr {$count + 1}] $step $inputs \
                  [port_slack $inst $port input] $outputs [port_slack $inst $port output]]
    }
}

detailed_placement -max_displacement $::env(PLACE_DISPLACEMENT)
check_placement
estimate_parasitics -placement
report_tree 5_1_cts
report_cts -out_file $::env(REPORTS)/5_1_cts.cts.txt
write_db $::env(STAGE_OUT)
