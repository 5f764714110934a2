source flow/libraries.tcl
set out $::env(BUILD)/route
read_db $out/2_repaired.odb

# every threshold voltage needs its own filler to continue its implant
filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement -verbose
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
    -clock $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)

# a positive DETAIL_ROUTE_ITERATIONS stops the router early, for a first pass
set iterations {}
if {[info exists ::env(DETAIL_ROUTE_ITERATIONS)] && $::env(DETAIL_ROUTE_ITERATIONS) ne ""} {
    set iterations [list -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)]
}

# a marker report after every pass, so that a run stopped before its end still
# shows where the markers stand
detailed_route -output_drc $out/drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$iterations
write_db $out/lto.odb
