rtl/common/sfd_sync2.v
rtl/common/sfd_rst_sync.v
rtl/common/sfd_rf_64x64.v
rtl/common/sfd_rf_32x46.v
rtl/common/sfd_sram_64x28.v
rtl/common/sfd_clk_tmux.v
rtl/lane/sfd_clk_gfmux.v
rtl/lane/sfd_lane_clocks.v
rtl/lane/sfd_rx_elastic.v
rtl/lane/sfd_framer.v
rtl/lane/sfd_schedule.v
rtl/lane/sfd_slot.v
tests/cases/lane_run_drop_uncounted/sfd_fail_merge.v
rtl/lane/sfd_exp_fifo.v
rtl/lane/sfd_rec_fifo.v
rtl/lane/sfd_lane_cfg.v
rtl/lane/sfd_lane_irq.v
rtl/lane/sfd_lane.v
