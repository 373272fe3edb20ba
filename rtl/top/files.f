-f rtl/lane/files.f
rtl/common/sfd_sram_256x128.v
rtl/top/sfd_top_clocks.v
rtl/top/sfd_pat_in.v
rtl/top/sfd_lane_feed.v
rtl/top/sfd_bank_arb.v
rtl/top/sfd_bank.v
rtl/top/sfd_xbar.v
rtl/top/sfd_fail_collect.v
rtl/top/sfd_fail_log.v
rtl/top/sfd_fail_out.v
rtl/top/sfd_apb_regs.v
rtl/top/sfd_irq.v
rtl/top/pewee_sfd.v
