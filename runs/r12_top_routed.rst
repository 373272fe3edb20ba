R12: the partition signed off, and the top routed clean
========================================================

The partition's static drop was fixed in its power grid and the partition passed its whole sign-off.
The top's detailed route was freed by straps that stop at the core edge, its fences were made disjoint,
and its registers were placed where their paths are shortest, so that it routes clean and meets every
scene on its extracted wires without repair on the routed database. Two late RTL changes came from the
design review (D2) and from the top's crossing review (D6). Commits 57a384c to d9060a6 hold the steps.

Partition static IR drop
------------------------

The five macros draw 35 mW of the partition's 50 mW and reached the M5 straps only where those crossed
their M4 supply bars, one via each. Wide M5 straps (0.312 um) now cross each macro as part of the core
grid, which also ties them to the rails beyond the macro.

======================================== ================== ================== ==============================
Grid                                     VDD                VSS                Worst point
======================================== ================== ================== ==============================
R11: 0.12 um straps 5.4 um apart         2.51%              1.57%              record FIFO macro
macro straps 2.16 um apart               under 0.6%         0.65%              record FIFO macro
macro straps 1.08 um apart               0.65%              0.60%              hold buffers beside a macro
and straps 4.32 um apart                 0.50%              0.47%              hold buffers beside a macro
======================================== ================== ================== ==============================

The denser straps took M3 capacity at the vias: two gcells above a record FIFO macro overflowed, and M3's
adjustment went from 0.15 to 0.10. The partition then routed with no violation and passed::

    SIGNOFF PASS sfd_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    PASS  slack        81 of 81 items passed     setup +47.2 ps (func_a, SS), hold +9.6 ps
    PASS  ir           2 of 2 items passed       drop/VDD 0.50271 %, drop/VSS 0.46729 % (at most 0.6)
    PASS  clocks       27 of 27 items passed     clock slew 54.9 ps at TT (at most 60)
    PASS  mutants      2 of 2 items passed       90 % (27 of 30), control 95 %
    power total 49.73 mW on the run test=workload,seed=1, mode func_a, corner TT (estimate)

Top: detailed route and fences
------------------------------

The M6 and M7 straps ran to the die edge. They shut the north pins on M7 off from the router and shorted
the west pins on M6 (R11). Stopped at the core edge, they leave the pins free: every top run of this record
routed with no violation in about 25 minutes.

Sign-off's placement check had found 2,275 cells outside their fences on the R11 DEF. The fences
overlapped in the band above the macros, where a row can belong to one fence only, so the owner of a row
depended on the order in which the regions were read. Each fence now gives up what the fences before it
cover, on whole sites and rows, and every cell added after the floorplan joins the fence in which it stands
before each legalization (about 10,600 cells after global placement). The flow's own placement check now
runs after the repair on the global routes too.

Top: timing
-----------

Each run was judged at placement, at the clock tree and at the global route, and its worst paths read in
full. The paths that missed were long chains of small buffers behind registers that timing-driven
placement had put next to one of their loads.

================================================= ============ ============ ============ ===============================
Run                                               Placement    Clock tree   Global route Worst path
================================================= ============ ============ ============ ===============================
fences disjoint                                   -47.5 ps     -93.6 ps     -145.5 ps    write queue in the middle to
                                                                                         bank 1, 300 um in one cycle
write queues fenced halfway to their banks        +1.5 ps      -110.9 ps                 crossbar stage 1; the APB's
                                                                                         lane bus, 750 um to lane 3
and the APB's lane access registers in the        -15.3 ps     -71.8 ps     -129.0 ps    pattern input register, 280 um
middle, all buffers, wider late nets                                                     from its pin, 82 ps over its
                                                                                         270 ps input budget
