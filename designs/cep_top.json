{
  "top": "cep_top",
  "files": [
    "rtl/cep_clock_gate.sv",
    "rtl/cep_sync.sv",
    "rtl/cep_reset_sync.sv",
    "rtl/cep_sram_reset.sv",
    "rtl/cep_map_sram.sv",
    "rtl/cep_mbist.sv",
    "rtl/cep_event_input.sv",
    "rtl/cep_sums.sv",
    "rtl/cep_moments.sv",
    "rtl/cep_divider.sv",
    "rtl/cep_map_address.sv",
    "rtl/cep_map_read.sv",
    "rtl/cep_position.sv",
    "rtl/cep_quad.sv",
    "rtl/cep_bank_map.sv",
    "rtl/cep_bank_sram.sv",
    "rtl/cep_queue.sv",
    "rtl/cep_bank.sv",
    "rtl/cep_source.sv",
    "rtl/cep_accum.sv",
    "rtl/cep_reset_ctrl.sv",
    "rtl/cep_host.sv",
    "rtl/cep_counters.sv",
    "rtl/cep_readout.sv",
    "rtl/cep_async_fifo.sv",
    "rtl/cep_ro_port.sv",
    "rtl/cep_mbist_ctrl.sv",
    "rtl/cep_top.sv"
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
      "+test=one_bank,drop_full_queue",
      "+test=map_while_running",
      "+test=readout_backpressure",
      "+test=back_to_back",
      "+test=core_reset",
      "+test=readout_reset",
      "+test=mbist,mbist_reset_held,mbist_readout_pause,mbist_reset_streams,mbist_frame_start +frame_start_step=7",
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
