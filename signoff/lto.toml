include = "signoff/lto.limits.toml"
design = "design.json"
# about 120,000 cells: gate-level runs and extraction take several times a small block's
patience = 4

# the build folder of the run to judge (signoff run ... -D run=NAME)
[vars]
run = "lto"

[files]
synth = "build/$run/synth/lto.v"
odb = "build/$run/final/lto.odb"
gds = "build/$run/final/lto.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/lto_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lto_shift.sdc"]

# the tester's budgets on every port in shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# scan ports in functional mode, timed on each chain's own clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# resets, asserted asynchronously and released through two-stage reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rpt_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin reaches the first stage of its own reset synchronizer and the synchronizer's asynchronous output, which reaches only the block requests of the crossings, rpt_rst_n also gates rpt_ready, and every register takes the clocked output"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_synchronizer.u_second_stage", "u_rpt_reset_synchronizer.u_second_stage", "u_ring_reset_synchronizer.u_second_stage"]
modes = ["func"]
reason = "a domain in reset raises its block request at once, and the peer takes it through a two-stage synchronizer"

# report FIFO pointers, Gray coded
[[crossing]]
scheme = "synchroniser"
from = ["u_report_receiver.write_gray[*]_reg", "u_report_receiver.read_gray[*]_reg"]
gated_by = ["u_report_receiver.u_core_request_sync.data_out_reg", "u_report_receiver.rpt_block_request_reg",
  "u_report_receiver.u_core_acknowledge_sync.data_out_reg", "u_report_receiver.u_rpt_request_sync.data_out_reg",
  "u_report_receiver.core_block_request_reg", "u_report_receiver.u_rpt_acknowledge_sync.data_out_reg"]
reason = "Gray pointers of the report FIFO, cleared only while both sides are blocked in the reset handshake"

# peer resets: each side's block request and acknowledge of the reset handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_report_receiver.core_block_request_reg", "u_report_receiver.core_block_acknowledge_reg",
  "u_report_receiver.rpt_block_request_reg", "u_report_receiver.rpt_block_acknowledge_reg",
  "u_register_file.core_block_register_reg", "u_register_file.core_block_acknowledge_reg",
  "u_ring_node.ring_block_register_reg", "u_ring_node.ring_block_acknowledge_reg"]
gated_by = ["u_core_reset_synchronizer.u_second_stage", "u_rpt_reset_synchronizer.u_second_stage", "u_ring_reset_synchronizer.u_second_stage"]
reason = "level handshake that carries a reset into the other domain, held until it is acknowledged"

# the core's block complete, on which the ring node clears the access handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.core_block_complete_reg"]
reason = "level that rises two core edges after the last edge that can acknowledge an access and is held until the ring node acknowledges the block, so the ring node never sees it ahead of that acknowledge"

# ring access handshake, four-phase
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.access_request_reg", "u_register_file.access_acknowledge_reg"]
gated_by = ["u_register_file.u_ring_request_sync.data_out_reg", "u_register_file.core_block_register_reg",
  "u_register_file.u_ring_acknowledge_sync.data_out_reg", "u_ring_node.u_core_complete_sync.data_out_reg",
  "u_ring_node.ring_block_register_reg", "u_ring_node.u_core_acknowledge_sync.data_out_reg"]
reason = "four-phase request and acknowledge, idle at 0, cleared only while both sides are blocked"

# data held stable under a synchronized pointer or handshake
[[crossing]]
scheme = "qualified"
from = ["u_report_receiver.entries[*][*]_reg"]
reason = "a FIFO entry is read only after the write pointer that covers it has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_address[*]_reg", "u_ring_node.access_data[*]_reg", "u_ring_node.access_write_reg"]
reason = "address and write data stay stable while the access request is high"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.access_read_data[*]_reg"]
reason = "read data stays stable while the acknowledge is high"

# scan stitched after placement; both enables held at 0 in functional mode
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement"

# report bits above the 26 that a report uses are ignored by the receiver
[[allow]]
what = "unread_input"
names = ["rpt_data[26]", "rpt_data[27]", "rpt_data[28]", "rpt_data[29]", "rpt_data[30]", "rpt_data[31]", "rpt_data[32]", "rpt_data[33]", "rpt_data[34]", "rpt_data[35]", "rpt_data[36]", "rpt_data[37]", "rpt_data[38]", "rpt_data[39]", "rpt_data[40]", "rpt_data[41]", "rpt_data[42]", "rpt_data[43]", "rpt_data[44]", "rpt_data[45]", "rpt_data[46]", "rpt_data[47]", "rpt_data[48]", "rpt_data[49]", "rpt_data[50]", "rpt_data[51]", "rpt_data[52]", "rpt_data[53]", "rpt_data[54]", "rpt_data[55]", "rpt_data[56]", "rpt_data[57]", "rpt_data[58]", "rpt_data[59]", "rpt_data[60]", "rpt_data[61]", "rpt_data[62]", "rpt_data[63]"]
reason = "the report format leaves rpt_data[63:27] unused, bit 26 repeats the sign of the signed error in bits 25:18, and the receiver stores only bits 25:0"

# own checks, each shown to fail on a planted fault
[[fault]]
patch = "tests/faults/strobe_without_reset.patch"
command = "python3 checks/xcheck.py --out build/xcheck-fault"
says = "XCHECK FAIL"
