{
  "top": "spc_top",
  "files": [
    "rtl/spc_pkg.sv",
    "rtl/spc_acc_loop.sv",
    "rtl/spc_broadcast.sv",
    "rtl/spc_clock_gate.sv",
    "rtl/spc_column_sum.sv",
    "rtl/spc_sram_256x48.sv",
    "rtl/spc_detector.sv",
    "rtl/spc_sram_256x64.sv",
    "rtl/spc_equalizer.sv",
    "rtl/spc_event_count.sv",
    "rtl/spc_event_fifo.sv",
    "rtl/spc_flank_reg.sv",
    "rtl/spc_frame_buffer.sv",
    "rtl/spc_frame_input.sv",
    "rtl/spc_kernel_store.sv",
    "rtl/spc_window_select.sv",
    "rtl/spc_pipe.sv",
    "rtl/spc_sync.sv",
    "rtl/spc_reg_core.sv",
    "rtl/spc_reg_ctrl.sv",
    "rtl/spc_reset_sync.sv",
    "rtl/spc_return_arbiter.sv",
    "rtl/spc_return_fifo.sv",
    "rtl/spc_revision.sv",
    "rtl/spc_sequencer.sv",
    "rtl/spc_slice_ingress.sv",
    "rtl/spc_slot_valid.sv",
    "rtl/spc_sram_512x64.sv",
    "rtl/spc_slice.sv",
    "rtl/spc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "clk_ctrl",
      "period_ns": 31.25,
      "target_ns": 31.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctrl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spc_tb",
    "files": [
      "tb/spc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=gaps",
      "+test=registers",
      "+test=framing",
      "+test=enable",
      "+test=resets",
      "+test=waits",
      "+test=latches",
      "+test=events",
      "+test=event_count"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/spc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "spc_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/spc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hop_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
