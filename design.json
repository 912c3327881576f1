{
  "top": "samoa_roi",
  "files": [
    "rtl/samoa_roi_pkg.sv",
    "rtl/ring_ram.sv",
    "rtl/table_ram.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/hit_input.sv",
    "rtl/frame_writer.sv",
    "rtl/bank_slice.sv",
    "rtl/pointer_tables.sv",
    "rtl/trigger_input.sv",
    "rtl/roi_store.sv",
    "rtl/stitch_gather.sv",
    "rtl/roi_filter.sv",
    "rtl/output_packer.sv",
    "rtl/reg_port.sv",
    "rtl/event_timer.sv",
    "rtl/reg_bank.sv",
    "rtl/samoa_roi.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.8496, "target_ns": 8.8496},
    {"port": "reg_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "samoa_roi_tb",
    "files": ["tb/samoa_roi_ref.sv", "tb/samoa_roi_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=limits",
      "+test=link_errors",
      "+test=recovery",
      "+test=halfword",
      "+test=realtime",
      "+test=registers",
      "+test=resets",
      "+test=random +seed=3 +frames=40",
      "+test=random +seed=4 +frames=40",
      "+test=random +seed=5 +frames=40"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/samoa_roi_ref.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/samoa_roi/config.mk", "sdc": ["constraints/samoa_roi.sdc"]},
  "goal": {"figure": "bench_event_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
