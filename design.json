{
  "top": "ctap",
  "files": [
    "rtl/ctap_pkg.sv",
    "rtl/ctap_sync.sv",
    "rtl/ctap_reset_sync.sv",
    "rtl/ctap_clock_gate.sv",
    "rtl/ctap_clock_mux.sv",
    "rtl/ctap_sram_bank.sv",
    "rtl/ctap_aligner.sv",
    "rtl/ctap_lane_fifo.sv",
    "rtl/ctap_packer.sv",
    "rtl/ctap_lane_reader.sv",
    "rtl/ctap_bc_rx.sv",
    "rtl/ctap_lane.sv",
    "rtl/ctap_drain.sv",
    "rtl/ctap_event_log.sv",
    "rtl/ctap_regs.sv",
    "rtl/ctap_time_spine.sv",
    "rtl/ctap.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.121, "target_ns": 12.121},
    {"port": "lane0_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "lane1_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "lane2_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "lane3_clk", "period_ns": 12.5, "target_ns": 12.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "ctap_tb",
    "files": ["tb/ctap_tb_pkg.sv", "tb/ctap_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=drain +seed=2",
      "+test=settings +seed=3",
      "+test=faults +seed=4",
      "+test=lane_reset +seed=5",
      "+test=core_reset +seed=6",
      "+test=reset_sweep +seed=7",
      "+test=overflow +seed=8",
      "+test=limits +seed=9",
      "+test=scan_capture +seed=10",
      "+test=reset_release +seed=11",
      "+test=restart +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ctap_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/ctap/setup.tcl", "sdc": ["constraints/ctap_func.sdc"]},
  "goal": {"figure": "bench_drain_beat_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
