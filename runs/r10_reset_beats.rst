R10: beats around a loop reset, and the scoreboard at ten slots
================================================================

The top bench failed ``reset_core`` and ``reset_lane``: after a reset, a lane compared a whole pattern
against expected entries shifted by four. Two faults met there.

The design took beats while the loop was in reset. The synchronized loop reset reaches ``sfd_pat_in``
through a copy registered one cycle later, and ``pat_ready`` is a register behind that copy, so it stayed
high for up to two core edges after ``core_rst_n`` or ``lane_rst_n`` was asserted. Beats that moved at those
edges were then cleared by the reset. A source that had restarted its stream at the reset lost them:

    6814.6 ns: core_rst_n 0
    6815.3 ns: beat to lane 0 moved while reset asserted, 112 entries of the new stream queued
    6815.9 ns: beat to lane 1 moved while reset asserted, 172 entries of the new stream queued

``pat_ready`` is now the register ANDed with the synchronized loop reset, which falls as soon as either
reset is asserted. The interface description says so.

The bench booked a beat at the falling edge after the rising edge that moved it. A reset asserted between
the two restarted the bench's stream first, so a beat of the old stream took four entries of the new one
(``reset_lane``, second reset, where no beat moved during the reset). Beats are now booked at the edge that
moves them, a beat that moves while a reset is asserted fails the run, and ``pat_ready`` must be low from
the first falling edge of a reset on (two edges were allowed before). With either fix alone both runs still
fail.

At ``CORE_SLOTS`` = 10 every top run misfiled records. The bench kept its expected records in
``expect_q[LANES][CORE_SLOTS][$]``. Verilator 5.046 turns a push onto a queue of a non-power-of-two
dimension into a push onto a temporary that is copied into the element and not cleared between the pushes
of one call, so each record of a harvest also landed in the queues of later slots. The dimension is now
``MAX_SLOTS`` (16), as in the partition bench. A run ``switch`` was added: rate A, lanes idle, rate B, back
to A, then at least 500 packets a lane, using ports only.

===================================== =========================== ===========================
Run (Verilator)                       before                      after
===================================== =========================== ===========================
top bench, K = 8                      8 of 10 runs pass           11 of 11 pass
top bench, K = 10                     0 of 10                     10 of 10, switch not run
partition bench, K = 10               10 of 10                    10 of 10
===================================== =========================== ===========================

K = 10 was set in copies of ``sfd_lane.v`` and of both benches, outside the repository; the landed
default stays 8.

Mutants of the top, now that its bench passes: 24 of 30 caught over all modules (80% against 85%) and 18
of 20 in control logic (two proved equivalent). Three survivors hold ``scan_mode`` stuck in the lane clock
muxes, which no functional run exercises; the others are the bank 0 write enable stuck at 1, two bits of
lane 0's feed, a constant of the APB state machine and the elastic buffer's write reset in
``wr_remaining``. They stand in the pending list until better tests catch them.

The simulator's four-state runs ``drain``, ``apb`` and ``fail_burst`` passed, with no unknown on
``fail_valid``, ``pat_ready``, ``pready``, ``pslverr`` or ``irq`` after reset; the unknown
``fail_valid`` of R05 did not appear. The other runs were not simulated in four states.
