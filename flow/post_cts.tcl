source flow/corners.tcl
set out $::env(BUILD)/cts
read_db $out/2_tree.odb

# the port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints constraints/lto_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(PLACE_DONT_USE)
estimate_parasitics -placement

report_clock_skew -digits 1
report_worst_slack -max
report_worst_slack -min

unset_dont_use $::env(PLACE_SETUP_ONLY)
repair_timing -setup -setup_margin 0 -sequence "unbuffer,vt_swap,sizeup,swap,buffer,clone"
set_dont_use $::env(PLACE_SETUP_ONLY)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)

set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
check_constraints

write_db $out/4_repaired.odb

set summary [open $out/timing.txt w]
foreach corner {SS FF} {
    puts $summary "$corner worst setup slack [format %.1f [worst_slack -corner $corner -max]] ps"
    puts $summary "$corner total negative slack [format %.1f [total_negative_slack -corner $corner -max]] ps"
    puts $summary "$corner worst hold slack [format %.1f [worst_slack -corner $corner -min]] ps"
    puts $summary "$corner total negative hold slack [format %.1f [total_negative_slack -corner $corner -min]] ps"
}
close $summary
puts [exec cat $out/timing.txt]
report_checks -path_delay max -corner SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/worst_setup.txt
report_checks -path_delay min -corner FF -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/worst_hold.txt
