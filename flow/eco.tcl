# ECO on the database of the threshold-voltage stage (flow/eco_vt.tcl), which
# has met func setup by swaps alone: shift-mode hold, func hold where shift
# mode has no path, and the slew and capacitance limits, which need new or
# larger cells, and so routing.
# Steps, each a session of its own (ECO_STEP): before (extract and report),
# repair, route (one attempt a session), check (one mode a session).
set out $::env(BUILD)/eco
set from $::env(BUILD)/$::env(ECO_FROM)/lto.odb
set step $::env(ECO_STEP)
if {$step eq "check"} {
    set mode $::env(ECO_MODE)
} else {
    set mode [dict get {before func repair shift route func} $step]
}
source flow/corners.tcl
set ::clock_tree_built 1

# the port budgets follow the clock arrivals when the constraints are read,
# so every step reads the parasitics first. Read the other way round, shift
# mode took a late register as reference and missed output hold by 53 ps
# where signoff finds 33 ps to spare.
proc read_parasitics {spef} {
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
}

# read_spef takes a file that ends between two nets without complaint, and
# the nets left out are then timed without wires. Every driver that has a
# load must be annotated.
proc check_annotation {block} {
    with_output_to_variable text {
        report_parasitic_annotation -report_unannotated
    }
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $text -> count list partial]} {
        utl::error FLW 16 "parasitic annotation report not understood"
    }
    set names [regexp -all -inline {\S+} $list]
    if {[llength $names] != $count} {
        utl::error FLW 17 "parasitic annotation report lists [llength $names] of $count drivers"
    }
    set missing {}
    foreach name $names {
        set split [string last / $name]
        if {$split < 0} {
            set term [$block findBTerm $name]
        } else {
            set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
            set term NULL
            if {$inst ne "NULL"} {
                set term [$inst findITerm [string range $name [expr {$split + 1}] end]]
            }
        }
        if {$term eq "NULL"} {
            utl::error FLW 18 "unannotated driver $name not found in the database"
        }
        set net [$term getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend missing $name
        }
    }
    if {[llength $missing] || $partial} {
        utl::error FLW 19 "[llength $missing] drivers with loads and $partial partly annotated drivers lack parasitics, first [lindex $missing 0]"
    }
}

proc write_summary {file mode} {
    set summary [open $file a]
    foreach corner {SS FF} {
        puts $summary "$mode $corner worst setup slack [format %.1f [worst_slack -corner $corner -max]] ps"
        puts $summary "$mode $corner total negative slack [format %.1f [total_negative_slack -corner $corner -max]] ps"
        puts $summary "$mode $corner worst hold slack [format %.1f [worst_slack -corner $corner -min]] ps"
        puts $summary "$mode $corner total negative hold slack [format %.1f [total_negative_slack -corner $corner -min]] ps"
    }
    close $summary
}

# extraction drops the router's patches from the wires, so a step extracts
# only after it has written its database
proc extract_to {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
}

# master, place and signal nets of every instance, to find what repair changed
proc instance_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets [$net getName]
            }
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}

# the net and master at each pin of a path
proc path_state {path} {
    set state {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set net [get_nets -quiet -of_objects $pin]
        set cell [get_cells -quiet -of_objects $pin]
        lappend state [list [get_full_name $pin] [expr {$net eq "" ? "" : [get_full_name $net]}] \
            [expr {$cell eq "" ? "" : [get_property $cell ref_name]}]]
    }
    return $state
}

# whether every pin of a path state still has its net and master
proc path_unchanged {state} {
    foreach point $state {
        lassign $point pin_name net_name master
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $pin_name]
        }
        if {$pin eq ""} {
            return 0
        }
        set net [get_nets -quiet -of_objects $pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {[expr {$net eq "" ? "" : [get_full_name $net]}] ne $net_name ||
            [expr {$cell eq "" ? "" : [get_property $cell ref_name]}] ne $master} {
            return 0
        }
    }
    return 1
}

