# Buffers at the SRAM pins of kenitra_bpc, after global placement
#
# The macros' input pins allow a slew of 0.595 ns at the slow corner and
# their outputs drive at most 64 fF. Routed around the macros, the nets to
# the ramp tables' data pins came out several times longer than placement
# estimated (A_DIN up to 4.5 ns, A_DOUT 318 fF). Each driven input pin here
# gets a buffer of its own beside the macro edge that holds the pin, and each
# output pin a buffer that drives the rest of its net, so that the pin side
# of every such net stays a few microns long whatever the route does.
# Clock pins stay with the clock tree, and pins tied to a constant stay tied.
# Once legalized the buffers are made FIRM, which keeps repair from removing
# them. dont_touch would do that too, but the resizer then stops with
# RSZ-3006 when it buffers a net ahead of them.

proc macro_buffers {input_cell output_cell clearance_um report} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set masters [dict create input [$db findMaster $input_cell] output [$db findMaster $output_cell]]
    dict for {kind master} $masters {
        if {$master eq "NULL"} {
            error "macro buffers: no cell for the $kind buffers"
        }
    }
    set clearance [expr {round($clearance_um * $dbu)}]
    set count 0
    set lines {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set added [dict create input 0 output 0]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set pin_name [[$iterm getMTerm] getName]
            if {[string match *CLK $pin_name]} continue
            if {[$iterm isInputSignal]} {
                set kind input
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    if {[llength [$net getBTerms]] == 0} continue
                } elseif {[string match *tie* [[[$driver getInst] getMaster] getName]]} {
                    continue
                }
            } elseif {[$iterm isOutputSignal]} {
                set kind output
            } else {
                continue
            }

            # Beside the nearest edge of the macro, outside its halo
            set pin_box [$iterm getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set master [dict get $masters $kind]
            set edges [list \
                [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $clearance - [$master getWidth]}] $y] \
                [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $clearance}] $y] \
                [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $clearance - [$master getHeight]}]] \
                [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $clearance}]]]
            lassign [lindex [lsort -integer -index 0 $edges] 0] distance bx by

            set name "macro_buffer_$count"
            set buffer [odb::dbInst_create $block $master $name]
            set pin_net [odb::dbNet_create $block "${name}_net"]
            $iterm disconnect
            $iterm connect $pin_net
            if {$kind eq "input"} {
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $pin_net
            } else {
                [$buffer findITerm A] connect $pin_net
                [$buffer findITerm X] connect $net
            }
            $buffer setLocation $bx $by
            $buffer setPlacementStatus PLACED
            dict incr added $kind
            incr count
        }
        lappend lines [format "%-50s %-36s %4d inputs %4d outputs" [$inst getName] [[$inst getMaster] getName] \
            [dict get $added input] [dict get $added output]]
    }
    set channel [open $report w]
    puts $channel [join $lines "\n"]
    puts $channel "$count buffers"
    close $channel
    puts "macro buffers: $count buffers at the SRAM pins"
    return $count
}

proc fix_macro_buffers {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match macro_buffer_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
}
