source flow/corners.tcl
set out $::env(BUILD)/final
read_db $::env(BUILD)/$::env(FINAL_FROM)/lto.odb

# hand-off views before extraction, which drops the router's patches
write_db $out/lto.odb
write_def $out/lto.def
write_verilog -remove_cells $::env(FINAL_PHYSICAL_CELLS) $out/lto.v
write_abstract_lef -bloat_occupied_layers $out/lto.lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/lto.spef
read_spef -corner SS $out/lto.spef
read_spef -corner FF $out/lto.spef

# the port budgets follow the mean clock arrivals, so the constraints are read
# once the extracted parasitics are in
set ::clock_tree_built 1
read_constraints constraints/lto_func.sdc
write_sdc -no_timestamp $out/lto.sdc

set summary [open $out/timing.txt w]
foreach corner {SS FF} {
    puts $summary "$corner worst setup slack [format %.1f [worst_slack -corner $corner -max]] ps"
    puts $summary "$corner total negative slack [format %.1f [total_negative_slack -corner $corner -max]] ps"
    puts $summary "$corner worst hold slack [format %.1f [worst_slack -corner $corner -min]] ps"
    puts $summary "$corner total negative hold slack [format %.1f [total_negative_slack -corner $corner -min]] ps"
}
close $summary
puts [exec cat $out/timing.txt]
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/worst_setup.txt
report_checks -path_delay min -corner FF -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/worst_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
