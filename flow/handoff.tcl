source flow/libraries.tcl
set final $::env(BUILD)/final
set out $::env(HANDOFF_OUT)
file mkdir $out/constraints $out/work $out/check
read_db $final/lto.odb

# the port budgets follow the mean clock arrivals, so the parasitics come first
read_spef $final/lto.spef
set ::clock_tree_built 1
read_constraints constraints/lto_func.sdc
set block [ord::get_db_block]
set built [open $out/check/built.tsv w]
puts $built "view\tcommand"

# netlists
write_verilog -remove_cells $::env(FINAL_PHYSICAL_CELLS) $out/lto.v
puts $built "lto.v\tflow/handoff.tcl: write_verilog -remove_cells \$FINAL_PHYSICAL_CELLS"
write_verilog -include_pwr_gnd $out/lto_lvs.v
puts $built "lto_lvs.v\tflow/handoff.tcl: write_verilog -include_pwr_gnd"

# constraints
write_sdc -no_timestamp $out/lto_func.sdc
puts $built "lto_func.sdc\tflow/handoff.tcl: write_sdc after constraints/lto_func.sdc"
set source [open $out/lto_func.sdc]
set view [open $out/work/lto_func_view.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $view $line
    }
}
close $view
close $source
foreach mode {func shift} {
    file copy -force constraints/lto_$mode.sdc $out/constraints/lto_$mode.sdc
    puts $built "constraints/lto_$mode.sdc\tcopy of constraints/lto_$mode.sdc"
}

# layout and parasitics of the final stage
file copy -force $final/lto.gds $out/lto.gds
puts $built "lto.gds\tcopy of final/lto.gds, streamed from final/lto.def by def2stream.py in make final"
file copy -force $final/lto.spef $out/lto.spef
puts $built "lto.spef\tcopy of final/lto.spef, extract_parasitics with the kit's one rule set (rcx_patterns.rules) in flow/final.tcl, for SS, FF and TT"

# abstract
write_abstract_lef -bloat_occupied_layers $out/work/abstract.lef

# write_abstract_lef blocks every occupied layer over the whole die, M9 too,
# and so covers the supply pins; M1 to M7 stay whole, and M8 gets the grid's
# own shapes with the via pads along each M9 strap merged into columns
set dbu [$block getDbUnitsPerMicron]
set pad_gap [expr {round(0.6 * $dbu)}]
set pieces [dict create]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[[$box getTechLayer] getName] eq "M8"} {
                    dict lappend pieces [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
                }
                continue
            }
            lassign [$box getViaXY] x y
            # the grid's via arrays are block vias; its single cuts from M2
            # to M5 (16,726 on each layer in run 13) are technology vias
            set via [$box getBlockVia]
            if {$via eq "NULL" || $via eq ""} {
                set via [$box getTechVia]
            }
            if {$via eq "NULL" || $via eq ""} {
                utl::error FLW 20 "[$net getName] has a via in its grid that is neither a block nor a technology via"
            }
            foreach shape [$via getBoxes] {
                if {[[$shape getTechLayer] getName] eq "M8"} {
                    dict lappend pieces [list [expr {$x + [$shape xMin]}] [expr {$x + [$shape xMax]}]] \
                        [list [expr {$y + [$shape yMin]}] [expr {$y + [$shape yMax]}]]
                }
            }
        }
    }
}
set rectangles {}
dict for {columns spans} $pieces {
    lassign $columns x_low x_high
    set spans [lsort -integer -index 0 $spans]
    lassign [lindex $spans 0] y_low y_high
    foreach span [lrange $spans 1 end] {
        lassign $span low high
        if {$low - $y_high > $pad_gap} {
            lappend rectangles [list $x_low $y_low $x_high $y_high]
            set y_low $low
        }
        set y_high [expr {max($y_high, $high)}]
    }
    lappend rectangles [list $x_low $y_low $x_high $y_high]
}
set kept {}
foreach inner $rectangles {
    lassign $inner x0 y0 x1 y1
    set covered 0
    foreach outer $rectangles {
        lassign $outer a0 b0 a1 b1
        if {$outer ne $inner && $a0 <= $x0 && $b0 <= $y0 && $a1 >= $x1 && $b1 >= $y1} {
            set covered 1
            break
        }
    }
    if {!$covered} {
        lappend kept $inner
    }
}
set obstruction "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    append obstruction "    LAYER $layer ;\n     RECT  0 0 [expr {[[$block getDieArea] xMax] / double($dbu)}] [expr {[[$block getDieArea] yMax] / double($dbu)}] ;\n"
}
append obstruction "    LAYER M8 ;\n"
foreach rectangle [lsort -unique $kept] {
    append obstruction "     RECT "
    foreach coordinate $rectangle {
        append obstruction " [expr {$coordinate / double($dbu)}]"
    }
    append obstruction " ;\n"
}
append obstruction "  END\n"
set raw [open $out/work/abstract.lef]
set text [read $raw]
close $raw
if {[regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text] != 1} {
    utl::error FLW 21 "no OBS section in the abstract written by write_abstract_lef"
}
set abstract [open $out/lto.lef w]
puts -nonewline $abstract $text
close $abstract
puts $built "lto.lef\tflow/handoff.tcl: write_abstract_lef -bloat_occupied_layers, OBS on M1 to M7 whole and on M8 from the grid's shapes"
close $built

# reference figures for the read-back
set die [$block getDieArea]
set instances 0
set physical 0
set macros 0
foreach inst [$block getInsts] {
    incr instances
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
    }
    foreach pattern $::env(FINAL_PHYSICAL_CELLS) {
        if {[string match $pattern [$master getName]]} {
            incr physical
            break
        }
    }
}
set straps {}
foreach name {VDD VSS} {
    set count 0
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                incr count
            }
        }
    }
    lappend straps $count
}
set facts [open $out/check/database.tsv w]
puts $facts "database\t$final/lto.odb"
puts $facts "die_um\t[expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
puts $facts "instances\t$instances"
puts $facts "physical_instances\t$physical"
puts $facts "macros\t$macros"
set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signals
    }
}
puts $facts "signal_ports\t$signals"
puts $facts "m9_straps\t[join $straps { }]"
puts $facts "m8_obstructions\t[llength [lsort -unique $kept]]"
puts $facts "physical_cells\t$::env(FINAL_PHYSICAL_CELLS)"
close $facts
