R01: first synthesis and the slot count
=======================================

Both levels were synthesized at the specification's periods (core_clk 677.9 ps, rate A 1000 ps) with the
slow-corner libraries, registers kept by name and LVT flops that have scan twins. The top level reads the
partition as a black box. Figures are synthesis estimates with ideal clocks.

========================= ======== ========= ============ ==================================
Run                       Cells    Flops     Area (um2)   Worst slack (estimate)
========================= ======== ========= ============ ==================================
sfd_lane, K = 4           15,006   4,220     3,031
sfd_lane, K = 8           21,248   5,932     4,100        rate_a -5 ps (-35 ps with 1.10 derate)
sfd_lane, K = 10          25,958   6,788     4,684
pewee_sfd (own cells)     31,850   10,138    19,097       pclk -456 ps, core_clk -1 ps
========================= ======== ========= ============ ==================================

Each slot costs about 1,800 cells on top of about 7,700 for the rest of the lane. The plan estimated
5,500 cells a slot and 64,000 a partition; no slot count in the accepted range comes near that, and no
logic is added to reach a size. The sizing rule therefore gives CORE_SLOTS = 10. The partition bench
passes at 10, but the top bench then fails in all ten runs with records that its scoreboard files under
the wrong slot (R05), so the landed RTL keeps CORE_SLOTS = 8 and the change to 10 stays open in
signoff/pending until the top bench runs at 10.

The pclk miss came from ``prdata`` and ``pready``, which were combinational from ``paddr``. With 5 ns of
input and 5 ns of output budget in a 10 ns period nothing is left, so the APB slave was changed to decide
its response in the setup phase and drive the outputs from flops.
