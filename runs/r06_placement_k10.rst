R06: placement after the timing fixes (K = 10)
==============================================

A clean checkout of commit d00708f (CORE_SLOTS = 10 at that commit) was taken through synthesis, the
floorplan, scan swap, power grid and placement of both levels, the partition views and the early
sign-off, with ``make ci-flow ci-early test-check``. The top's core clock had missed by 55.6 ps in R02.

The worst top paths had run from the bank output registers into crossbar stage 1 through 10 to 12
BUFx2 and BUFx3 in a row, about 370 ps of wire, while the next cycle carried 40 um: the stage 1
register sat beside its stage 2 register. Repair priced area at its default and left every flop at
SDFHx1. Three changes followed: a lower area price at the top, so that repair sizes and buffers the
long nets; scan flops released for sizing after the swap; and a 40 um fence for each lane's stage 1
registers halfway between their banks and the lane's stage 2 strip. Fences for the write queues made
timing worse (+32 ps against +76 ps) and were not kept. The flow also gained the macro legality and
supply checks, which found the scan output buffers of both levels without a supply connection.

=============== ============================ ============================
Figure          sfd_lane                     pewee_sfd
=============== ============================ ============================
cells           25,755 synthesized, 29,300   32,159 synthesized, 57,003
                placed                       placed
setup at SS     rate_a +38.6 ps, core_clk    core_clk +41.6 ps, pclk
                +163.2 ps, rx_wclk +274.5 ps +3264 ps, rx_wclk +415 ps
TNS             0                            0
hold SS, FF     met                          met
floorplan check 39 of 39                     45 of 45
early sign-off  PARTIAL, nothing failed      PARTIAL, nothing failed
=============== ============================ ============================

Not run: clock tree, routing, parasitics, the full sign-off. The landed RTL went back to CORE_SLOTS = 8
(R05), so the partition of the landed commit is about 4,500 cells smaller than this run's.
