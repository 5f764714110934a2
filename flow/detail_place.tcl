source flow/libraries.tcl
set out $::env(BUILD)/place
read_db $out/2_stitched.odb
read_constraints constraints/lto_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PLACE_DONT_USE)

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer,clone"
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
global_connect

set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $out/lto.odb

# placed timing at the slow corner
set summary [open $out/timing.txt w]
puts $summary "worst setup slack [format %.1f [worst_slack -max]] ps"
puts $summary "total negative slack [format %.1f [total_negative_slack -max]] ps"
puts $summary "failing endpoints [sta::endpoint_violation_count max]"
puts $summary "worst hold slack [format %.1f [worst_slack -min]] ps"
puts $summary ""

proc report_class {summary title args} {
    set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        puts $summary [format "%-28s no path" $title]
        return
    }
    set path [lindex $paths 0]
    puts $summary [format "%-28s %9.1f ps  %s -> %s" $title [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay max -sort_by_slack -fields {slew cap fanout} -digits 1 {*}$args >> $::env(BUILD)/place/worst_paths.txt
}

file delete $out/worst_paths.txt
set array [get_cells u_convolution_array.*]
set sram_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"] -filter "direction == output"]
report_class $summary "array register to register" -from $array -to $array
report_class $summary "tap loop, array to update" -from $array -to [get_cells u_tap_update.*]
report_class $summary "tap loop, update" -from [get_cells u_tap_update.*] -to [get_cells u_tap_update.*]
report_class $summary "tap loop, update to bank" -from [get_cells u_tap_update.*] -to [get_cells u_tap_bank_*]
report_class $summary "SRAM read" -through $sram_outputs
report_class $summary "inputs" -from [all_inputs]
report_class $summary "outputs" -to [all_outputs]
foreach clock {core_clk rpt_clk ring_clk} {
    report_class $summary "$clock paths" -from [get_clocks $clock] -to [get_clocks $clock]
}
puts $summary ""

# utilization: standard cells with taps, without fill and decap, over the core less the macros
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0.0
set macros 0.0
set count 0
set fast 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {![string match {FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]]} {
        set cells [expr {$cells + $area}]
        incr count
        if {[string match *_SL [$master getName]]} {
            incr fast
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $summary [format "standard cells %d, %.1f um2; macros %.1f um2; core %.1f um2" $count $cells $macros $core_area]
puts $summary [format "utilization %.1f%%" [expr {100 * $cells / ($core_area - $macros)}]]
puts $summary [format "SLVT share %.1f%% (%d cells)" [expr {100.0 * $fast / $count}] $fast]
close $summary
puts [exec cat $out/timing.txt]

# outlines by unit for the layout picture
set outlines [open $out/outlines.tsv w]
set die [$block getDieArea]
puts $outlines "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set unit macro
    } elseif {[string match TAPCELL* $master]} {
        set unit tap
    } else {
        set unit [regsub {_[0-9]+$} [lindex [split [$inst getName] .] 0] {}]
    }
    puts $outlines "$unit\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
close $outlines
