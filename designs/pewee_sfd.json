{
  "top": "pewee_sfd",
  "files": [
    "rtl/common/sfd_sync2.v",
    "rtl/common/sfd_rst_sync.v",
    "rtl/common/sfd_rf_64x64.v",
    "rtl/common/sfd_rf_32x46.v",
    "rtl/common/sfd_sram_64x28.v",
    "rtl/common/sfd_clk_tmux.v",
    "rtl/lane/sfd_clk_gfmux.v",
    "rtl/lane/sfd_lane_clocks.v",
    "rtl/lane/sfd_rx_elastic.v",
    "rtl/lane/sfd_framer.v",
    "rtl/lane/sfd_schedule.v",
    "rtl/lane/sfd_slot.v",
    "rtl/lane/sfd_fail_merge.v",
    "rtl/lane/sfd_exp_fifo.v",
    "rtl/lane/sfd_rec_fifo.v",
    "rtl/lane/sfd_lane_cfg.v",
    "rtl/lane/sfd_lane_irq.v",
    "rtl/lane/sfd_lane.v",
    "rtl/common/sfd_sram_256x128.v",
    "rtl/top/sfd_top_clocks.v",
    "rtl/top/sfd_pat_in.v",
    "rtl/top/sfd_lane_feed.v",
    "rtl/top/sfd_bank_arb.v",
    "rtl/top/sfd_bank.v",
    "rtl/top/sfd_xbar.v",
    "rtl/top/sfd_fail_collect.v",
    "rtl/top/sfd_fail_log.v",
    "rtl/top/sfd_fail_out.v",
    "rtl/top/sfd_apb_regs.v",
    "rtl/top/sfd_irq.v",
    "rtl/top/pewee_sfd.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    },
    {
      "port": "rate_a",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rate_b",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "rx_wclk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_wclk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_wclk2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_wclk3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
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
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pewee_sfd_tb",
    "files": [
      "model/sfd_model_pkg.sv",
      "tb/pewee_sfd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=collide",
      "+test=idle_lane",
      "+test=drain_full",
      "+test=fail_burst",
      "+test=reset_core",
      "+test=reset_lane",
      "+test=reset_apb",
      "+test=flush_chain",
      "+test=apb",
      "+test=switch",
      "+test=scan"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sfd_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram7_64x28",
    "sfd_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pewee_sfd.cfg.tcl",
    "sdc": [
      "constraints/pewee_sfd/func_a.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
