{
  "top": "tru_top",
  "files": [
    "rtl/tru_pkg.sv",
    "rtl/tru_sync.sv",
    "rtl/tru_reset_sync.sv",
    "rtl/tru_clock_gate.sv",
    "rtl/tru_sram_256x64.sv",
    "rtl/tru_sram_256x128.sv",
    "rtl/tru_setting_reg.sv",
    "rtl/tru_capture.sv",
    "rtl/tru_comparator.sv",
    "rtl/tru_compressor.sv",
    "rtl/tru_packer.sv",
    "rtl/tru_async_fifo.sv",
    "rtl/tru_loss_pulse.sv",
    "rtl/tru_bridge_ch.sv",
    "rtl/tru_bridge_core.sv",
    "rtl/tru_channel_regs.sv",
    "rtl/tru_channel.sv",
    "rtl/tru_arbiter.sv",
    "rtl/tru_watch.sv",
    "rtl/tru_bank.sv",
    "rtl/tru_hit_delay.sv",
    "rtl/tru_receive.sv",
    "rtl/tru_seed.sv",
    "rtl/tru_shadow.sv",
    "rtl/tru_regport.sv",
    "rtl/tru_regfile.sv",
    "rtl/tru_watch_copy.sv",
    "rtl/tru_sequencer.sv",
    "rtl/tru_post_timer.sv",
    "rtl/tru_ring.sv",
    "rtl/tru_drain.sv",
    "rtl/tru_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ch0_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ch1_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ch2_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ch3_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tru_top_tb",
    "files": [
      "tb/tru_tb_pkg.sv",
      "tb/tru_tb_if.sv",
      "tb/tru_ref_model.sv",
      "tb/tru_top_test.sv",
      "tb/tru_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bank_rates",
      "+test=ordering",
      "+test=trace_wrap",
      "+test=image_stale",
      "+test=bridge",
      "+test=freeze,hit_walk",
      "+test=resets",
      "+test=reset_min +seed=1",
      "+test=commit",
      "+test=random +seed=7",
      "+test=hit_order,window_move,core_reset_channels,core_reset_test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tru_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "tru_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tru_top/config.mk",
    "sdc": [
      "constraints/tru_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_shadow_writes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
