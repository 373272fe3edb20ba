R02: first placement of both levels
===================================

The partition was placed at K = 8 from the netlists of R01, then its LEF and its SS, TT and FF timing
views were written from the placed database, one session per corner, and the top was placed against
them. Clocks are ideal at this stage; timing uses 5% OCV, the locked uncertainty and the scan flops.

================= ====================================== ========================================
Figure            sfd_lane                               pewee_sfd
================= ====================================== ========================================
outline           179.0 x 44.0 um die                    756.0 x 151.2 um (5.00:1)
cells             21,248 synthesized, 24,081 placed       31,850 synthesized, 54,852 placed
utilization       62.0% after scan, 65.4% placed  strip       13.5%
setup at SS       all clocks met (rate_a +30 ps)         core_clk -55.6 ps (6 endpoints),
                                                         rate_a -248 ps, pclk -539 ps
hold at SS and FF met                                    met
scan chains       8 (6 lane, 1 rx_wclk, 1 core)          8 (7 core_clk, 1 pclk)
================= ====================================== ========================================

Findings and what followed:

- The partition's register files are not turned: their supply bars are horizontal M4, which only the
  partition's vertical M5 straps can cross. The core edge sits on a 2.16 um grid so that the macros' M4
  pins land on tracks; at 1.35 um the router found no access to 778 macro pins. A trial route of this
  placement with 30 um pin-facing channels had no violations, where 16 um channels overflowed.
- At the top, unconstrained placement pulled the arbiter's address registers and the banks' output
  registers hundreds of um towards their loads. Fences now keep each bank's output register and write
  queue in its pair's channel, the arbiter and feeds in the middle and crossbar stage 2 below its
  partition.
- The core_clk miss is crossbar stage 1 into stage 2, driven through chains of weak buffers; it moved
  between -4 and -156 ps with the fences.
- rate_a -248 ps: the top's 1000 ps bound to the partition's configuration pins was added to the
  partition view's own setup of up to 773 ps. The bound of the crossing was split between the levels
  (see R03).
- pclk -539 ps: the APB port-to-port path of R01, placed before the APB change.
