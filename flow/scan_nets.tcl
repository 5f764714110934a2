source flow/corners.tcl
read_db $::env(SCAN_NETS_IN)

proc behind_port_buffer {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 50 "no port $port"
    }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        utl::error FLW 51 "$port meets no port buffer, so the net behind it is not found"
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 52 "the port buffer of $port drives no net"
    }
    return $net
}

# nets behind the port buffers
set mode_net [behind_port_buffer scan_mode]
set clock_net [behind_port_buffer scan_clk]

# the sign-off SDC helper takes the delays of a port once a session, so
# shift mode is read by this script again in sessions of its own
set mode func
if {[info exists ::env(SCAN_NETS_MODE)]} {
    set mode $::env(SCAN_NETS_MODE)
}
set ::clock_tree_built 1
read_constraints constraints/lto_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(PLACE_DONT_USE)
estimate_parasitics -placement

# nets of a buffer tree
proc tree_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend found {*}[tree_nets [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# slew is the worst over the corners, which is SS's
proc report_tree {name net} {
    set nets [tree_nets $net]
    set slew 0
    set slew_pin none
    set capacitance 0
    set capacitance_pin none
    set fanout 0
    foreach tree_net $nets {
        set loads 0
        foreach iterm [$tree_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [sta_pin $iterm]
            } elseif {[$iterm isInputSignal]} {
                incr loads
                set pin [sta_pin $iterm]
                set value [get_property $pin slew_max]
                if {![string is double -strict $value]} {
                    utl::error FLW 54 "no slew at [get_full_name $pin]"
                }
                if {$value > $slew} {
                    set slew $value
                    set slew_pin [get_full_name $pin]
                }
            }
        }
        set fanout [expr {max($fanout, $loads)}]
        set load [expr {[[get_nets [$tree_net getName]] capacitance [sta::find_scene SS] max] * 1e15}]
        if {$load > $capacitance} {
            set capacitance $load
            set capacitance_pin [get_full_name $driver]
        }
    }
    puts [format "%s %s: %d buffers, fanout at most %d, worst SS slew %.1f ps at %s, worst SS load %.1f fF on %s" \
        $::mode $name [expr {[llength $nets] - 1}] $fanout $slew $slew_pin $capacitance $capacitance_pin]
    return $slew
}

proc report_nets {stage} {
    puts "$::mode mode, $stage"
    set slew [expr {max([report_tree scan_mode $::mode_net], [report_tree scan_clk $::clock_net])}]
    puts [format "%s worst SS setup slack %.1f ps, worst FF hold slack %.1f ps" \
        $::mode [worst_slack -corner SS -max] [worst_slack -corner FF -min]]
    return $slew
}

# shift mode, figures only
if {$mode eq "shift"} {
    report_nets $::env(SCAN_NETS_IN)

    # arrivals at the clock muxes
    set arrivals {}
    foreach tree_net [tree_nets $clock_net] {
        foreach iterm [$tree_net getITerms] {
            if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set pin [sta_pin $iterm]
                lappend arrivals [get_property $pin arrival_max_rise]
                puts [format "shift scan_clk SS arrival at %s %.1f ps" [get_full_name $pin] [lindex $arrivals end]]
            }
        }
    }
    set arrivals [lsort -real $arrivals]
    puts [format "shift scan_clk SS arrival spread %.1f ps" [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    exit
}

# func figures before
set setup_before [worst_slack -corner SS -max]
set hold_before [worst_slack -corner FF -min]
report_nets before

proc point {iterm} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    return [list $iterm [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}

proc load_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [point $iterm]
        }
    }
    return $points
}

# median splits until each group fits
proc clusters {points size span} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $size && $width + $height <= $span} {
        return [list $points]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clusters [lrange $sorted 0 $half-1] $size $span] [clusters [lrange $sorted $half end] $size $span]]
}

proc centre {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 1]}]
        set y [expr {$y + [lindex $point 2]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc buffer {cell net points location name} {
    set pins [lmap point $points {sta_pin [lindex $point 0]}]
    if {[llength $pins] > 1} {
        insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins -location $location -buffer_name $name
    } else {
        insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $name
    }
}

# placed cells before
set block [ord::get_db_block]
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] [$inst getLocation]
}

