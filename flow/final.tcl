# Final files of kenitra_bpc
source $::env(FLOW_DIR)/backend.tcl
load_stage $::env(STAGE_IN) slow
set stem $::env(FINAL_STEM)

# Supplies of every added cell
global_connect

# Net names apart from cell names before the first extraction
source $::env(FLOW_DIR)/net_names.tcl
puts "final: [part_net_names [ord::get_db_block]] nets renamed"
write_db $stem.odb
write_def $stem.def

# Netlist without the filler cells, which have no signal pins
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $stem.v

# Functional constraints as read on the built tree, with the reference
# registers of the port budgets resolved
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $stem.sdc
