source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 903.5 [get_ports core_clk]
set_clock_uncertainty -setup 27.105 [get_clocks core_clk]

# report clock, at the fast end of its partner's tolerance
create_clock -name rpt_clk -period 1806.8 [get_ports rpt_clk]
set_clock_uncertainty -setup 54.204 [get_clocks rpt_clk]

# ring clock
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]

set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode holds every clock root on its functional clock and the chains idle
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# the tester keeps scan_clk low outside shift, and the clock muxes ignore it
set_case_analysis 0 [get_ports scan_clk]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk scan_clk}]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAMs have only a typical view, so their delays carry twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# taps, south edge
set core [at_mean_arrival core_clk]
set taps [get_ports {tap_coef[*] tap_update[*]}]
set_output_delay {*}$core -max 450 $taps
set_output_delay {*}$core -min 0 $taps

# report stream, west edge
set report [at_mean_arrival rpt_clk]
set report_inputs [get_ports {rpt_data[*] rpt_valid}]
set_input_delay {*}$report -max 810 $report_inputs
set_input_delay {*}$report -min 0 $report_inputs
set_output_delay {*}$report -max 810 [get_ports rpt_ready]
set_output_delay {*}$report -min 0 [get_ports rpt_ready]

# register ring, east edge
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring -max 1600 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 1600 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# report fifo: Gray pointers and the reset handshake pass two-stage
# synchronizers, and an entry is read only after its pointer has crossed, so
# these paths need only a bound below one core period
set_max_delay 900 -ignore_clock_latency -from [get_clocks rpt_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rpt_clk] -to [get_clocks core_clk]
# report fifo, read pointer and handshake back to the report side
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rpt_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rpt_clk]

# ring handshake: request and acknowledge pass two-stage synchronizers, and
# address and data stay stable while they cross
set_max_delay 900 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# ring handshake, acknowledge and read data back to the ring side
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Resets, asynchronous to every clock. Each pin reaches the first stage of its
# own reset synchronizer and, through the synchronizer's asynchronous output,
# the block requests of the crossings, and rpt_rst_n also gates rpt_ready. The
# virtual clock only gives the pins an arrival.
create_clock -name reset_pins -period 903.5
set resets [get_ports {core_rst_n rpt_rst_n ring_rst_n}]
set_input_delay 0 -clock reset_pins $resets
# every path from a reset pin is bounded below one core period instead of
# timed against a clock, since the pins are asynchronous to all of them
set_max_delay 900 -ignore_clock_latency -from $resets
# no hold check from a reset pin: its release reaches registers only through
# the synchronizers' two stages, and its assertion needs no hold time
set_false_path -hold -from $resets

# scan ports, idle in this mode: the ends of each chain are timed on the clock
# of its flops (chain 0 report, chains 1 to 14 core, chain 15 ring), with
# 200 ps outside the block
foreach {outside first last} [list $report 0 0 $core 1 14 $ring 15 15] {
    for {set chain $first} {$chain <= $last} {incr chain} {
        set scan_in [get_ports [format {scan_in[%d]} $chain]]
        set scan_out [get_ports [format {scan_out[%d]} $chain]]
        set_input_delay {*}$outside -max 200 $scan_in
        set_input_delay {*}$outside -min 0 $scan_in
        set_output_delay {*}$outside -max 200 $scan_out
        set_output_delay {*}$outside -min 0 $scan_out
    }
}
