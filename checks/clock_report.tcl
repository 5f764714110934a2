source flow/libraries.tcl

set out $::env(CLOCK_OUT)
file mkdir $out
file delete $out/clock.tsv $out/sinks.tsv $out/gates.tsv
read_db $::env(CLOCK_DB)

# the functional constraints propagate every clock once this is set; their
# port budgets follow the clock arrivals, so extracted parasitics come first
set ::clock_tree_built 1
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    read_constraints constraints/lto_func.sdc
    set parasitics "spef $::env(CLOCK_SPEF)"
} else {
    read_constraints constraints/lto_func.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set root [sta::get_port_pin [get_ports core_clk]]

proc ps {value} {
    if {[string is double -strict $value]} {
        return [format %.2f $value]
    }
    return $value
}

# inputs of a cell that carry core_clk
proc clock_inputs {cell} {
    set found {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        foreach clock [get_property $pin clocks] {
            if {[get_name $clock] eq "core_clk"} {
                lappend found $pin
            }
        }
    }
    return $found
}

# region of a clock net, named by the gate above it or ungated at the port
set regions [dict create]
proc net_region {net} {
    global regions
    set name [get_full_name $net]
    if {[dict exists $regions $name]} {
        return [dict get $regions $name]
    }
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
        set ports [get_full_name [get_ports -quiet -of_objects $net]]
        set region [expr {$ports eq "core_clk" ? "ungated" : "undriven:$name"}]
    } elseif {[llength $drivers] > 1} {
        set region "multiple_drivers:$name"
    } else {
        set cell [get_cells -of_objects $drivers]
        set inputs [clock_inputs $cell]
        if {[get_property $cell is_clock_gate]} {
            set region [get_full_name $cell]
        } elseif {[llength $inputs] == 1} {
            set region [net_region [get_nets -of_objects $inputs]]
        } else {
            set region "no_clock_path:[get_full_name $cell]"
        }
    }
    dict set regions $name $region
    return $region
}

# every flip-flop and SRAM clock pin of the domain
set table [open $out/sinks.tsv w]
puts $table "pin\tkind\tregion\tlate_ps\tearly_ps"
foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} {
        continue
    }
    set kind [expr {[get_property $cell is_memory] ? "sram" : "flop"}]
    set region [net_region [get_nets -of_objects $pin]]
    puts $table [join [list [get_full_name $pin] $kind $region \
        [ps [get_property $pin arrival_max_rise]] [ps [get_property $pin arrival_min_rise]]] \t]
}
close $table

# regional gates, with the enable checked at each gate's own clock arrival
set table [open $out/gates.tsv w]
puts $table "gate\tparent\tlate_ps\tearly_ps\tenable_slack_ps"
foreach gate [get_cells -hierarchical -filter "is_clock_gate == 1"] {
    set name [get_full_name $gate]
    set inputs [clock_inputs $gate]
    if {[llength $inputs] != 1} {
        puts $table [join [list $name "no_clock_path:$name" - - -] \t]
        continue
    }
    set clock_pin [lindex $inputs 0]
    set enable [get_pins $name/ENA]
    puts $table [join [list $name [net_region [get_nets -of_objects $clock_pin]] \
        [ps [get_property $clock_pin arrival_max_rise]] [ps [get_property $clock_pin arrival_min_rise]] \
        [ps [get_property $enable slack_max]]] \t]
}
close $table

set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
    }
}

set table [open $out/clock.tsv w]
puts $table "database\t$::env(CLOCK_DB)"
puts $table "parasitics\t$parasitics"
puts $table "port_late_ps\t[ps [get_property $root arrival_max_rise]]"
puts $table "port_early_ps\t[ps [get_property $root arrival_min_rise]]"
puts $table "macros\t$macros"
close $table

puts "core_clk tables written to $out"
