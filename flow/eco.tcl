# ECO on the database of the threshold-voltage stage (flow/eco_vt.tcl), which
# has met func setup by swaps alone: shift-mode hold and the slew and
# capacitance limits, which need new or larger cells, and so routing.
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

# func timing of the database from which the repair starts
if {$step eq "before"} {
    read_db $from
    remove_fillers
    extract_to $out/0_from.spef
    read_parasitics $out/0_from.spef
    check_annotation [ord::get_db_block]
    read_constraints constraints/lto_func.sdc
    write_summary $out/timing_before.txt func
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

# FF hold endpoints under the margin before hold repair, with the net and
# master at each pin of their worst path, on extracted parasitics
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
set weak {}
set unread {}
foreach path [find_timing_paths -path_delay min -corner FF -slack_max $::env(ECO_HOLD_MARGIN) \
                  -group_path_count 100000 -endpoint_path_count 1] {
    # a path whose pins cannot be read is left to repair alone, and counted
    if {[catch {list [get_full_name [get_property $path endpoint]] [get_property $path slack] [path_state $path]} entry]} {
        lappend unread $entry
        continue
    }
    lappend weak $entry
}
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
    set same 1
    foreach point $state {
        lassign $point pin_name net_name master
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $pin_name]
        }
        set net [get_nets -quiet -of_objects $pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$pin eq "" || [expr {$net eq "" ? "" : [get_full_name $net]}] ne $net_name ||
            [expr {$cell eq "" ? "" : [get_property $cell ref_name]}] ne $master} {
            set same 0
            break
        }
    }
    if {!$same || [get_ports -quiet $name] ne ""} {
        continue
    }
    set driver [lindex $state end-1 0]
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $driver]]]
    lassign [$driver_inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    incr patched
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [get_pins $name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_hold_$patched -net_name eco_hold_net_$patched
    puts [format "eco: hold buffer driving %s (net %s), %.1f ps before repair, path untouched by it" \
              $name [get_full_name [get_nets -of_objects [get_pins $name]]] $slack]
}
puts "eco: $patched hold buffers at endpoints whose paths repair left as they were"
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