# FF hold endpoints under the margin in the mode read, each with its slack
# and the state of its worst path, and the paths whose pins could not be read
# (left to repair alone, and counted)
proc weak_hold_endpoints {} {
    set weak {}
    set unread {}
    foreach path [find_timing_paths -path_delay min -corner FF -slack_max $::env(ECO_HOLD_MARGIN) \
                      -group_path_count 100000 -endpoint_path_count 1] {
        if {[catch {list [get_full_name [get_property $path endpoint]] [get_property $path slack] [path_state $path]} entry]} {
            lappend unread $entry
            continue
        }
        lappend weak $entry
    }
    return [list $weak $unread]
}

# a hold buffer driving one endpoint pin, placed at the driver of its net
proc hold_buffer {name driver index} {
    set block [ord::get_db_block]
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $driver]]]
    lassign [$driver_inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [get_pins $name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index
}

# func timing of the database from which the repair starts
if {$step eq "before"} {
    read_db $from
    remove_fillers
    extract_to $out/0_from.spef
    read_parasitics $out/0_from.spef
    check_annotation [ord::get_db_block]
    read_constraints constraints/lto_func.sdc
    write_summary $out/timing_before.txt func
    # the repair step times shift mode only, and some func paths have no
    # shift-mode counterpart: scan_mode holds the SRAM chip enables, so the
    # chip enable path of histogram lane 5 kept +4.2 ps of func FF hold on
    # run 18. Its func endpoints under the margin, with their SS setup slack,
    # go to the repair step.
    lassign [weak_hold_endpoints] weak unread
    if {[llength $unread]} {
        utl::error FLW 26 "[llength $unread] func FF hold paths under $::env(ECO_HOLD_MARGIN) ps could not be read, first: [lindex $unread 0]"
    }
    set file [open $out/func_hold.tcl w]
    foreach entry $weak {
        set setup [lindex [find_timing_paths -path_delay max -corner SS -to [get_pins -quiet [lindex $entry 0]]] 0]
        puts $file [list {*}$entry [expr {$setup eq "" ? "none" : [get_property $setup slack]}]]
    }
    close $file
    puts "eco: [llength $weak] func FF hold endpoints under $::env(ECO_HOLD_MARGIN) ps"
    exit
}

# one mode a session on the final database
if {$step eq "check"} {
    read_db $out/lto.odb
    read_parasitics $out/lto.spef
    check_annotation [ord::get_db_block]
    read_constraints constraints/lto_$mode.sdc
    write_summary $out/timing_after.txt $mode
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/${mode}_worst_setup.txt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/${mode}_worst_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${mode}_electrical.txt
    exit
}

# route the changed nets, one attempt a session. The router
# takes 33 to 37 GB on this block however small the change, and it can stop
# with DRT-1231 on the pin of a net that repair never touched. That net's
# wires are then removed, and a pin that fails twice takes its neighbours'
# wires with it, before the next attempt.
if {$step eq "route"} {
    set attempt $::env(ECO_ATTEMPT)
    if {$attempt == 1} {
        read_db $out/1_repaired.odb
    } else {
        read_db $out/3_route_[expr {$attempt - 1}].odb
    }
    set block [ord::get_db_block]
    set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
        -clock $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)

    file delete $out/drc.rpt
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $out/drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]

    if {$failed} {
        set pins {}
        foreach {match pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log] {
            lappend pins $pin
        }
        set pins [lsort -unique $pins]
        if {$message ne "DRT-1231" || ![llength $pins]} {
            utl::error FLW 12 "detailed routing stopped: $message"
        }
        if {$attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
            utl::error FLW 13 "pins without access point after $attempt attempts: [join $pins]"
        }

        set seen {}
        if {[file exists $out/access_pins.txt]} {
            set file [open $out/access_pins.txt]
            set seen [split [string trim [read $file]] \n]
            close $file
        }
        set nets {}
        foreach pin $pins {
            set split [string last / $pin]
            set name [string range $pin 0 [expr {$split - 1}]]
            set term [string range $pin [expr {$split + 1}] end]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $name]]
            }
            if {$split < 0 || $inst eq "NULL" || [$inst findITerm $term] eq "NULL" || [[$inst findITerm $term] getNet] eq "NULL"} {
                utl::error FLW 14 "no net found on pin $pin"
            }
            lappend nets [[$inst findITerm $term] getNet]
            if {$pin ni $seen} {
                continue
            }
            set box [$inst getBBox]
            set bloat 1000
            foreach other [$block getInsts] {
                set area [$other getBBox]
                if {[$area xMax] < [$box xMin] - $bloat || [$area xMin] > [$box xMax] + $bloat ||
                    [$area yMax] < [$box yMin] - $bloat || [$area yMin] > [$box yMax] + $bloat} {
                    continue
                }
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial]} {
                        lappend nets $net
                    }
                }
            }
        }
        set unrouted 0
        foreach net [lsort -unique $nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr unrouted
            }
        }
        if {!$unrouted} {
            utl::error FLW 15 "no wires left to remove at [join $pins]"
        }
        set file [open $out/access_pins.txt a]
        puts $file [join $pins \n]
        close $file
        puts "eco: attempt $attempt stopped at [join $pins], wires of $unrouted nets removed"
        write_db $out/3_route_$attempt.odb
        exit 2
    }

    if {![file exists $out/drc.rpt]} {
        utl::error FLW 10 "detailed routing wrote no marker report"
    }
    set report [open $out/drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    if {$markers} {
        utl::error FLW 11 "detailed routing left $markers markers, see $out/drc.rpt"
    }

    filler_placement $::env(ROUTE_FILL_CELLS)
    global_connect
    check_placement -verbose
    write_db $out/lto.odb
    extract_to $out/lto.spef
    exit
}

