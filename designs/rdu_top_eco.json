{
  "top": "rdu_top",
  "files": [
    "build/rdu_top_eco/src/rtl/rdu_pkg.sv",
    "build/rdu_top_eco/src/rtl/rdu_clock_gate.sv",
    "build/rdu_top_eco/src/rtl/rdu_sram_2p.sv",
    "build/rdu_top_eco/src/rtl/rdu_adder.sv",
    "build/rdu_top_eco/src/rtl/rdu_bank_arbiter.sv",
    "build/rdu_top_eco/src/rtl/rdu_bank_pipe.sv",
    "build/rdu_top_eco/src/rtl/rdu_bank_queue.sv",
    "build/rdu_top_eco/src/rtl/rdu_slice_clear.sv",
    "build/rdu_top_eco/src/rtl/rdu_slice_input_fifo.sv",
    "build/rdu_top_eco/src/rtl/rdu_slice_steer.sv",
    "build/rdu_top_eco/src/rtl/rdu_slice.sv",
    "build/rdu_top_eco/src/rtl/rdu_sync.sv",
    "build/rdu_top_eco/src/rtl/rdu_reset_sync.sv",
    "build/rdu_top_eco/src/rtl/rdu_config_cdc.sv",
    "build/rdu_top_eco/src/rtl/rdu_status_cdc.sv",
    "build/rdu_top_eco/src/rtl/rdu_apb_regs.sv",
    "build/rdu_top_eco/src/rtl/rdu_round_ctrl.sv",
    "build/rdu_top_eco/src/rtl/rdu_outside_field.sv",
    "build/rdu_top_eco/src/rtl/rdu_link_stage.sv",
    "build/rdu_top_eco/src/rtl/rdu_flit_summary.sv",
    "build/rdu_top_eco/src/rtl/rdu_decoder.sv",
    "build/rdu_top_eco/src/rtl/rdu_beat_fifo.sv",
    "build/rdu_top_eco/src/rtl/rdu_entry_mux.sv",
    "build/rdu_top_eco/src/rtl/rdu_station.sv",
    "build/rdu_top_eco/src/rtl/rdu_grad_stage.sv",
    "build/rdu_top_eco/src/rtl/rdu_bf16_round.sv",
    "build/rdu_top_eco/src/rtl/rdu_return_fifo.sv",
    "build/rdu_top_eco/src/rtl/rdu_output_stage.sv",
    "build/rdu_top_eco/src/rtl/rdu_drain_unit.sv",
    "build/rdu_top_eco/src/rtl/rdu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rdu_tb",
    "files": [
      "build/rdu_top_eco/src/tb/rdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=late_peer",
      "+test=rounds",
      "+test=stalls",
      "+test=errors",
      "+test=apb",
      "+test=arith",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=error_info"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model",
  "macros": [
    "fakeregfile_128x64",
    "rdu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rdu_top/setup.tcl",
    "sdc": [
      "constraints/rdu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sparse_entries_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
