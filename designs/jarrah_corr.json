{
  "top": "jarrah_corr",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/slice_left_store.sv",
    "rtl/slice_beat_sequencer.sv",
    "rtl/slice_mac_array.sv",
    "rtl/slice_scaler.sv",
    "rtl/slice_pooler.sv",
    "rtl/slice_bank_ctrl.sv",
    "rtl/slice_lookup_addr.sv",
    "rtl/slice_window_align.sv",
    "rtl/slice_interp.sv",
    "rtl/corr_slice.sv",
    "rtl/reset_sync.sv",
    "rtl/two_entry_fifo.sv",
    "rtl/axil_regs.sv",
    "rtl/feat_ingress.sv",
    "rtl/row_sequencer.sv",
    "rtl/bcast_trunk.sv",
    "rtl/lookup_dispatch.sv",
    "rtl/result_collect.sv",
    "rtl/event_counters.sv",
    "rtl/jarrah_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jarrah_corr_tb",
    "files": [
      "tb/corr_ref_pkg.sv",
      "tb/jarrah_corr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/vectors/features.hex",
      "tests/cases/vectors/requests.hex",
      "tests/cases/vectors/expected.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=contention +seed=3",
      "+test=saturation +seed=4",
      "+test=errors +seed=5",
      "+test=registers +seed=6",
      "+test=reset_alone +seed=7",
      "+test=reset_both +seed=8",
      "+test=vectors",
      "+test=test_mode +seed=9",
      "+test=framing_tail +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/corr_model.py",
  "macros": [
    "fakeram_256x64",
    "corr_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/jarrah_corr.func.sdc",
      "constraints/jarrah_corr.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_build_cycles",
    "claimed": 15104
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
