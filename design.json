{
  "top": "lto",
  "files": [
    "rtl/reset_synchronizer.sv",
    "rtl/synchronizer.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x32.sv",
    "rtl/report_receiver.sv",
    "rtl/report_dispatch.sv",
    "rtl/prbs13_jump.sv",
    "rtl/replica_update.sv",
    "rtl/replica_port.sv",
    "rtl/mac_column.sv",
    "rtl/group_reduction.sv",
    "rtl/error_predictor.sv",
    "rtl/convolution_array.sv",
    "rtl/eye_estimator.sv",
    "rtl/tap_update.sv",
    "rtl/sequencer.sv",
    "rtl/histogram_lane.sv",
    "rtl/tap_bank.sv",
    "rtl/ring_node.sv",
    "rtl/register_file.sv",
    "rtl/lto.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.9035, "target_ns": 0.9035},
    {"port": "rpt_clk", "period_ns": 1.8068, "target_ns": 1.8068},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rpt_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lto_tb",
    "files": ["tb/lto_reference.sv", "tb/lto_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=clamp",
      "+test=ring",
      "+test=resets",
      "+test=reset_cycles",
      "+test=ppm_fast",
      "+test=ppm_slow",
      "+test=collision",
      "+test=histogram",
      "+test=hot_lane",
      "+test=phases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lto_model/__init__.py",
  "macros": ["fakeram7_64x256", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/lto_func.sdc"]},
  "goal": {"figure": "sweep_throughput", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
