{
  "top": "mekong_sf",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/sf_cdc_sync.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_secded.sv",
    "rtl/sf_tag_ram.sv",
    "rtl/sf_tag_array.sv",
    "rtl/sf_way_match.sv",
    "rtl/sf_tracker.sv",
    "rtl/sf_slice_io.sv",
    "rtl/sf_slice_wq.sv",
    "rtl/sf_slice_decq.sv",
    "rtl/sf_slice_pipe.sv",
    "rtl/sf_lane_stage.sv",
    "rtl/sf_mbist.sv",
    "rtl/sf_ijtag_seg.sv",
    "rtl/sf_slice.sv",
    "rtl/sf_rst_sync.sv",
    "rtl/sf_top_reset.sv",
    "rtl/sf_req_ingress.sv",
    "rtl/sf_distributor.sv",
    "rtl/sf_decision_arb.sv",
    "rtl/sf_cmp_ingress.sv",
    "rtl/sf_broadcast.sv",
    "rtl/sf_csr.sv",
    "rtl/sf_tap.sv",
    "rtl/mekong_sf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",     "period_ns": 0.937, "target_ns": 0.937},
    {"port": "axi_clk", "period_ns": 1.874, "target_ns": 1.874},
    {"port": "tck",     "period_ns": 20,    "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false},
    {"port": "trst_n",    "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mekong_sf_tb",
    "files": [
      "tb/models/sf_fault_pkg.sv",
      "model/sf_ref_model.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/sf_axil_master.sv",
      "tb/sf_tap_master.sv",
      "tb/mekong_sf_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=latency",
      "+test=bist",
      "+test=resets",
      "+test=csr",
      "+test=tracker",
      "+test=backpressure",
      "+test=ordering",
      "+test=bist_resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sf_ref_model.sv",
  "macros": ["sf_slice", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/mekong_sf/config.mk", "sdc": ["constraints/mekong_sf/flow.sdc"]},
  "goal": {"figure": "period_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
