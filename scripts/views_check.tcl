# Readback of the hand-off timing views at one corner
set design kenitra_bpc
set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)
set work [file join $views readback]
file mkdir $work
set figures [file join $work ports_$corner.txt]
set failures 0

proc result {ok item message} {
    global corner failures
    if {$ok} {
        puts [format "PASS  %s %s: %s" $corner $item $message]
    } else {
        puts [format "FAIL  %s %s: %s" $corner $item $message]
        incr failures
    }
}

proc finish {} {
    global corner failures
    puts "views check $corner $::env(VIEW_CHECK): [expr {$failures ? "FAIL" : "PASS"}]"
    exit [expr {$failures ? 1 : 0}]
}

# A command's warnings and errors, as text; empty when it ran cleanly
proc quietly {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        append text "\n$message"
    }
    set complaints {}
    foreach line [split $text "\n"] {
        if {[regexp {(?i)warning|error} $line]} {
            lappend complaints [string trim $line]
        }
    }
    return $complaints
}

# Representative ports, with the clock edge that times them
set probes {
    adc_beam[0]     input  clk      8.333 rise
    adc_right[13]   input  clk      8.333 rise
    dac0_data[0]    output clk      8.333 rise
    dac3_data[13]   output clk      8.333 rise
    link_rx_data[0] input  link_clk 20.0  rise
    link_rx_ready   output link_clk 20.0  rise
    link_tx_data[0] output link_clk 20.0  rise
    tdo             output tck      50.0  fall
}

# Port constraints that a model and a flat netlist read alike: each probe's
# delay is 0 against its clock at the port, with no uncertainty or derate,
# so the slack gives the port's own setup, hold and clock-to-output times.
proc write_port_constraints {file} {
    global probes
    set out [open $file w]
    puts $out "create_clock -name clk -period 8.333 \[get_ports clk\]"
    puts $out "create_clock -name link_clk -period 20.0 \[get_ports link_clk\]"
    puts $out "create_clock -name tck -period 50.0 \[get_ports tck\]"
    puts $out "set_propagated_clock \[all_clocks\]"
    puts $out "set_case_analysis 0 \[get_ports {test_mode scan_en}\]"
    puts $out "set_load 0.05 \[all_outputs\]"
    foreach {port direction clock period edge} $probes {
        set fall [expr {$edge eq "fall" ? "-clock_fall" : ""}]
        puts $out "set_${direction}_delay 0 -clock $clock $fall \[get_ports {$port}\]"
    }
    close $out
}

# Setup and hold time of an input, or latest and earliest clock-to-output
# of an output: {max min} in ns, or an error for a port without a path
proc port_times {port direction period} {
    set times {}
    foreach side {max min} {
        set where [expr {$direction eq "input" ? "-from" : "-to"}]
        set paths [find_timing_paths $where [get_ports $port] -path_delay $side]
        if {![llength $paths]} {
            error "no $side path at $port"
        }
        set slack [get_property [lindex $paths 0] slack]
        if {$direction eq "input"} {
            lappend times [expr {$side eq "max" ? $period - $slack : -$slack}]
        } else {
            lappend times [expr {$side eq "max" ? $period - $slack : $slack}]
        }
    }
    return $times
}

set prefix [string toupper $corner]
set kit_libs [list $::env(${prefix}_LIB) {*}$::env(MACRO_${prefix}_LIBS)]

# Netlist and parasitics for one mode's constraints (VIEW_CHECK=mode), as
# checked in the block run
if {$::env(VIEW_CHECK) eq "mode"} {
    foreach lib $kit_libs {
        read_liberty $lib
    }
    read_verilog [file join $views $design.v]
    link_design $design
    read_spef [file join $views ${design}_$corner.spef]
}

