# Power grid of kenitra_bpc
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/2_floorplan.odb

# Supply nets
# The macros' array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TOP1_WIDTH) -pitch $::env(TOP1_PITCH) \
    -offset [expr {$::env(TOP1_PITCH) / 4}] -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(TOP2_WIDTH) -pitch $::env(TOP2_PITCH) \
    -offset [expr {$::env(TOP2_PITCH) / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $::env(TOP1_STACK_COLUMNS)
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Upright macros
# Their supply pins run upright on Metal4, so Metal5 straps cross them and
# reach up to the TopMetal1 straps of the core grid.
define_pdn_grid -name macros -macro -cells $::env(MACROS) -orient {R0 R180 MX MY} -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) -pitch $::env(MACRO_STRAP_PITCH) \
    -offset [expr {$::env(MACRO_STRAP_PITCH) / 4}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

# Rotated macros
# Turned by a quarter, their Metal4 supply pins run across like Metal5, so
# the TopMetal1 straps above meet them with stacked vias instead.
define_pdn_grid -name rotated_macros -macro -cells $::env(MACROS) -orient {R90 R270 MXR90 MYR90} \
    -grid_over_boundary
add_pdn_connect -grid rotated_macros -layers {Metal4 TopMetal1}

# Supply pins stand only at the pad taps, which are added next.
pdngen -dont_add_pins

write_db $::env(RESULTS)/3_pdn_grid.odb
