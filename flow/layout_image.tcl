# Picture of the released kenitra_bpc layout
read_db $::env(ODB_IN)

# Cells and macros only
# With wires and fill shown, the rows and the supply grid cover the macros.
set hidden {}
foreach nets {Signal Power Ground Clock Reset {Tie off} Scan Analog} {
    lappend hidden -display_option [list Nets/$nets false]
}
save_image -resolution 3.0 {*}$hidden \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(IMAGE_OUT)