# repeaters every 100 um from the port buffer to the net's far end
proc repeat_from_port {net far prefix} {
    lassign $far far_x far_y
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [lrange [point $iterm] 1 2] port_x port_y
        }
    }
    set repeater_distance 100
    set repeaters [expr {int(ceil((abs($far_x - $port_x) + abs($far_y - $port_y)) / $repeater_distance)) - 1}]
    for {set step $repeaters} {$step > 0} {incr step -1} {
        set fraction [expr {double($step) / ($repeaters + 1)}]
        set location [list [expr {$port_x + ($far_x - $port_x) * $fraction}] [expr {$port_y + ($far_y - $port_y) * $fraction}]]
        buffer [lindex $::buffers end] $net [load_points $net] $location $prefix
    }
    return $repeaters
}

# scan_mode tree, each level over clusters twice as wide
set buffers $::env(CTS_BUFFERS)
set cluster_size 16
set cluster_span 80
set level 0
set points [load_points $mode_net]
while {[llength $points] > 1} {
    incr level
    set cell [lindex $buffers [expr {min($level, [llength $buffers]) - 1}]]
    set count 0
    foreach group [clusters $points $cluster_size $cluster_span] {
        # a lone point above the first level goes up unbuffered
        if {[llength $group] > 1 || $level == 1} {
            buffer $cell $mode_net $group [centre $group] scan_mode_tree_${level}_
            incr count
        }
    }
    puts "scan_mode level $level: $count $cell over clusters up to $cluster_span um"
    set points [load_points $mode_net]
    set cluster_span [expr {2 * $cluster_span}]
}
# The root stands at the centre of the loads, and with the SRAM wrappers'
# chip enables among them it is far enough from the pin to need repeaters.
set repeaters [repeat_from_port $mode_net [centre $points] scan_mode_repeater_]
puts "scan_mode: $repeaters repeaters from the port buffer to the root"

# scan_clk tree, one stage count to every mux
foreach point [load_points $clock_net] {
    buffer [lindex $buffers 0] $clock_net [list $point] [lrange $point 1 2] scan_clk_leaf_
}
set points [load_points $clock_net]
lassign [centre $points] hub_x hub_y
buffer [lindex $buffers end] $clock_net $points [list $hub_x $hub_y] scan_clk_hub_

set repeaters [repeat_from_port $clock_net [list $hub_x $hub_y] scan_clk_repeater_]
puts "scan_clk: [llength $points] leaves, a hub and $repeaters repeaters"

# marked as clock nets, these go to the router's clock layers like the trees
# below the muxes
foreach tree_net [tree_nets $clock_net] {
    $tree_net setSigType CLOCK
}

# the placed cells are held (FIRM) while the new buffers are legalized, so
# that no clock tree cell or timed path moves
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
estimate_parasitics -placement

# checks after the build
set slew [report_nets after]
set setup_change [expr {[worst_slack -corner SS -max] - $setup_before}]
set hold_change [expr {[worst_slack -corner FF -min] - $hold_before}]
puts [format "func worst SS setup slack changed by %.1f ps, worst FF hold slack by %.1f ps" $setup_change $hold_change]

# half the 320 ps limit at SS, as margin for the routed wires
set slew_target 160
set misses {}
if {$slew > $slew_target} {
    lappend misses [format "worst slew %.1f ps is over %d ps" $slew $slew_target]
}
# legalizing the new buffers moves the estimate by a tenth of a picosecond
if {$setup_change < -1 || $hold_change < -1} {
    lappend misses "func slack is worse"
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $existing $name] && [dict get $existing $name] ne [$inst getLocation]} {
        incr moved
    }
}
if {$moved} {
    lappend misses "$moved placed cells moved"
}
if {[llength $misses]} {
    utl::error FLW 53 "scan nets: [join $misses {, }]"
}

write_db $::env(SCAN_NETS_OUT)

# shift mode before and after
foreach db [list $::env(SCAN_NETS_IN) $::env(SCAN_NETS_OUT)] {
    exec env SCAN_NETS_MODE=shift SCAN_NETS_IN=$db openroad -no_splash -exit -threads [sta::thread_count] \
        [info script] >@ stdout 2>@ stderr
}
