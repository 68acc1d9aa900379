{
  "top": "trachyte_mc",
  "files": [
    "rtl/mc_axil_slave.v",
    "rtl/mc_bank_state.v",
    "rtl/mc_cdc_fifo.v",
    "rtl/mc_cfg_divider.v",
    "rtl/mc_cfg_phase.v",
    "rtl/mc_cfg_receive.v",
    "rtl/mc_channel.v",
    "rtl/mc_channel_reset.v",
    "rtl/mc_channel_watch.v",
    "rtl/mc_clock_gate.v",
    "rtl/mc_config.v",
    "rtl/mc_core_port.v",
    "rtl/mc_cxl_port.v",
    "rtl/mc_dfi_port.v",
    "rtl/mc_drs_arbiter.v",
    "rtl/mc_first_set.v",
    "rtl/mc_free_pool.v",
    "rtl/mc_gate_enables.v",
    "rtl/mc_hdm_decode.v",
    "rtl/mc_picker.v",
    "rtl/mc_read_buffer.v",
    "rtl/mc_refresh.v",
    "rtl/mc_remap.v",
    "rtl/mc_request_pipe.v",
    "rtl/mc_reset_sync.v",
    "rtl/mc_slot_alloc.v",
    "rtl/mc_sram_256x64.v",
    "rtl/mc_sram_64x256.v",
    "rtl/mc_status_counters.v",
    "rtl/mc_sync.v",
    "rtl/mc_tracker.v",
    "rtl/mc_write_buffer.v",
    "rtl/mc_write_order.v",
    "rtl/trachyte_mc.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ch0_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ch1_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ch2_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ch3_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ch0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trachyte_tb",
    "files": [
      "tb/bench_model_pkg.sv",
      "tb/bench_partition_pkg.sv",
      "tb/bench_stimulus_pkg.sv",
      "tb/tb_axil_master.sv",
      "tb/tb_dfi_responder.sv",
      "tb/tb_host.sv",
      "tb/tb_tests.sv",
      "tb/trachyte_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=writes",
      "+test=mixed",
      "+test=remap",
      "+test=spec",
      "+test=errors",
      "+test=backpressure",
      "+test=reset_channel",
      "+test=reset_core",
      "+test=reset_all",
      "+test=config",
      "+test=order"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/bench_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "mc_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings_trachyte_mc.tcl",
    "sdc": [
      "constraints/trachyte_mc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drs_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}