{
  "top": "tde",
  "files": [
    "rtl/tde_pkg.sv",
    "rtl/tde_partial_pkg.sv",
    "rtl/tde.sv",
    "rtl/tde_body_reader.sv",
    "rtl/tde_conv_lanes.sv",
    "rtl/tde_corr_lane.sv",
    "rtl/tde_ctrl.sv",
    "rtl/tde_eq_out.sv",
    "rtl/tde_fb_filter.sv",
    "rtl/tde_fb_lane.sv",
    "rtl/tde_feedthrough.sv",
    "rtl/tde_ff_filter.sv",
    "rtl/tde_ff_lane.sv",
    "rtl/tde_floor_bound.sv",
    "rtl/tde_frame_buffer.sv",
    "rtl/tde_level_multiply.sv",
    "rtl/tde_pn_corr.sv",
    "rtl/tde_pn_gen.sv",
    "rtl/tde_ring.sv",
    "rtl/tde_seed_divider.sv",
    "rtl/tde_slicer.sv",
    "rtl/tde_tail_cancel.sv",
    "rtl/tde_tap_seed.sv",
    "rtl/ihp/tde_clock_gate.sv",
    "rtl/ihp/tde_reset_sync.sv",
    "rtl/ihp/tde_sram_256x32.sv",
    "rtl/ihp/tde_sram_512x64.sv",
    "rtl/ihp/tde_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tde_tb",
    "files": [
      "tb/tde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/pn420_qam16",
      "tests/cases/pn945_qam64",
      "tests/cases/pn595_qam32",
      "tests/cases/pn420_qam4_loud",
      "tests/cases/pn420_qam64_bound",
      "tests/cases/pn945_qam64_learn",
      "tests/cases/pn945_qam64_bound",
      "tests/cases/pn420_qam64_quiet",
      "tests/cases/pn595_qam64_near_a",
      "tests/cases/pn595_qam64_near_b",
      "tests/cases/pn595_qam64_near_c"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=linerate,case_pn945_qam64_learn",
      "+test=backpressure,settle_pn420,case_pn595_qam64_near_c",
      "+test=cfgchange,ring_poll,near_pn420",
      "+test=sync_loss,floor_two_echoes",
      "+test=main_reset,ring_reset,ring_reset_read,case_pn945_qam64_bound",
      "+test=short_echo,far_echo,case_pn420_qam64_bound,case_pn420_qam64_quiet",
      "+test=std_headers,floor,floor_echo,case_pn595_qam64_near_b",
      "+test=header_power,near_pn595,case_pn595_qam64_near_a",
      "+test=case_pn420_qam16,case_pn420_qam4_loud",
      "+test=case_pn945_qam64,depth_schedule",
      "+test=case_pn595_qam32,settle_pn595"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/tde_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tde_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
