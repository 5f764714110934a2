source flow/corners.tcl
read_db $::env(CLASSES_DB)

# port budgets follow the clock arrivals, so extracted parasitics come first
set ::clock_tree_built 1
if {[info exists ::env(CLASSES_SPEF)] && $::env(CLASSES_SPEF) ne ""} {
    read_spef -corner SS $::env(CLASSES_SPEF)
    read_constraints constraints/lto_func.sdc
    set parasitics "spef $::env(CLASSES_SPEF)"
} else {
    read_constraints constraints/lto_func.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    # placement estimate for a database that has no global route yet
    set estimate global_routing
    if {[info exists ::env(CLASSES_ESTIMATE)] && $::env(CLASSES_ESTIMATE) ne ""} {
        set estimate $::env(CLASSES_ESTIMATE)
    }
    estimate_parasitics -$estimate
    set parasitics "$estimate estimate"
}

# unit of a pin: the instance path up to the unit, with columns and lanes kept
proc unit_of {pin} {
    if {[get_property $pin is_port]} {
        return "port"
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    set parts [split $name .]
    if {[llength $parts] == 1} {
        return "(top)"
    }
    set unit [lindex $parts 0]
    if {[string match "column*" [lindex $parts 1]]} {
        append unit ".column"
    }
    return [regsub -all {_[0-9]+$} $unit {_N}]
}

proc kind_of {pin} {
    if {[get_property $pin is_port]} {
        return "port"
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match "fakeram*" $master]} {
        return "sram"
    }
    return "register"
}

set paths [find_timing_paths -path_delay max -corner SS -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
set classes [dict create]
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set key "[unit_of $start] [kind_of $start] -> [unit_of $end] [kind_of $end]"
    set slack [get_property $path slack]
    if {[dict exists $classes $key]} {
        lassign [dict get $classes $key] count worst total
        dict set classes $key [list [expr {$count + 1}] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
    } else {
        dict set classes $key [list 1 $slack $slack]
    }
}

puts "failing setup endpoints at SS by class, $parasitics, [llength $paths] endpoints"
puts [format "%-70s %6s %9s %10s" class endpoints "worst ps" "total ps"]
foreach key [lsort [dict keys $classes]] {
    lassign [dict get $classes $key] count worst total
    puts [format "%-70s %6d %9.1f %10.1f" $key $count $worst $total]
}
