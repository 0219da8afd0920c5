# Hand-off views of kenitra_bpc, one view a session
set_thread_count $::env(THREADS)
read_db $::env(STAGE_IN)

# Abstract
# Signals route on Metal1 to Metal5 over the whole block, so those layers are
# obstructed whole. On TopMetal1 and TopMetal2 only the grid's straps are, which
# leaves the chip the space between them.
if {[info exists ::env(LEF_OUT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)

    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set straps {TopMetal1 {} TopMetal2 {}}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {![dict exists $straps $layer]} continue
                set coordinates {}
                foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    lappend coordinates [format %.3f [expr {double($value) / $units}]]
                }
                dict lappend straps $layer "     RECT  [join $coordinates { }] ;"
            }
        }
    }

    set file [open $::env(LEF_OUT)]
    set lines [split [read $file] "\n"]
    close $file
    set patched {}
    set obstructions 0
    set layer ""
    foreach line $lines {
        if {[regexp {^\s+(OBS|END)$} $line -> keyword]} {
            set obstructions [expr {$keyword eq "OBS"}]
        }
        if {$obstructions && [regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
            lappend patched $line
            continue
        }
        if {[dict exists $straps $layer] && [regexp {^\s+RECT } $line]} {
            if {![llength [dict get $straps $layer]]} {
                error "no grid straps on $layer"
            }
            lappend patched {*}[dict get $straps $layer]
            set layer ""
            continue
        }
        lappend patched $line
    }
    set file [open $::env(LEF_OUT) w]
    puts -nonewline $file [join $patched "\n"]
    close $file
    exit
}

# Cell and macro Liberty of one corner
# A session reads its own corner alone: with several corners loaded, the fast
# model takes the slow corner's clock-to-output and hides hold misses.
set corner $::env(VIEW_CORNER)
set prefix [string toupper $corner]
foreach lib [list $::env(${prefix}_LIB) {*}$::env(MACRO_${prefix}_LIBS)] {
    read_liberty $lib
}
read_spef $::env(SPEF_IN)

# Mode constraints
# Read on the built tree at slow, so that each port budget's reference
# register is resolved to a pin and the chip needs no script to read them.
if {[info exists ::env(VIEW_MODE)]} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    write_sdc -no_timestamp $::env(SDC_OUT)
    exit
}

# Timing model
# The model would count the SDC's port driver into every arc, so the
# functional constraints are read with their driving cells left out.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $::env(LIB_OUT)
