# Threshold-voltage ECO on the routed database. The L, R and SL variants of a
# cell share its outline and pin shapes and differ only in their implant
# layers, so a swap leaves every wire in place and needs no routing.
# Setup at SS is repaired by swaps alone, on extracted parasitics.
#
# Three steps, each a session of its own (ECO_VT_STEP):
#   plan   extracts the routed database, lets repair_timing choose the swaps
#          and writes them to swaps.txt; it writes no database.
#   apply  reads the routed database again, makes the listed swaps by odb
#          alone and writes the database and its DEF.
#   check  extracts the new database and reports its timing.
# flow/compare_def.py then compares the two DEFs: only the listed masters may
# differ.
#
# Why the steps are apart (run 13): the first version repaired and wrote the
# database in the session that had extracted it. Extraction reorders every
# net's wires and drops the router's patches, and the database so written had
# 22 open nets and 2,668 M2/M3 spacing markers at sign-off. A swap made by
# repair_timing in a session without the global router started ended in a
# segmentation fault (GRouteDbCbk::instItermsDirty); odb's swapMaster alone
# needs no router and changed no wire.
source flow/corners.tcl
set out $::env(BUILD)/eco_vt
set step $::env(ECO_VT_STEP)
set ::clock_tree_built 1

proc summary {file} {
    set handle [open $file a]
    foreach corner {SS FF} {
        puts $handle "func $corner worst setup slack [format %.1f [worst_slack -corner $corner -max]] ps"
        puts $handle "func $corner total negative slack [format %.1f [total_negative_slack -corner $corner -max]] ps"
        puts $handle "func $corner worst hold slack [format %.1f [worst_slack -corner $corner -min]] ps"
        puts $handle "func $corner total negative hold slack [format %.1f [total_negative_slack -corner $corner -min]] ps"
    }
    close $handle
}

# the port budgets follow the clock arrivals, so the constraints come after
# the parasitics
proc extract_and_time {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
    read_constraints constraints/lto_func.sdc
}

if {$step eq "plan"} {
    read_db $::env(BUILD)/route/lto.odb
    set block [ord::get_db_block]
    write_def $out/route.def
    extract_and_time $out/0_route.spef
    file delete $out/timing_before.txt $out/timing_planned.txt $out/swaps.txt
    summary $out/timing_before.txt

    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    # nets on a swapped cell are estimated from placement during repair; the
    # check step extracts them again
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    est::set_parasitics_src placement
    # repair_timing's swaps call the global router back, which needs its grid
    set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
        -clock $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
    foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    set_dont_use $::env(PLACE_DONT_USE)
    unset_dont_use $::env(PLACE_SETUP_ONLY)
    repair_timing -setup -setup_margin $::env(ECO_VT_SETUP_MARGIN) -sequence "vt_swap"
    # repair_timing's last phase also resizes (run 18: NOR2x1 to NOR2x2 and
    # three more in the register file), which a swap without routing cannot
    # carry. Each resized cell keeps its size and takes only the new
    # threshold voltage; a second repair, without that phase, then uses what
    # swaps can still give. The apply step still rejects any size change.
    for {set round 1} {$round <= 3} {incr round} {
        set reverted 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            set old [dict get $before $name]
            set new [[$inst getMaster] getName]
            set old_base [regsub {_ASAP7_75t_(L|R|SL)$} $old {}]
            if {$old_base eq [regsub {_ASAP7_75t_(L|R|SL)$} $new {}]} {
                continue
            }
            regexp {_ASAP7_75t_(L|R|SL)$} $new -> flavor
            set keep ${old_base}_ASAP7_75t_$flavor
            if {[[ord::get_db] findMaster $keep] eq "NULL"} {
                set keep $old
            }
            replace_cell [get_cells $name] $keep
            puts "eco_vt: round $round: $name resized to $new, kept at $keep"
            incr reverted
        }
        if {$reverted == 0} {
            break
        }
        if {$round == 3} {
            utl::error FLW 25 "repair_timing still resizes cells after $round rounds"
        }
        repair_timing -setup -setup_margin $::env(ECO_VT_SETUP_MARGIN) -sequence "vt_swap" -skip_last_gasp
    }
    summary $out/timing_planned.txt

    set handle [open $out/swaps.txt w]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            utl::error FLW 20 "repair added $name; only swaps are allowed here"
        }
        set master [[$inst getMaster] getName]
        if {[dict get $before $name] ne $master} {
            puts $handle "$name [dict get $before $name] $master"
            incr swapped
        }
    }
    close $handle
    if {[llength [$block getInsts]] != [dict size $before]} {
        utl::error FLW 20 "repair changed the instance count: [dict size $before] to [llength [$block getInsts]]"
    }
    puts "eco_vt: $swapped swaps planned"
    puts [exec cat $out/timing_before.txt $out/timing_planned.txt]
    # this session extracted, so its wires are no longer the router's: it
    # writes no database
    exit
}

if {$step eq "apply"} {
    read_db $::env(BUILD)/route/lto.odb
    set block [ord::get_db_block]
    set db [ord::get_db]
    set count [llength [$block getInsts]]
    set handle [open $out/swaps.txt]
    set swapped 0
    foreach line [split [string trim [read $handle]] \n] {
        if {$line eq ""} {
            continue
        }
        # names keep their escaped brackets, so the line is not read as a list
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] != 3} {
            utl::error FLW 22 "swap list line not understood: $line"
        }
        lassign $fields name old new
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 22 "swap list names $name, which the routed database lacks"
        }
        if {[[$inst getMaster] getName] ne $old} {
            utl::error FLW 22 "$name is [[$inst getMaster] getName], the swap list says $old"
        }
        if {[regsub {_ASAP7_75t_(L|R|SL)$} $old {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $new {}]} {
            utl::error FLW 21 "$name: $new is not a threshold-voltage variant of $old"
        }
        set master [$db findMaster $new]
        if {$master eq "NULL"} {
            utl::error FLW 22 "no master $new"
        }
        if {![$inst swapMaster $master]} {
            utl::error FLW 22 "swapMaster refused $name to $new"
        }
        incr swapped
    }
    close $handle
    if {[llength [$block getInsts]] != $count} {
        utl::error FLW 20 "the swaps changed the instance count: $count to [llength [$block getInsts]]"
    }
    puts "eco_vt: $swapped cells swapped"
    write_db $out/lto.odb
    write_def $out/lto.def
    exit
}

if {$step eq "check"} {
    read_db $out/lto.odb
    extract_and_time $out/lto.spef
    file delete $out/timing_after.txt
    summary $out/timing_after.txt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/worst_setup.txt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/worst_hold.txt
    puts [exec cat $out/timing_before.txt $out/timing_planned.txt $out/timing_after.txt]
    # a faster variant shortens hold paths too: the swaps must not make a
    # hold miss at either corner
    set handle [open $out/timing_before.txt]
    set text [read $handle]
    close $handle
    foreach corner {SS FF} {
        if {![regexp "func $corner worst hold slack (\\S+) ps" $text -> before]} {
            utl::error FLW 24 "no $corner hold slack in timing_before.txt"
        }
        # timing_before.txt holds the slack to 0.1 ps, so the slack after is
        # rounded alike: unrounded, an unchanged -4.72 ps read as worse than
        # the -4.7 ps before it on run 15, and stopped the stage
        set after [format %.1f [worst_slack -corner $corner -min]]
        if {$after < 0 && $after < $before} {
            utl::error FLW 24 "the swaps took $corner hold from $before to $after ps"
        }
    }
    exit
}

utl::error FLW 23 "unknown ECO_VT_STEP $step"
