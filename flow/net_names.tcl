# Net names of kenitra_bpc apart from its cell names
# Verilog keeps cells and nets in one namespace, but insert_buffer numbers
# buffers and their nets from one count, so that macro_clock_delay42626 and
# clock_balance_chain35263 each named both a cell and a net: the netlist
# readers stopped, and the parasitics file would read such a net as the
# cell's pins. Such a net takes a suffix.
proc part_net_names {block} {
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} continue
        if {[$block findNet "${name}_net"] ne "NULL" || ![$net rename "${name}_net"]} {
            error "net names: net $name cannot take the suffix"
        }
        incr renamed
    }
    return $renamed
}
