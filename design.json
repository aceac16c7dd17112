{
  "top": "rlb",
  "files": [
    "rtl/rlb_sync.sv",
    "rtl/rlb_reset_sync.sv",
    "rtl/rlb_clock_gate.sv",
    "rtl/rlb_sram_1p512x64.sv",
    "rtl/rlb_sram_2p512x32.sv",
    "rtl/rlb_ecc_enc.sv",
    "rtl/rlb_ecc_dec.sv",
    "rtl/rlb_store_port.sv",
    "rtl/rlb_revision.sv",
    "rtl/rlb_apb.sv",
    "rtl/rlb_regs.sv",
    "rtl/rlb_bist_compare.sv",
    "rtl/rlb_bist.sv",
    "rtl/rlb_hash.sv",
    "rtl/rlb_event_count.sv",
    "rtl/rlb_merge_buffer.sv",
    "rtl/rlb_staging.sv",
    "rtl/rlb_interval.sv",
    "rtl/rlb_index.sv",
    "rtl/rlb_log.sv",
    "rtl/rlb_lookup.sv",
    "rtl/rlb_drain.sv",
    "rtl/rlb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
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
    "top": "rlb_tb",
    "files": [
      "tb/rlb_ref.sv",
      "tb/rlb_cores.sv",
      "tb/rlb_axi_mem.sv",
      "tb/rlb_apb_driver.sv",
      "tb/rlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=directed +id=524C4223",
      "+test=random +seed=1 +id=524C4223",
      "+test=random +seed=2 +id=524C4223",
      "+test=random +seed=3 +id=524C4223",
      "+test=rollback +id=524C4223",
      "+test=rollback_race,rollback_ready +id=524C4223",
      "+test=reset_clk +id=524C4223",
      "+test=reset_apb +id=524C4223",
      "+test=bist +id=524C4223",
      "+test=watchdog_hold,bist_lookup +id=524C4223",
      "+test=ecc +id=524C4223",
      "+test=workload +id=524C4223"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rlb_ref.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rlb_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Lightweight Hardware Architecture for Intermittent Computing"
    ]
  }
}
