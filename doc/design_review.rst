Pewee-SFD design review
=======================

The plan was reviewed against the requirements by reading alone, by reviewers who had no part in it. They
worked concrete cases through it and reported only faults that they could show. A second reading of the
plan added the cases S1 to S6. Each finding below was fixed in the specification, and each has a test or a
run that shows it closed. Bench runs are named by their plusargs: ``lane:`` for the partition bench and
``top:`` for the top-level bench.

.. list-table::
   :header-rows: 1
   :widths: 5 7 38 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - With an input register in front of each bank as well as an output register, a bank request reaches
       the expected FIFO in seven core cycles, one more than the credit loop allows.
     - The macro's own address capture is the first stage, fed by the arbiter's registered grant. No bank
       input register.
     - RTL assertions: every ``exp_valid`` follows its registered grant by exactly four cycles at the top,
       and every FIFO write follows the boundary register by one cycle in the partition. All ``top:`` runs
       exercise them. Placed SS timing of arbiter to macro pins and macro to bank register.
   * - R2
     - high
     - An arbiter at each bank, far from the feeds: lanes that lose have already issued their next entry,
       which overtakes the lost one. Waiting for a registered grant instead halves the read rate.
     - One arbiter beside the feeds; the grant is seen in the same cycle; a lost entry is repeated and the
       next is issued only after a grant.
     - ``top:test=collide``: four lanes released in the same cycle with equal pointers and high-collision
       traffic, entries in order, no false fail, lane rate 100.
   * - R3
     - high
     - One ``pat_ready`` for all lanes: a lane that stops consuming blocks the stream and the other three
       run dry.
     - ``pat_ready[3:0]``, one bit per lane.
     - ``top:test=idle_lane``: lane 3 idles for 2 us while lanes 0 to 2 keep a lane rate of 100.
   * - R4
     - high
     - ``fail_ready`` captured in a flop: the output register can only change a cycle after a transfer, so
       records repeat or the stream halves.
     - ``fail_ready`` reaches the output register's load enable through a few gates; its budget is 250 ps.
     - ``top:test=drain``: 64 records queued with ``fail_ready`` high give one distinct record each cycle.
       SS timing of the ``fail_ready`` path.
   * - R5
     - high
     - ``lane_rst_n`` alone with the expected FIFO full leaves the feed without credits forever, or with a
       pointer inside an aborted pattern; ``core_rst_n`` alone is the mirror case.
     - The expected-data loop is reset as one unit by either reset, synchronized into each domain.
     - ``lane:test=resets`` passes. ``top:test=reset_core`` and ``top:test=reset_lane`` fail on a record
       with a random fail vector after the reset, and are listed in signoff/pending.
   * - R6
     - medium
     - Handshake ends reset on one side only: after ``lane_rst_n`` a stale request replays the last write;
       after ``presetn`` a stale interrupt request sets a sticky bit again.
     - Four-phase configuration handshake reset on both sides by either reset; the top holds ``cfg_req``
       low and every ``irq_ack`` high while ``presetn`` is in reset; a refused access never lands.
     - ``top:test=reset_apb``; ``lane:test=handshake``.
   * - R7
     - medium
     - A corrupted header: the pattern never starts, and every later pattern is compared with the wrong
       expected entries.
     - Framing errors stop the lane and raise a sticky interrupt; the lane's flush bit recovers it.
     - ``lane:test=framing``; ``top:test=flush``.
   * - R8
     - medium
     - A glitch-free mux built from clock gates whose enables are held by case analysis passes no rising
       edge in the timer, leaving the lane domain untimed.
     - Falling-edge select flops and AND/OR cells; the flow leaves ``scan_en`` and ``scan_mode`` free.
     - The early sign-off's ``constrained`` check on the placed partition: no register clock pin without a
       clock in func_a, func_b or shift. Shift hold at FF in the full sign-off (not run yet).
   * - R9
     - medium
     - A layout read from the one-port table after its header reaches the last slot about K words late.
     - A shadow set loaded ahead and copied at the header; layouts named by the previous header.
     - ``lane:test=layouts``: back-to-back patterns of different layouts with a fail in the last slot's
       first packet.
   * - R10
     - medium
     - K cores failing in consecutive minimum packets make K records a lane cycle against one written, and
       the losses are not counted.
     - Two-record queue in every slot, drops counted where they happen.
     - ``lane:test=layouts``: all K cores failing in consecutive minimum packets; records delivered plus
       ``DROPS`` equal the model's records, and no record is lost that no round-robin order could drop.
   * - R11
     - medium
     - Single-port fail logs with one read a cycle for the drain leave one write a cycle, so a four-lane
       burst is dropped in the lanes.
     - Two writes a cycle, one per log; writes win over reads.
     - ``top:test=fail_burst``: 400 records in 100 ns with ``fail_ready`` high, no drop, per-lane order kept.
   * - R12
     - medium
     - LVT clock cells: trunk, mux and partition tree add up to 658 to 705 ps against 640.
     - SLVT clock cells, M7 trunks, 270 ps at the top and 370 ps in a partition.
     - The insertion-delay script on the routed design at SS in every mode (not built yet: routing is the
       next stage).
   * - S1
     - high
     - A shared two-beat write buffer that writes its oldest beat first completes 7 beats in 12 cycles when
       four lanes each read two banks every three cycles, so the lanes underrun after about 4,600 words.
     - A four-entry write queue at each bank; ``pat_ready`` from the queues' space; an entry counts as
       written only when no older entry of its lane for that bank is queued.
     - ``top:test=workload`` measures over more than 6,000 words a lane.
   * - S2
     - high
     - A pattern of five expected entries: the beat holds eight, and the unspecified filler shifts every
       later comparison.
     - W is a multiple of four; the source sends filler words with a zero mask, and the framer consumes
       them as payload.
     - ``lane:test=drift``: patterns whose packets end inside the last beat, filler words masked.
   * - S3
     - high
     - After an expected-data underrun the next word is compared with the late entry, and every later one
       is one entry off.
     - An empty expected FIFO at a payload word is a framing error (cause 5), recovered by flush.
     - ``lane:test=underrun``: entries withheld until a payload word finds the FIFO empty; cause 5, no
       false record, clean compare after flush.
   * - S4
     - medium
     - With no limit on frequency offset or pattern length, the elastic buffer overflows in a long pattern.
     - At most 200 ppm and 8192 payload words; levels kept between 6 and 10; at least 4 idle words between
       patterns.
     - ``lane:test=drift``: 200 ppm offset over patterns of 8192 words.
   * - S5
     - medium
     - ``presetn`` alone resets the rate select and switches running lanes from rate B to rate A.
     - ``CTRL.RATE_SEL_B`` is reset only by ``lane_rst_n``.
     - ``top:test=reset_apb`` reads the rate select back after ``presetn``.
   * - S6
     - medium
     - One-packet patterns bring the next header before the shadow set of its layout is complete.
     - Minimum header spacing K + 4 lane cycles (met by W of 16 or more); an early header is a framing
       error (cause 4).
     - ``lane:test=drift`` at the minimum header spacing, and ``lane:test=flush`` with a header that
       arrives right after a flush, before the shadow set is loaded (cause 4).
   * - D1
     - low
     - ``presetn`` abandons a write to a lane's ``CTRL`` after its request reached the lane: the lane's
       FLUSH changes but the top's copy, updated on the acknowledge, does not, so the lane feed and the lane
       disagree until the next write.
     - Open. Software must write ``CTRL`` of every lane again after an APB reset; the specification's Flush
       section is to say so.
     - Not tested yet.
   * - D2
     - medium
     - ``rec_ready`` lags the collector's reset copies by up to two core edges, as ``pat_ready`` did before
       run R10, so a record can move in the cycles after a loop reset is asserted and then be lost.
     - Fixed after the RTL freeze. ``rec_ready`` is registered from the synchronized resets one cycle ahead
       of the collector's copy, so it is low in every cycle in which the collector or the lane's record FIFO
       is in reset. Records may still be lost across a reset, as the specification allows.
     - The top testbench passes every run with the change (22 of 22). No assertion checks the rule yet.
   * - D3
     - low
     - The top testbench draws every random choice of several processes from one generator on the same
       clock edge, so two simulators see different traffic, and the seed plusarg does not change it.
     - Open. One generator state for each process.
     - The run idle_lane found a bench fault only in the four-state simulator (run R11). Its failures on
       the netlists from random starts 1 and 3 (R11) were another bench fault, a layout rewritten while a
       lane could still name it, which the reshuffled traffic of a random start exposed (R12).
   * - D4
     - low
     - The top testbench's apb and fail_burst runs expect no drop, and its drop tracking assumes that the
       record FIFO never fills, although both can happen under legal traffic.
     - Open. The checks are to take the model's drop flags and a full record FIFO into account.
     - Not tested yet.
   * - D5
     - low
     - Two of the top's mutants cannot be caught at its ports with the project's RAM model: bank 0's
       write enable stuck at 1 (the model returns the old word and a row is read again only after it was
       rewritten) and lane 0's unread flag of bank 7. Four partition mutants survive, among them the first
       stage of a reset synchronizer never reset, which only releases the lane one cycle earlier.
     - The top bench's scan run (``scan_mode`` held, ``scan_clk`` alone, entered from rate B) catches six
       former survivors. Four survive: a lane 2 schedule shadow core bit, lane 0's unread flag of bank 7,
       bank 0's write enable stuck at 1 and one lane 3 elastic-buffer write condition.
     - Top mutants 90% (27 of 30), control 95% (19 of 20), run R12.
   * - D6
     - medium
     - The APB state machine read the lane reset from its reset synchronizer, which asserts at any point of a
       ``pclk`` cycle. With ``lane_rst_n`` asserted near an edge during a lane access, the state, ``pready``
       and ``pslverr`` registers could take different values (WAIT to DONE with ``pready`` low), and the bus
       would hang until ``presetn``.
     - Fixed after the RTL freeze. The state machine reads a two-flop copy of ``lane_rst_n`` in ``pclk``,
       which is asserted and released on ``pclk`` edges. An access to a lane in reset still ends with
       ``pslverr``, two ``pclk`` cycles after the reset is asserted at the latest.
     - Top testbench run reset_lane (an access cut by ``lane_rst_n``, accesses during the reset and in the
       first cycles after it): 22 of 22 runs pass. No run asserts the reset at a chosen point of the
       cycle.
   * - D7
     - low
     - The crossbar's assertion that an entry reaches the partition four cycles after its grant is disabled
       only by the synchronized core reset, which can start released. From a random start it fails at
       0 ns, before the reset has acted (Verilator with all ones or seed 2, and the simulator's random
       two-state start).
     - Open. The assertion is to wait until a reset has been seen. Sign-off's netlist runs carry no
       assertions and its RTL runs start from zero, so neither sees it.
     - Found by a random-start run of the top bench on the RTL (R12).
