kind = "block"
kit = "asap7"
cells = 200000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram7_64x256 = 6.0
macro_mw.fakeram7_256x32 = 2.0

[timing]
max_delay_ns = 0.9

# clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9035
uncertainty_ns = [0.008, 0.0271]

[[timing.clock]]
name = ["rpt_clk"]
modes = ["func"]
period_ns = 1.8068
uncertainty_ns = [0.008, 0.0542]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# south edge, to the DACs
[[timing.port]]
name = ["tap_*"]
modes = ["func"]
output_ns = [0.0, 0.45]
load_ff = 4.0

# west edge, report stream
[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.81]
output_ns = [0.0, 0.81]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# east edge, register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# clock roots
[[timing.port]]
name = ["core_clk", "scan_clk"]
driver = "BUFx8_ASAP7_75t_R"

# every other input and output
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "sweep_throughput"
value = "bench_sweep_cycles * bench_columns"
max = 33600

# outline of release 1.1 at 56% utilization: die 240.192 x 150.120 um, 1.6:1
[[goal]]
figure = "die_area"
value = "die_area_um2"
max = 36057.7

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.599
max = 1.601
