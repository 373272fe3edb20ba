{
  "top": "sfd_lane",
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
    "rtl/lane/sfd_lane.v"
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
      "port": "rx_wclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "lane_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sfd_lane_tb",
    "files": [
      "model/sfd_model_pkg.sv",
      "tb/sfd_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=workload +seed=2",
      "+test=rate",
      "+test=resets",
      "+test=flush",
      "+test=framing",
      "+test=underrun",
      "+test=layouts",
      "+test=drift",
      "+test=handshake",
      "+test=hold_words",
      "+test=reset_start"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sfd_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sfd_lane.cfg.tcl",
    "sdc": [
      "constraints/sfd_lane/func_a.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
