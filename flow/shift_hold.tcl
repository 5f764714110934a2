source flow/corners.tcl
set out $::env(BUILD)/cts
read_db $out/5_scan_nets.odb

# shift mode times the crossings and the report and ring ports on scan_clk,
# so hold between the three trees is repaired under its own constraints
set ::clock_tree_built 1
read_constraints constraints/lto_shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(PLACE_DONT_USE)
estimate_parasitics -placement

report_worst_slack -min
repair_timing -hold -hold_margin $::env(CTS_SHIFT_HOLD_MARGIN)

set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $out/lto.odb

set summary [open $out/shift_timing.txt w]
foreach corner {SS FF} {
    puts $summary "$corner shift worst setup slack [format %.1f [worst_slack -corner $corner -max]] ps"
    puts $summary "$corner shift worst hold slack [format %.1f [worst_slack -corner $corner -min]] ps"
    puts $summary "$corner shift total negative hold slack [format %.1f [total_negative_slack -corner $corner -min]] ps"
}
close $summary
puts [exec cat $out/shift_timing.txt]
report_checks -path_delay min -corner SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/worst_shift_hold.txt
