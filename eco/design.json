{
  "top": "ovl",
  "files": [
    "build/eco/src/rtl/ovl.sv",
    "build/eco/src/rtl/ovl_blend.sv",
    "build/eco/src/rtl/ovl_clock_gate.sv",
    "build/eco/src/rtl/ovl_clock_mux.sv",
    "build/eco/src/rtl/ovl_csc.sv",
    "build/eco/src/rtl/ovl_cursor.sv",
    "build/eco/src/rtl/ovl_curve_write.sv",
    "build/eco/src/rtl/ovl_eotf.sv",
    "build/eco/src/rtl/ovl_gamut.sv",
    "build/eco/src/rtl/ovl_oetf.sv",
    "build/eco/src/rtl/ovl_plane.sv",
    "build/eco/src/rtl/ovl_reset_sync.sv",
    "build/eco/src/rtl/ovl_ring_node.sv",
    "build/eco/src/rtl/ovl_settings.sv",
    "build/eco/src/rtl/ovl_sram_256x128.sv",
    "build/eco/src/rtl/ovl_sram_64x256.sv",
    "build/eco/src/rtl/ovl_sync.sv",
    "build/eco/src/rtl/ovl_timing.sv",
    "build/eco/src/rtl/ovl_tone_map.sv"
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
      "build/eco/src/tb/ovl_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=hi_workload +case=stream +figure=hi_mpixels_per_s +case_dir=build/eco/src/tests/cases",
      "+test=lo_throughput +case=stream +clk_sel=1 +figure=lo_mpixels_per_s +case_dir=build/eco/src/tests/cases",
      "+test=first_frame_pq_tone +case=first_frame +second_case=pq_tone +vid_still +case_dir=build/eco/src/tests/cases",
      "+test=first_frame_lo +case=first_frame +clk_sel=1 +hi_still +case_dir=build/eco/src/tests/cases",
      "+test=curve_bank +case=curve_bank +case_dir=build/eco/src/tests/cases",
      "+test=curve_bank_lo +case=curve_bank +clk_sel=1 +ring_ns=3.7 +case_dir=build/eco/src/tests/cases",
      "+test=write_refused +case=write_refused +case_dir=build/eco/src/tests/cases",
      "+test=cursor +case=cursor +case_dir=build/eco/src/tests/cases",
      "+test=cursor_lo +case=cursor +clk_sel=1 +ring_ns=2.2 +case_dir=build/eco/src/tests/cases",
      "+test=resets +case=resets +case_dir=build/eco/src/tests/cases",
      "+test=resets_lo +case=resets +clk_sel=1 +ring_ns=3.1 +case_dir=build/eco/src/tests/cases",
      "+test=scan_clock +case=curve_bank +scan=1 +case_dir=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/ovl_model.py",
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
