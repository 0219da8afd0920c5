# Net names of kenitra_bpc apart from its cell names
# Verilog keeps cells and nets in one namespace, but insert_buffer numbers the
# macro clock delay buffers and their nets from one count, so that
# macro_clock_delay42626 named both a cell and a net and the netlist readers
# stopped. Such a net takes a suffix before the release is written.
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    if {[$block findNet "${name}_net"] ne "NULL" || ![$net rename "${name}_net"]} {
        error "names: net $name cannot take the suffix"
    }
    incr renamed
}
puts "names: $renamed nets renamed"

write_db $::env(STAGE_OUT)
