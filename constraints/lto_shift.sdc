source /opt/signoff/sdc.tcl

# scan clock, the only clock of this mode
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode: scan_clk at every clock root, every gate open, chains shifting
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# the clock muxes ignore the functional clocks while scan_mode is set
set_case_analysis 0 [get_ports {core_clk rpt_clk ring_clk}]
# the tester holds every reset released while it shifts
set_case_analysis 1 [get_ports {core_rst_n rpt_rst_n ring_rst_n}]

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

# tester budgets on every port
set tester [at_mean_arrival scan_clk]
set inputs [get_ports {scan_in[*] rpt_data[*] rpt_valid ring_in_data[*] ring_in_valid}]
set outputs [all_outputs]
set_input_delay {*}$tester -max 3000 $inputs
set_input_delay {*}$tester -min 0 $inputs
set_output_delay {*}$tester -max 3000 $outputs
set_output_delay {*}$tester -min 0 $outputs

# scan_en selects SI at every scan flop while the chains shift, so the
# crossings' D pins capture nothing in this mode (the scan flush shows every
# chain flop taking SI); their hold is checked only because the scan flop's
# view has a D hold arc without a condition on SE
set crossing_sources [get_cells {u_report_receiver.write_gray[*]_reg u_report_receiver.read_gray[*]_reg
    u_report_receiver.entries[*][*]_reg u_report_receiver.*_block_request_reg u_report_receiver.*_block_acknowledge_reg
    u_register_file.core_block_*_reg u_register_file.access_*_reg u_ring_node.ring_block_*_reg u_ring_node.access_*_reg
    u_core_reset_synchronizer.u_second_stage u_rpt_reset_synchronizer.u_second_stage u_ring_reset_synchronizer.u_second_stage}]
set scan_data_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == D"]
set_false_path -hold -from $crossing_sources -to $scan_data_pins
