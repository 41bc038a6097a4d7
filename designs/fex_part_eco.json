{
  "top": "fex_part",
  "files": [
    "build/eco/src/rtl/fex_sram_2p.sv",
    "build/eco/src/rtl/fex_sram_1p.sv",
    "build/eco/src/rtl/fex_clkgate.sv",
    "build/eco/src/rtl/fex_baseline.sv",
    "build/eco/src/rtl/fex_pileup.sv",
    "build/eco/src/rtl/fex_finder.sv",
    "build/eco/src/rtl/fex_extract.sv",
    "build/eco/src/rtl/fex_packer.sv",
    "build/eco/src/rtl/fex_derand.sv",
    "build/eco/src/rtl/fex_preg.sv",
    "build/eco/src/rtl/fex_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fex_tb",
    "files": [
      "build/eco/src/rtl/fex_clkmux.sv",
      "build/eco/src/rtl/fex_sync.sv",
      "build/eco/src/rtl/fex_rst_sync.sv",
      "build/eco/src/rtl/fex_timing.sv",
      "build/eco/src/rtl/fex_merge_queue.sv",
      "build/eco/src/rtl/fex_merge.sv",
      "build/eco/src/rtl/fex_ofifo.sv",
      "build/eco/src/rtl/fex_framer.sv",
      "build/eco/src/rtl/fex_axil.sv",
      "build/eco/src/rtl/fex_clkrst.sv",
      "build/eco/src/rtl/fex_top.sv",
      "tb/fex_tb_pkg.sv",
      "tb/fex_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=pulses",
      "+test=workload",
      "+test=random +seed=1",
      "+test=overflow",
      "+test=order",
      "+test=core_reset",
      "+test=link_reset",
      "+test=ctl_reset",
      "+test=resets +seed=3",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fex_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/fex_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_occupancy_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