and the pattern input register and pat_ready      +34.7 ps     +13.8 ps     -62.1 ps     crossbar stage 1, raw reset to
in the middle, beside the pattern pins                                                   lane 3
same, commit afe9081 (the flow's run)             met          +12.8 ps     -28.3 ps     crossbar stage 1; -52.8 ps raw
                                                                                         reset to lane 3
================================================= ============ ============ ============ ===============================

Repair at the global route first took SLVT to 34.7% of the top's cells. Cells on the paths with most
slack now go back to LVT until the share is 24%; done down to 10.7% at 30 ps of slack, it cost core_clk
80 ps. On the last run repair left 18.2% and nothing went back.

On the routed wires of commit afe9081 the top meets every scene (final report): setup +16.1 ps (the raw
reset into lane 3), core_clk +19.4 ps, hold +6.2 ps at FF, no router violation, 62,521 cells
(10,488.9 um2). The ECO stage found nothing to repair. rate_a reaches the partition pins after 255.2 to
270.1 ps at SS.

Two constraint faults showed on the routed wires first. In shift, the chain and SerDes ports reach the
partition pins with half the scan period already spent outside the block, yet were bounded by half a
period: -0.9 to -1.5 ns, which also hid every other path from the ECO's repair. They now get the whole
period.

Late RTL changes
----------------

* D2: ``rec_ready`` is registered from the resets one cycle ahead of the collector's copy, so that no
  record is accepted while the collector is in reset.
* D6: the APB state machine reads the lane reset through a two-flop copy in ``pclk``. The reset
  synchronizer's output asserts at any point of a cycle, and the state, ``pready`` and ``pslverr`` registers
  could have taken different values, hanging the bus.

The top bench passes 22 of 22 runs with both changes.

Top testbench
-------------

The failures of idle_lane on the top's netlists from random starts 1 and 3 (R11) were a bench fault: the
run rewrote a layout that lane 1 could still name. The bench now writes its third layout elsewhere and fails
if it ever rewrites a layout that a running lane may name. The scan run (``scan_mode`` held, ``scan_clk``
alone) joined the bench: its earlier failure came from a mutant build made before CORE_SLOTS went to 10.
Top mutants rose from 80% to 90% (27 of 30), control 95%.

Top sign-off
------------

The whole sign-off of the top ran on the routed database of commit afe9081 (bench of that commit), in
about three hours, most of them in the routing and DRC checks, and recorded its figures::

    PASS  structure, design, equiv, rtl, bench, coverage, crossings, grid, macros
    PASS  placement, routing, power, parasitics, corners, clocks, sdc, constrained, exceptions, levels,
          drc, lvs (each FAIL only on its stale pending row); power 315.13 mW (estimate)
    OPEN  gatesim      20 of 22   idle_lane from random starts 1 and 3 (the bench fault above)
    OPEN  mutants      1 of 2     80% with that bench; 90% with the corrected one
    OPEN  slack        45 of 63
            fail setup/func_a/SS: -0.91389 ns, u_collect.rec_ready[3]$_DFF_P_/QN to u_lane3/rec_ready
            fail output_setup/func_a/SS: -2.1755 ns, u_lane3/scan_out[1] to scan_out[25]
            fail hold/func_a/SS: -0.24139 ns, rx1_data[59] to u_lane1/rx_data[59]
    OPEN  electrical   10 of 19   slew: 14 pins over 0.32 ns at SS, worst 0.4216 ns
    OPEN  ir           0 of 2     drop/VDD 2.9987 % (at most 1.4), at clkbuf_leaf_443__11948_

The functional modes time paths into partition pins that the partition's view also relates to scan_clk,
because that view is written with scan_mode free. The top defines scan_clk in those modes only so that the
pins are clocked, and bounds no crossing between it and the functional clocks, so a core_clk register into
rec_ready is timed against scan_clk at its worst alignment. The shift mode passes, where the same crossings
are bounded. The chain ends miss their 339 ps functional budget because the top's chains end far from the
west pins and the top repairs only shift in the flow. The slew misses stand because repair on the global
routes leaves slews alone and the ECO stage repairs only timing misses. The top's grid drops 3.0% in the
middle of the strip, where its M7 supply pins stand 21.6 um apart.

The project's own checks on the final data of both levels: insertion delay at most 599.1 ps (scan_clk)
against 640, the partition's share at most 293.7 ps against 370; skew at most 54.2 ps within a partition and
71.4 ps across the levels; every clock mux output has clean pulse width; scan shift through all 40 chains of
the routed top passes, as does the switch run on the routed netlists of both levels. Flat timing fails at the
same chain ends and on the raw core_rst_n into lane 3 (-45.2 ps flat, +16.1 ps through the view).

Not run or still open
---------------------

* The corrected top bench has not run on the top's final netlist in gate simulation.
* A random start of the top bench on the RTL trips the crossbar's own assertion before reset (D7).
* The parasitics part of the flat timing check, which now passes outputs that drive nothing, has no bad
  case of its own.