# the slew and capacitance limits, then shift hold, on extracted parasitics
read_db $from
set block [ord::get_db_block]
remove_fillers
read_parasitics $out/0_from.spef
check_annotation $block
read_constraints constraints/lto_shift.sdc
write_summary $out/timing_before.txt shift

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(PLACE_DONT_USE)

set before [instance_states $block]
# keep the extracted parasitics of untouched nets; repair estimates the nets
# it changes from their placement
est::set_parasitics_src placement
report_worst_slack -max
report_worst_slack -min

# the limits are the libraries' and the same in both modes; the margins are
# for the nets that repair changes, which are estimated until the check step
# extracts them. With the global router started, repair_design asks it for
# the routes of the nets it buffers, which the detailed-routed nets lack
# (RSZ-0074 on run 13), so it runs first.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

# repair_design judges a load pin's slew by its own wire estimate, which on
# run 18 gave 152 and 148 ps at two register-file pins where the extraction
# gives 327 and 322 ps against the 320 ps limit (nets of 42 fF running about
# 120 um), so it left their nets as they were. On a net that repair_design
# left alone, any pin over the limit less ECO_SLEW_MARGIN on the extracted
# parasitics gets a buffer halfway from the driver to the farthest such
# load (the farthest load, if only the driver is over), which drives every
# load beyond that point: the driver's own cell if that is a buffer, since
# the loads it takes over were that buffer's, and ECO_SLEW_CELL otherwise.
proc pin_point {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc slew_report {} {
    with_output_to_variable text {
        report_check_types -max_slew -violators
    }
    set pins {}
    set lines 0
    foreach line [split $text \n] {
        if {![string match "*(VIOLATED)*" $line]} {
            continue
        }
        incr lines
        if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} [string trim $line] -> pin limit slew slack]} {
            utl::error FLW 29 "slew report line not understood: $line"
        }
        lappend pins $pin
    }
    if {$lines != [llength $pins]} {
        utl::error FLW 30 "slew report: [llength $pins] of $lines violations read"
    }
    return $pins
}
set limit_before [slew_report]
# the library's limit, read from the worst pin of the full report
with_output_to_variable text {
    report_check_types -max_slew
}
if {![regexp -line {^\s*\S+\s+([0-9.]+)\s+-?[0-9.]+\s+-?[0-9.]+( \(VIOLATED\)|\s*\(MET\))?\s*$} $text -> limit]} {
    utl::error FLW 31 "slew limit not found in the report:\n$text"
}
set_max_transition [expr {$limit * (100 - $::env(ECO_SLEW_MARGIN)) / 100.0}] [current_design]
set over [slew_report]
set_max_transition $limit [current_design]
set designed [instance_states $block]
set touched {}
dict for {name state} $designed {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
        foreach net [lindex $state 3] {
            dict set touched $net 1
        }
        if {[dict exists $before $name]} {
            foreach net [lindex [dict get $before $name] 3] {
                dict set touched $net 1
            }
        }
    }
}
set by_net {}
foreach name $over {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts "eco: slew at port $name over [format %.1f [expr {$limit * (100 - $::env(ECO_SLEW_MARGIN)) / 100.0}]], left"
        continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[dict exists $touched $net]} {
        continue
    }
    dict lappend by_net $net $pin
}
set split 0
dict for {net pins} $by_net {
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"]
    set loads [get_pins -quiet -of_objects [get_nets $net] -filter "direction==input"]
    if {[llength $driver] != 1 || [get_ports -quiet -of_objects [get_nets $net]] ne "" ||
        [[sta::sta_to_db_net [get_nets $net]] getSigType] eq "CLOCK"} {
        utl::error FLW 32 "net $net over the slew limit less the margin has no single cell driver or is a clock net"
    }
    set origin [pin_point $driver]
    set far {}
    set far_distance -1
    set candidates {}
    foreach pin $pins {
        if {[get_property $pin direction] eq "input"} {
            lappend candidates $pin
        }
    }
    if {![llength $candidates]} {
        set candidates $loads
    }
    foreach pin $candidates {
        set d [distance $origin [pin_point $pin]]
        if {$d > $far_distance} {
            set far $pin
            set far_distance $d
        }
    }
    set target [pin_point $far]
    set location [list [expr {([lindex $origin 0] + [lindex $target 0]) / 2}] [expr {([lindex $origin 1] + [lindex $target 1]) / 2}]]
    set beyond {}
    foreach pin $loads {
        if {[distance $origin [pin_point $pin]] > $far_distance / 2} {
            lappend beyond $pin
        }
    }
    # a buffer driving a net keeps its size for the loads it hands on
    set driver_master [get_property [get_cells -of_objects $driver] ref_name]
    set cell $::env(ECO_SLEW_CELL)
    if {[string match BUF* $driver_master]} {
        set cell $driver_master
    }
    incr split
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $cell -load_pins $beyond \
        -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
        -buffer_name eco_slew_$split -net_name eco_slew_net_$split
    puts [format "eco: slew buffer %s on %s, driven by %s, driving %d of %d loads from %.1f um on (%s over the limit less the margin)" \
              $cell $net $driver_master [llength $beyond] [llength $loads] \
              [expr {$far_distance / 2.0 / $dbu}] [join [lmap pin $pins {get_full_name $pin}]]]
}
puts "eco: [llength $limit_before] pins over the slew limit after repair_design, [llength $over] over it less\
    $::env(ECO_SLEW_MARGIN)%, $split nets left alone by it split"
