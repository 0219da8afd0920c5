# Port register skew ECO of kenitra_bpc on the second timing round's routed database
# The clock ECO delays a driver whose own net clocks an early port register,
# and so every branch below it. In the build of cce06be a buffer of 0.12 ns
# in front of clkbuf_5_0_0_clk_root_free_regs, for a register 0.026 ns short
# of the target, put u_detector.u_lo.turn[2] 0.515 ns after the mean at
# sign-off (limit 0.5), and scan_in[0] missed hold into it by 12 ps. Each
# port-skew buffer on the clock path of a port register later than
# PORT_SKEW_LATE is taken out again, and hold is repaired for the earlier
# clock.
source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/clock_eco.tcl
source $::env(FLOW_DIR)/eco_common.tcl
set stage $::env(ECO_STAGE)
set before [eco_load $stage]

proc clock_path_cells {inst} {
    set cells {}
    while {1} {
        set input [expr {[$inst findITerm GCLK] ne "NULL" ? "CLK" : [$inst findITerm A] ne "NULL" ? "A" : "CLK"}]
        set iterm [$inst findITerm $input]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} break
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend cells $inst
    }
    return $cells
}

# Late port registers
lassign [clock_eco_arrivals clk] arrivals mean
set removed {}
foreach pin [port_register_clock_pins] {
    if {![dict exists $arrivals $pin]} continue
    set off [expr {[dict get $arrivals $pin] - $mean}]
    if {$off <= $::env(PORT_SKEW_LATE)} continue
    set register [sta::sta_to_db_inst [$::clock_eco_pins($pin) instance]]
    foreach cell [clock_path_cells $register] {
        if {[string match port_skew_buffer* [$cell getName]]} {
            dict set removed [$cell getName] $pin
        }
    }
    puts [format "late port register: %s %+.3f ns" $pin $off]
}
dict for {name pin} $removed {
    remove_buffers $name
    puts "port skew: $name taken out, on the clock path of $pin"
}
lassign [clock_eco_arrivals clk] arrivals mean
set worst 0.0
foreach pin [port_register_clock_pins] {
    if {[dict exists $arrivals $pin]} {
        set worst [expr {max($worst, abs([dict get $arrivals $pin] - $mean))}]
    }
}
puts [format "port skew: clk after %d buffers taken out, mean %.3f ns, worst port register %.3f ns from it" \
          [dict size $removed] $mean $worst]

# Hold for the earlier clock
if {[dict size $removed]} {
    set_mode func
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    set_mode shift
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    set_mode func
}
report_slack ${stage}_repaired
eco_finish $before $stage

# Timing of the routed result on its own extraction, for the log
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
report_tree ${stage}_routed