# Netlist and parasitics (VIEW_CHECK=block)
if {$::env(VIEW_CHECK) eq "block"} {
    # Netlist with the kit and SRAM Liberty
    set complaints [quietly {
        foreach lib $kit_libs {
            read_liberty $lib
        }
    }]
    result [expr {![llength $complaints]}] "kit liberty" "[llength $kit_libs] files [join $complaints {; }]"
    set netlist [file join $views $design.v]
    set complaints [quietly {
        read_verilog $netlist
        link_design $design
    }]
    set instances [llength [get_cells *]]
    set unlinked 0
    foreach cell [get_cells *] {
        if {[get_property $cell liberty_cell] eq ""} {
            incr unlinked
        }
    }
    set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
    result [expr {![llength $complaints] && $instances > 0 && !$unlinked && [llength $ports] > 0}] netlist \
        "$instances instances, $unlinked without a Liberty cell, [llength $ports] ports [join $complaints {; }]"
    if {!$instances} {
        finish
    }

    # Parasitics
    # Only drivers with loads count: the clock tree's dummy loads and a few
    # repair buffers drive nets that reach nothing, and those have no wire.
    set spef [file join $views ${design}_$corner.spef]
    set complaints [quietly {read_spef $spef}]
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set unannotated 0
    set loaded_drivers {}
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        incr unannotated
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        if {$driver eq ""} {
            lappend loaded_drivers $name
            continue
        }
        set net [get_nets -quiet -of_objects $driver]
        if {$net in {"" NULL}} continue
        if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend loaded_drivers $name
        }
    }
    set annotated [regexp {Found \d+ unannotated drivers} $annotation]
    result [expr {![llength $complaints] && $annotated && ![llength $loaded_drivers]}] parasitics \
        "[file tail $spef]: $unannotated drivers unannotated, [llength $loaded_drivers] of them with loads [lrange $loaded_drivers 0 4] [join $complaints {; }]"
}