# the new buffers' nets are estimated, like those repair_design made, and it
# looks at them again with its margin
if {$split} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
}

# the first threshold-voltage stage's swaps by repair_timing, in a session
# that had set the router's layers without starting it, ended in a
# segmentation fault (GRouteDbCbk::instItermsDirty); repair_design's resize
# on run 13, in a session that had not set them, did not. Hold repair runs
# with the router started, as in run 13's first ECO, where it worked.
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
    -clock $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# shift-mode FF hold endpoints under the margin before hold repair
lassign [weak_hold_endpoints] weak unread
puts "eco: [llength $weak] FF hold endpoints under $::env(ECO_HOLD_MARGIN) ps before hold repair,\
    [llength $unread] more whose paths could not be read[expr {[llength $unread] ? " (first: [lindex $unread 0])" : ""}]"

# the margin also covers TT, which signoff times and the flow does not
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# repair times the nets that it changes from their placement, and nets next
# to its edits can lose their extracted parasitics to placement estimates too,
# which make some paths that it never touched look repaired: on run 15 the
# two SRAM data pins at the ends of scan chains 3 and 12 read +21.9 and
# +20.8 ps of FF hold after repair, and +4.4 and +5.9 ps once routed and
# extracted, with the same cells and nets as before it. An endpoint under the
# margin before repair whose worst path keeps every net and master gets a hold
# buffer at its pin, placed at the driver of its net.
set patched 0
foreach endpoint $weak {
    lassign $endpoint name slack state
    if {![path_unchanged $state] || [get_ports -quiet $name] ne ""} {
        continue
    }
    incr patched
    hold_buffer $name [lindex $state end-1 0] $patched
    puts [format "eco: hold buffer driving %s (net %s), %.1f ps before repair, path untouched by it" \
              $name [get_full_name [get_nets -of_objects [get_pins $name]]] $slack]
}
puts "eco: $patched hold buffers at endpoints whose paths repair left as they were"

