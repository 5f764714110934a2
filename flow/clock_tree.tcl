source flow/corners.tcl
set out $::env(BUILD)/cts
read_db $out/1_trunk.odb
read_constraints constraints/lto_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# the trunk and local trees are routed on M5 and above, so their wires are
# estimated with M5 in place of the kit's clock average
set_wire_rc -clock -layer M5

# legalize the moved muxes and gates before the tree
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement

set buffers $::env(CTS_BUFFERS)
clock_tree_synthesis -root_buf [lindex $buffers end] -buf_list $buffers \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
detailed_placement
check_placement -verbose
write_db $out/2_tree.odb
