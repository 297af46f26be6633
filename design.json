{
  "top": "ovl",
  "files": [
    "rtl/ovl.sv",
    "rtl/ovl_blend.sv",
    "rtl/ovl_clock_gate.sv",
    "rtl/ovl_clock_mux.sv",
    "rtl/ovl_csc.sv",
    "rtl/ovl_cursor.sv",
    "rtl/ovl_curve_write.sv",
    "rtl/ovl_eotf.sv",
    "rtl/ovl_gamut.sv",
    "rtl/ovl_oetf.sv",
    "rtl/ovl_plane.sv",
    "rtl/ovl_reset_sync.sv",
    "rtl/ovl_ring_node.sv",
    "rtl/ovl_settings.sv",
    "rtl/ovl_sram_256x128.sv",
    "rtl/ovl_sram_64x256.sv",
    "rtl/ovl_sync.sv",
    "rtl/ovl_timing.sv",
    "rtl/ovl_tone_map.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_hi",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_vid",
      "period_ns": 1.683,
      "target_ns": 1.683
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ovl_tb",
    "files": [
      "tb/ovl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=hi_workload +case=stream +figure=hi_mpixels_per_s",
      "+test=lo_throughput +case=stream +clk_sel=1 +figure=lo_mpixels_per_s",
      "+test=first_frame_pq_tone +case=first_frame +second_case=pq_tone +vid_still",
      "+test=first_frame_lo_plane_off +case=first_frame +second_case=plane_off_lo +clk_sel=1 +hi_still",
      "+test=curve_bank_plane_off_late +case=curve_bank +second_case=plane_off_late",
      "+test=curve_bank_lo +case=curve_bank +clk_sel=1 +ring_ns=3.7",
      "+test=write_refused_settings_sweep +case=write_refused +second_case=settings_sweep",
      "+test=cursor_ring_reset_values +case=cursor +second_case=ring_reset_values",
      "+test=cursor_lo +case=cursor +clk_sel=1 +ring_ns=2.2",
      "+test=resets_plane_off_reset +case=resets +second_case=plane_off_reset",
      "+test=resets_lo +case=resets +clk_sel=1 +ring_ns=3.1",
      "+test=scan_clock +case=curve_bank +scan=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ovl_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ovl_hi.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hi_mpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}