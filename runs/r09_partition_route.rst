R09: first routing of the partition
===================================

The partition was taken from its R08 placement through the new clock tree, route, final and GDS
stages, and its views were written again from the routed database. Each stage was judged before the
next one started, and sign-off's slack, electrical, clocks, routing and drc groups were run on the
routed database (``--only``, not a whole run). The flow files are those of commit 213a45a.

The first global route overflowed on 7,174 gcell edges, nearly all horizontal, around the record
FIFO pair and in the 2.16 um margin under the mask FIFO macro. The strip is 4.3 times as wide as it
is tall and its east-west demand is 1.4 times the north-south, while M2 and M4 had been reduced to
half and two thirds of their tracks. With the horizontal layers and M5 at their full capacity and
0.15 on M3 the route had no overflow, and setup on the global routes, which had followed the detours
to -67 ps, came back to about zero. The detailed route then ended with no violation.

The first sign-off of the routed database failed three items, each fixed in the flow:

============================ ================================ ==========================================
Item                         Before                           Fix and after
============================ ================================ ==========================================
electrical port_buffers      48 ports meet logic unbuffered   every switching port gets a buffer before
                                                              the tree (191 buffers); passes
slack hold/shift/FF          -3.7 ps, exp_data[48] to         repair also times shift.sdc as scenes of
                             u_exp_fifo.write_data[48]        its own at SS and FF; +8.1 ps
clocks slew at TT            97.4 ps against 60 ps, BUFx4f    BUFx4f left out of the tree, slew bound
                             leaves with 38 to 41 registers   50 ps; 56.4 ps
============================ ================================ ==========================================

The flow's constraints count the expected-data inputs from the core_clk mean, while in shift they
count from the scan_clk mean of the lane registers, about 30 ps earlier, so the miss was invisible to
repair until the shift constraints were timed too. The macros' clock pins are taken off before the
tree and hung on the nearest leaf afterwards, found as clock network pins because the register files'
write clock is no register clock in their Liberty.

=================== ============ ============ ============ =============== ==================
Stage               rate_a (SS)  core_clk     rx_wclk      hold FF         report
=================== ============ ============ ============ =============== ==================
placement (R08)     +73.2 ps     +204.0 ps    +300.1 ps    +10.2 ps        place.rpt
clock tree          +60.6 ps     +136.7 ps    +240.2 ps    +10.1 ps        cts.rpt
global route        +18.2 ps     +108.0 ps    +103.1 ps    +7.5 ps         route.rpt
final, extracted    +36.9 ps     +124.4 ps    +83.7 ps     +8.0 ps         final.rpt
=================== ============ ============ ============ =============== ==================

At the end the partition had 27,770 cells (4,325.3 um2, 4.0% SLVT, 167 clock cells), no overflow and
no router violation. Insertion from the pins at SS was at most 252.7 ps (scan_clk) and 236 ps
(rate_a, through the glitch-free mux) against 370 ps, and skew at most 38.6 ps a clock against 60 ps.
Sign-off reported setup +42.3 ps, hold +7.6 ps at FF, clock latency 216 ps, skew 26 ps, port skew
15 ps and clock slew at TT 56.4 ps; routing and drc passed, drc on 36 of 90 windows with the rules
that stock blocks also break left unjudged by the command.

Two faults of the plan's targets were seen on this database and fixed in R10: cells, taps and macros
filled 72% of the core against the specification's 62%, because the outline had been sized from the
area after scan, and hold repair had swapped 2,313 flops to RVT and 82 to SLVT against the plan's
LVT flops. Not run: LVS, power, IR, antenna, grid, placement and the function and logic groups.
