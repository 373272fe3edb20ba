R08: reset share of the partition
=================================

R07 left a miss of 36.9 ps on the bound of the raw ``lane_rst_n`` through the pin of ``u_lane3``: the
top bounds the whole path by one core period, 677.9 ps, and the partition kept 700 ps of its own for
the reset into its lane and rx_wclk synchronizers. Every domain of the partition now keeps the core
share of 377.9 ps. The flow and the early sign-off of both levels were run again from synthesis with
``make ci-flow ci-early`` on commit c0027a9 (K = 8).

=============== ============================== ==================================================
Figure          sfd_lane                       pewee_sfd
=============== ============================== ==================================================
cells           22,962 synthesized, 25,688     32,159 synthesized, 56,538 placed
                placed
utilization     62.0% after scan, 65.5% placed strip 13.6%; channels 9.4 um; 756.0 x 151.2 um
setup at SS     rate_a +73.2 ps, core_clk      core_clk +48.3 ps, reset pins +41.5 ps
                +204.0 ps, rx_wclk +300.1 ps   (rate_a), rx_wclk +412.4 ps, pclk +3179 ps
TNS, hold       0; hold met at SS and FF       0; hold met at SS and FF
early sign-off  PARTIAL, nothing failed        PARTIAL, nothing failed
=============== ============================== ==================================================

The reset paths inside the partition still meet (the lane reset synchronizer at +284 ps). The top's
core clock came out at +48.3 ps in this run against -47.7 ps in R07 with the same RTL and top
scripts; only the partition's views changed. Placement of the top therefore varies by about 100 ps
with small changes of the partition's abstract, which the next stage must bring under control before
the clock tree.