# Mode constraints
# One mode a session: OpenSTA keeps one set of clocks, so a second mode read
# into the same session would redefine the first one's.
if {$::env(VIEW_CHECK) eq "mode"} {
    set mode $::env(VIEW_MODE)
    set periods {func {8.333 20.0 50.0} shift {40.0 40.0 50.0} mbist {8.333 20.0 50.0}}
    set test_mode {func 0 shift 1 mbist 1}
    set sdc [file join $views ${design}_$mode.sdc]
    set complaints [quietly {read_sdc $sdc}]
    if {[llength $complaints]} {
        result 0 "sdc $mode" "[file tail $sdc]: [join [lrange $complaints 0 4] {; }]"
        finish
    }
    set found {}
    foreach clock {clk link_clk tck} {
        set object [get_clocks -quiet $clock]
        if {$object eq ""} {
            lappend found none
        } else {
            lappend found [format %.3f [get_property $object period]]
        }
    }
    set expected [lmap period [dict get $periods $mode] {format %.3f $period}]
    set file [open $sdc]
    set case none
    regexp {set_case_analysis (\d) \[get_ports \{test_mode\}\]} [read $file] -> case
    close $file
    result [expr {$found eq $expected && $case eq [dict get $test_mode $mode]}] "sdc $mode" \
        "clk, link_clk and tck periods $found ns, test_mode $case"

    # Block timing of the probes, as sign-off and a flat chip analysis read it
    set report {}
    foreach {port direction clock period edge} $probes {
        set where [expr {$direction eq "input" ? "-from" : "-to"}]
        # A path end lives only until the next search, so each slack is read at once
        set slacks {}
        foreach side {max min} {
            set paths [find_timing_paths $where [get_ports $port] -path_delay $side]
            if {[llength $paths]} {
                lappend slacks [format %.3f [get_property [lindex $paths 0] slack]]
            }
        }
        if {[llength $slacks] != 2} {
            result 0 "sdc $mode" "$port has no constrained path"
            continue
        }
        lappend report "$port [join $slacks /]"
    }
    puts [format "INFO  %s %s slack at the probes, setup/hold ns: %s; worst setup %.3f ns" \
              $corner $mode [join $report {, }] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    finish
}

# Port times for the model's comparison
if {$::env(VIEW_CHECK) eq "block"} {
    file delete $figures
    set constraints [file join $work ports_$corner.sdc]
    write_port_constraints $constraints
    read_sdc $constraints
    set out [open $figures w]
    puts $out "ports $ports"
    foreach {port direction clock period edge} $probes {
        if {[catch {port_times $port $direction $period} times]} {
            result 0 "port times" $times
            continue
        }
        puts $out "$port $times"
    }
    close $out
    finish
}

# Timing model (VIEW_CHECK=model), against the block run's port times
# An input's setup or hold that differs from the block's by more than this
# fails, and so does an output whose clock-to-output falls short of the
# block's latest. A model output has one clock-to-output per edge, the
# latest path's, so the block's earliest is printed beside it for hold.
set tolerance 0.05
set lib [file join $views ${design}_$corner.lib]
set complaints [quietly {read_liberty $lib}]
set cell [get_lib_cells -quiet ${design}_$corner/$design]
if {[llength $complaints] || $cell eq ""} {
    result 0 model "[file tail $lib] unreadable or without cell $design: [join [lrange $complaints 0 2] {; }]"
    finish
}
set names [lmap pin [get_lib_pins -quiet ${design}_$corner/$design/*] {get_name $pin}]
set pins {}
foreach name $names {
    if {$name ni {VDD VSS} && ([string match {*\[*} $name] || [llength [lsearch -all $names "$name\\\[*"]] == 0)} {
        lappend pins $name
    }
}
set pins [lsort $pins]
if {![file exists $figures]} {
    result 0 model "no block figures to compare with ([file tail $figures])"
    finish
}
set block {}
set file [open $figures]
foreach line [split [read $file] "\n"] {
    if {$line ne ""} {
        dict set block [lindex $line 0] [lrange $line 1 end]
    }
}
close $file
set ports [dict get $block ports]
result [expr {$pins eq $ports}] "model pins" \
    "[llength $pins] pins against [llength $ports] netlist ports"

# Wrapper around the model, so that the same constraints apply
set widths {}
foreach port $ports {
    if {[regexp {^(\w+)\[(\d+)\]$} $port -> base index]} {
        dict set widths $base [expr {max($index + 1, [dict exists $widths $base] ? [dict get $widths $base] : 0)}]
    } else {
        dict set widths $port 0
    }
}
set wrapper [file join $work wrapper_$corner.v]
set out [open $wrapper w]
puts $out "module ${design}_chip ([join [dict keys $widths] {, }]);"
dict for {base width} $widths {
    set direction [get_property [get_lib_pins ${design}_$corner/$design/[expr {$width ? "$base\[0\]" : $base}]] direction]
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $out "  $direction $range$base;"
}
puts $out "  $design block ([join [lmap base [dict keys $widths] {format ".%s(%s)" $base $base}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design ${design}_chip
set constraints [file join $work ports_${corner}.sdc]
write_port_constraints $constraints
read_sdc $constraints

foreach {port direction clock period edge} $probes {
    if {![dict exists $block $port]} {
        result 0 "model $port" "no block figure"
        continue
    }
    if {[catch {port_times $port $direction $period} times]} {
        result 0 "model $port" $times
        continue
    }
    lassign $times model_max model_min
    lassign [dict get $block $port] block_max block_min
    if {$direction eq "input"} {
        set ok [expr {abs($model_max - $block_max) <= $tolerance && abs($model_min - $block_min) <= $tolerance}]
        result $ok "model $port" [format "setup %.3f ns (block %.3f), hold %.3f ns (block %.3f)" \
                                      $model_max $block_max $model_min $block_min]
    } else {
        set ok [expr {$model_max >= $block_max - $tolerance}]
        result $ok "model $port" [format "clock-to-output latest %.3f ns (block %.3f), earliest %.3f ns (block %.3f)" \
                                      $model_max $block_max $model_min $block_min]
    }
}
finish
