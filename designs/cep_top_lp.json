{
  "top": "cep_top",
  "files": [
    "build/eco/source/rtl/cep_clock_gate.sv",
    "build/eco/source/rtl/cep_sync.sv",
    "build/eco/source/rtl/cep_reset_sync.sv",
    "build/eco/source/rtl/cep_map_sram.sv",
    "build/eco/source/rtl/cep_mbist.sv",
    "build/eco/source/rtl/cep_event_input.sv",
    "build/eco/source/rtl/cep_sums.sv",
    "build/eco/source/rtl/cep_moments.sv",
    "build/eco/source/rtl/cep_divider.sv",
    "build/eco/source/rtl/cep_map_address.sv",
    "build/eco/source/rtl/cep_map_read.sv",
    "build/eco/source/rtl/cep_position.sv",
    "build/eco/source/rtl/cep_quad.sv",
    "build/eco/source/rtl/cep_bank_map.sv",
    "build/eco/source/rtl/cep_bank_sram.sv",
    "build/eco/source/rtl/cep_queue.sv",
    "build/eco/source/rtl/cep_bank.sv",
    "build/eco/source/rtl/cep_source.sv",
    "build/eco/source/rtl/cep_accum.sv",
    "build/eco/source/rtl/cep_reset_ctrl.sv",
    "build/eco/source/rtl/cep_host.sv",
    "build/eco/source/rtl/cep_counters.sv",
    "build/eco/source/rtl/cep_readout.sv",
    "build/eco/source/rtl/cep_async_fifo.sv",
    "build/eco/source/rtl/cep_ro_port.sv",
    "build/eco/source/rtl/cep_mbist_ctrl.sv",
    "build/eco/source/rtl/cep_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "ro_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ro_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cep_tb",
    "files": [
      "build/eco/source/tb/cep_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=peak_workload",
      "+test=uniform",
      "+test=collisions",
      "+test=one_bank",
      "+test=map_while_running",
      "+test=readout_backpressure",
      "+test=back_to_back",
      "+test=core_reset",
      "+test=readout_reset",
      "+test=mbist",
      "+test=host_errors,map_error",
      "+test=subpixel"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/source/model/cep_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "cep_quad"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cep_top/config.mk",
    "sdc": [
      "constraints/cep_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_events_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
