{
  "top": "badile_mtc",
  "files": [
    "rtl/mtc_pkg.sv",
    "rtl/mtc_sync.sv",
    "rtl/mtc_reset_sync.sv",
    "rtl/mtc_clock_gate.sv",
    "rtl/mtc_release_flop.sv",
    "rtl/mtc_domain_clock.sv",
    "rtl/mtc_core_reset_fanout.sv",
    "rtl/mtc_sram_2p_512x32.sv",
    "rtl/mtc_sram_1p_256x64.sv",
    "rtl/mtc_sram_1p_512x64.sv",
    "rtl/mtc_link_sender.sv",
    "rtl/mtc_link_receiver.sv",
    "rtl/mtc_ahb_slave.sv",
    "rtl/mtc_tdc_registers.sv",
    "rtl/mtc_ingress_queue.sv",
    "rtl/mtc_merge.sv",
    "rtl/mtc_ingress.sv",
    "rtl/mtc_fifo_write_side.sv",
    "rtl/mtc_fifo_read_side.sv",
    "rtl/mtc_tag_fifo.sv",
    "rtl/mtc_lane.sv",
    "rtl/mtc_scheduler.sv",
    "rtl/mtc_window_stage.sv",
    "rtl/mtc_count_stage.sv",
    "rtl/mtc_count_bank.sv",
    "rtl/mtc_engine.sv",
    "rtl/badile_mtc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "clk_tdc", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_fab", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_tdc_n", "active": "low", "sync": false},
    {"port": "rst_fab_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mtc_tb",
    "files": ["tb/mtc_model_pkg.sv", "tb/mtc_stimulus_pkg.sv", "tb/mtc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=ingress",
      "+test=wrap",
      "+test=silent",
      "+test=swap_clear",
      "+test=reset_tdc",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=overflow",
      "+test=restart",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mtc_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/badile_mtc_func.sdc", "constraints/badile_mtc_shift.sdc"]},
  "goal": {"figure": "bench_ktags_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A 32 Channel Time-Tagging and Coincidence Detector Unit with High Data Throughput"]}
}
