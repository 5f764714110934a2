source flow/libraries.tcl
set out $::env(BUILD)/floorplan

read_verilog $::env(BUILD)/synth/lto.v
link_design lto

# synthesized area
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set standard 0.0
set macros 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } else {
        set standard [expr {$standard + $area}]
    }
    if {[string match DFFHQN* [$master getName]]} {
        incr flops
    }
}

# scan flops are wider, and taps come in every 25 um of each row
set db [ord::get_db]
set plain [$db findMaster DFFHQNx1_ASAP7_75t_L]
set scan [$db findMaster $::env(SCAN_FLOP)]
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set scan_extra [expr {$flops * double([$scan getWidth] - [$plain getWidth]) * [$plain getHeight] / $dbu / $dbu}]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set final [expr {($standard + $scan_extra) * $::env(FLOORPLAN_GROWTH)}]

set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect $::env(FLOORPLAN_ASPECT)
set row 0.27
set site 0.054
set taps 0.0
for {set pass 0} {$pass < 3} {incr pass} {
    set core_area [expr {$macros + ($final + $taps) / $utilization}]
    set width [expr {sqrt($aspect * $core_area)}]
    set height [expr {$width / $aspect}]
    set taps [expr {($height / $row) * ($width / 25.0 + 2) * $tap_area}]
}

# the replica SRAM pins sit on M4 tracks only at y on a 2.16 um grid, so pick
# the row count near the target that leaves the least gap above each stack
set margin $::env(FLOORPLAN_MARGIN)
set replica_height 46.8
set rows [expr {int(round($height / $row))}]
set best_gap 1e9
for {set candidate [expr {$rows - 4}]} {$candidate < $rows + 4} {incr candidate} {
    set top [expr {$margin + $candidate * $row - $replica_height}]
    set gap [expr {$top - floor($top / 2.16 + 1e-9) * 2.16}]
    if {$gap < $best_gap - 1e-9} {
        set best_gap $gap
        set best_rows $candidate
    }
}
# the outline is fixed by its row count: at RTL freeze for release 1.0, and
# from release 1.0's measured cell area for release 1.1
if {[info exists ::env(FLOORPLAN_CORE_ROWS)] && $::env(FLOORPLAN_CORE_ROWS) ne ""} {
    set best_rows $::env(FLOORPLAN_CORE_ROWS)
}
set core_height [expr {$best_rows * $row}]
set die_height [expr {$core_height + 2 * $margin}]
# the aspect is held at the die, where the specification sets it: the core
# width is the die width less both margins, snapped to whole sites, so the
# row choice moves the utilization a little instead
set core_width [expr {round(($aspect * $die_height - 2 * $margin) / $site) * $site}]
set die_width [expr {$core_width + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set report [open $out/outline.txt w]
puts $report [format "synthesized standard cells %.1f um2, %d flops, scan adds %.1f um2" $standard $flops $scan_extra]
puts $report [format "expected at the final database %.1f um2 (growth %.2f), taps %.1f um2" $final $::env(FLOORPLAN_GROWTH) $taps]
puts $report [format "macros %.1f um2" $macros]
puts $report [format "core %.3f x %.3f um, %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "die %.3f x %.3f um, %.1f um2, aspect %.4f" $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
puts $report [format "planned utilization %.1f%%" [expr {100 * ($final + $taps) / ($core_width * $core_height - $macros)}]]
close $report
puts [exec cat $out/outline.txt]

write_db $out/1_outline.odb
