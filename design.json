{
  "top": "kholm_ti",
  "files": [
    "rtl/kh_cdc_fifo.v",
    "rtl/kh_clkgate.v",
    "rtl/kh_clkmux.v",
    "rtl/kh_combiner.v",
    "rtl/kh_core.v",
    "rtl/kh_core_mapper.v",
    "rtl/kh_datapath.v",
    "rtl/kh_enh_mapper.v",
    "rtl/kh_interleaver.v",
    "rtl/kh_latch_ram.v",
    "rtl/kh_layer_align.v",
    "rtl/kh_out_fmt.v",
    "rtl/kh_pad_in.v",
    "rtl/kh_pad_iovdd.v",
    "rtl/kh_pad_iovss.v",
    "rtl/kh_pad_out.v",
    "rtl/kh_pad_vdd.v",
    "rtl/kh_pad_vss.v",
    "rtl/kh_regfile.v",
    "rtl/kh_reset_sync.v",
    "rtl/kh_rx_capture.v",
    "rtl/kh_spi_slave.v",
    "rtl/kh_sram_1p_2048x64.v",
    "rtl/kh_sram_2p_256x16.v",
    "rtl/kh_sram_2p_256x32.v",
    "rtl/kh_sync2.v",
    "rtl/kh_ti_addrgen.v",
    "rtl/kh_ti_bank.v",
    "rtl/kh_ti_ctrl.v",
    "rtl/kh_ti_seed_mod.v",
    "rtl/kh_ti_write.v",
    "rtl/kholm_ti.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.428,
      "target_ns": 11.428
    },
    {
      "port": "rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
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
      "port": "spi_cs_n",
      "active": "high",
      "sync": false
    }
  ],
  "bench": {
    "top": "kholm_ti_tb",
    "files": [
      "tb/kholm_ti_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 24,
    "plusargs": [
      "+test=workload",
      "+test=max_geometry",
      "+test=frames",
      "+test=align",
      "+test=overflow",
      "+test=table",
      "+test=reset_soft",
      "+test=reset_chip",
      "+test=spi",
      "+test=hold",
      "+test=registers",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kholm_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cells_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
