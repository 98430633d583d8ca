{
  "top": "dmod_top",
  "files": [
    "rtl/dmod_pkg.sv",
    "rtl/dmod_feeder_pkg.sv",
    "rtl/dmod_accum_row.sv",
    "rtl/dmod_apb_bridge.sv",
    "rtl/dmod_axis_ingest.sv",
    "rtl/dmod_beam_port.sv",
    "rtl/dmod_clock_gate.sv",
    "rtl/dmod_coverage.sv",
    "rtl/dmod_divider.sv",
    "rtl/dmod_dose_buffer.sv",
    "rtl/dmod_dose_map.sv",
    "rtl/dmod_edge_setup.sv",
    "rtl/dmod_edge_store.sv",
    "rtl/dmod_feeder.sv",
    "rtl/dmod_feeder_admit.sv",
    "rtl/dmod_feeder_cross.sv",
    "rtl/dmod_feeder_fetch.sv",
    "rtl/dmod_feeder_prep.sv",
    "rtl/dmod_feeder_queue.sv",
    "rtl/dmod_feeder_scan.sv",
    "rtl/dmod_feeder_start.sv",
    "rtl/dmod_out_pack.sv",
    "rtl/dmod_prox_iter.sv",
    "rtl/dmod_regs.sv",
    "rtl/dmod_reset_sync.sv",
    "rtl/dmod_seg_unit.sv",
    "rtl/dmod_sram_256x64.sv",
    "rtl/dmod_stall_ctrl.sv",
    "rtl/dmod_sync.sv",
    "rtl/dmod_tile.sv",
    "rtl/dmod_tile_out.sv",
    "rtl/dmod_top.sv",
    "rtl/dmod_transform.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "preset_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dmod_tb",
    "files": ["tb/models/fakeram_256x64.v", "tb/dmod_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=directed +case=basic,strip_edges,calib,overlap",
      "+test=workload +case=workload",
      "+test=stalls +case=workload +seed=1",
      "+test=stalls +case=workload +ready=quarter +seed=2",
      "+test=directed +case=origin,overflow,overflow_jobs",
      "+test=directed +case=jobs",
      "+test=directed +case=dense",
      "+test=directed +case=framing,late",
      "+test=resets +case=basic",
      "+test=die_table +case=die_entry",
      "+test=random +case=random +seed=3",
      "+test=directed +case=late_horizontals,rate_first,rate_alternate,rate_interleaved,rate_jobs,rate_random,rate_random_2,rate_random_3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dmod_model.py",
  "macros": [
    {"name": "fakeram_256x64", "model": "tb/models/fakeram_256x64.v"},
    {"name": "dmod_tile"}
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dmod_top.tcl",
    "sdc": ["constraints/dmod_top.func.sdc"]
  },
  "goal": {"figure": "bench_row_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
