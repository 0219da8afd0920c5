# Net names of kenitra_bpc apart from its cell names, before the release is
# written: the ECO stages insert buffers after the routed database's names
# were set apart.
source $::env(FLOW_DIR)/net_names.tcl
read_db $::env(STAGE_IN)
puts "names: [part_net_names [ord::get_db_block]] nets renamed"
write_db $::env(STAGE_OUT)