# the func FF hold endpoints under the margin that the before step found get
# the same buffer where shift repair left their paths as they were; a
# buffer adds about 20 ps at SS, so an endpoint needs ECO_HOLD_SETUP ps of
# func setup slack for it, and one without is an error
set file [open $out/func_hold.tcl]
set func_weak [split [string trim [read $file]] \n]
close $file
set func_patched 0
foreach endpoint $func_weak {
    lassign $endpoint name slack state setup
    if {![path_unchanged $state]} {
        puts [format "eco: func hold endpoint %s, %.1f ps, path changed by shift repair" $name $slack]
        continue
    }
    if {[get_ports -quiet $name] ne ""} {
        utl::error FLW 27 "func hold endpoint $name is a port, which takes no hold buffer"
    }
    if {$setup ne "none" && $setup < $::env(ECO_HOLD_SETUP)} {
        utl::error FLW 28 [format "func hold endpoint %s keeps %.1f ps of SS setup, under the %s ps a hold buffer needs" \
                               $name $setup $::env(ECO_HOLD_SETUP)]
    }
    incr patched
    incr func_patched
    hold_buffer $name [lindex $state end-1 0] $patched
    puts [format "eco: hold buffer driving %s (net %s), %.1f ps of func FF hold before repair, SS setup %s ps" \
              $name [get_full_name [get_nets -of_objects [get_pins $name]]] $slack \
              [expr {$setup eq "none" ? "unconstrained" : [format %.1f $setup]}]]
}
puts "eco: $func_patched hold buffers at func endpoints of [llength $func_weak] under the margin"
write_summary $out/timing_repaired.txt shift
# legalize only new and changed cells
set changed {}
set after [instance_states $block]
dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
        dict set changed $name 1
    }
}
puts "eco: [dict size $changed] cells new or changed"
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
# the router's wires count in full on the global grid, so the incremental
# route reports overflow around resized cells; the detailed route and its
# marker count judge the result
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $out/repair_congestion.rpt

# wires of every net on a cell that repair made, resized or that legalizing
# moved, before and after, are routed again; a cell that only changed nets
# (a load of a new buffer, an SRAM among them) gives only those nets, since
# its other wires still reach it as they were
set placed [instance_states $block]
set nets {}
foreach name [dict keys $changed] {
    set old_nets {}
    if {[dict exists $before $name]} {
        set old_nets [lindex [dict get $before $name] 3]
    }
    set new_nets {}
    if {[dict exists $placed $name]} {
        set new_nets [lindex [dict get $placed $name] 3]
    }
    if {[dict exists $before $name] && [dict exists $placed $name] &&
        [lrange [dict get $before $name] 0 2] eq [lrange [dict get $placed $name] 0 2]} {
        foreach net [concat $old_nets $new_nets] {
            if {$net ni $old_nets || $net ni $new_nets} {
                lappend nets $net
            }
        }
    } else {
        lappend nets {*}$old_nets {*}$new_nets
    }
}
set unrouted 0
foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
# the incremental global route has already removed the wires of the nets it
# routed again, so most of these have none left
puts "eco: [llength [lsort -unique $nets]] nets to route again, wires of $unrouted of them removed here"

write_db $out/1_repaired.odb
