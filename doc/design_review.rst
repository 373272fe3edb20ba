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
     - ``lane:test=resets`` (the partition's sign-off, run R12). ``top:test=reset_core`` and
       ``top:test=reset_lane`` pass on the RTL in the sign-off bench and in the four-state simulator and
       Verilator at seeds 1 and 2. All 12 runs pass on the routed netlists of run R13a (seed 1).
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
       clock in func_a, func_b or shift. Run R12: the partition's sign-off meets hold in every mode
       (+9.6 ps at FF), the top's final flow report meets hold at FF (+6.2 ps), and the top's sign-off
       passes its ``constrained`` check and its shift mode.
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
     - The insertion-delay script on the routed top at SS in every mode, run R12: at most 599.1 ps
       (scan_clk) against 640, the partition's share at most 293.7 ps against 370.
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
     - ``lane:test=drift`` at the minimum header spacing. No run reaches cause 4: after a flush the
       elastic buffer drops words until FLUSH = 0 has reached ``rx_wclk`` and fills to 8 words before it
       reads, so the first header comes after the shadow set is loaded (Verification checks of the
       project, section Not covered).
   * - D1
     - low
     - ``presetn`` abandons a write to a lane's ``CTRL`` after its request reached the lane: the lane's
       FLUSH changes but the top's copy, updated on the acknowledge, does not, so the lane feed and the lane
       disagree until the next write.
     - The specification's Flush section states it: software writes ``CTRL`` of every lane again after an
       APB reset, with the value it last wrote there.
     - ``top:test=reset_apb``: ``presetn`` falls 30 ns into the access phase of a write of FLUSH to lane
       1's ``CTRL``. Lane 1 then reads FLUSH set while ``LANE_STATE`` shows the top's copy clear. ``CTRL``
       written again (FLUSH set, then clear) flushes both sides, and lane 1 compares its records again.
       Passes on the RTL at seeds 1 and 2 in the four-state simulator and in Verilator, and in the
       sign-off bench. All 12 runs pass on the routed netlists of run R13a (seed 1). In the four-state simulator at seeds 1 and 2
       the step also passes with the reset 16 to 40 ns into the access phase. At 4, 8 or 12 ns the write
       does not reach the lane, and at 45 or 50 ns the acknowledge returns first and the top's copy
       follows. Either fails the run.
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
     - One generator state for each process that draws: the runs' own steps, the beat driver, the
       ``fail_ready`` driver and each lane's pattern generator, all seeded from ``+seed``. The beat and
       ``fail_ready`` drivers draw the same number of values every cycle, a flipped bit's index is drawn
       into a variable before it is used, so that it is drawn once, and the pattern generator runs on the
       rising edge, apart from the falling edge at which the beat driver and the runs' steps act. The
       testbench's clocks are two-state. As four-state variables they fell from unknown to 0 at 0 ns,
       which the four-state simulator took as a falling edge, so its beat and ``fail_ready`` drivers drew
       once more than Verilator's. An APB access that would start exactly on a
       falling ``pclk`` edge waits for the next one, and the write loops of the apb and scan runs stop
       between clock edges, because simulators differ in whether an edge of the same time has passed.
     - Every run prints a signature of the SerDes words, beats and ``fail_ready`` values that it drove.
       On the RTL every run passes at seeds 1 and 2 in both simulators, and seeds 1 and 2 give different
       signatures in each of the 12 runs.
       At seeds 1 and 2 Verilator and the four-state simulator give the same signature in all 12 runs, and
       the sign-off bench's Verilator runs at seed 1 give the same ones too. The earlier run idle_lane found
       a bench fault only in the four-state simulator (run R11), and its failures on the netlists from
       random starts 1 and 3 (R11) were another bench fault, a layout rewritten while a lane could still
       name it (R12).
   * - D4
     - low
     - The top testbench's apb and fail_burst runs expect no drop, and its drop tracking assumes that the
       record FIFO never fills, although both can happen under legal traffic.
     - The model's drop flags now count everywhere, and a record FIFO that may be full is taken into
       account. The bench flags every record of a lane as droppable while the lane's records that are
       neither delivered nor dropped, with the other records of the same word and eight more for the
       FIFO's pointer crossing, could fill the 32-record FIFO and stall the merge, and for 4 K lane cycles
       after. A flagged record that never comes counts as a drop, every record that comes is still
       compared in its slot's order, ``DROPS`` must equal the drops counted, and the DROP bits of
       ``IRQ_STATUS`` must name the lanes that dropped. The overflow of fail_burst no longer accepts any
       loss, only that of flagged records. fail_burst had read ``DROPS`` while its burst was still
       leaving the lanes. It now waits until every word of the burst is sent and every record is in.
     - ``top:test=fail_burst``: no record lost in the burst. The overflow drops 455 records, all flagged
       (of 1,132 flagged) and all counted in ``DROPS``, at seeds 1 and 2 in both simulators.
       ``top:test=apb`` expects the DROP bits of the lanes that dropped. Every run passes on the RTL at
       seeds 1 and 2 in both simulators. All 12 runs pass on the routed netlists of run R13a (seed 1). In the four-state simulator at
       seeds 1 and 2, fail_burst fails with 10 or 11 records lost in the burst on each lane when the
       collector takes one record a cycle (a copy of the RTL). It also fails on three testbench edits: a
       flagged burst record withheld from the scoreboard (lost in the burst), one drop more counted by the
       scoreboard after the overflow (``DROPS`` differs), and an unflagged record withheld in the overflow
       (missing, and no merge order drops it). The possibly full FIFO is judged from every record not yet
       out of the fail stream, those in the top's fail logs included, so while the logs hold records more
       records are flagged than the FIFO's fill allows.
   * - D5
     - low
     - Two of the top's mutants cannot be caught at its ports with the project's RAM model: bank 0's
       write enable stuck at 1 (the model returns the old word and a row is read again only after it was
       rewritten) and lane 0's unread flag of bank 7. Four partition mutants survive, among them the first
       stage of a reset synchronizer never reset, which only releases the lane one cycle earlier.
     - The top bench's scan run (``scan_mode`` held, ``scan_clk`` alone, entered from rate B) catches six
       former survivors. Four survive: a lane 2 schedule shadow core bit, lane 0's unread flag of bank 7,
       bank 0's write enable stuck at 1 and one lane 3 elastic-buffer write condition.
     - Top mutants 90% (27 of 30), control 95% (19 of 20), run R12. With the testbench of R13 (the RTL of
       commit 0b5f118), control 100% (20 of 20): run reset_apb now catches the lane 3 elastic-buffer write
       condition. Three survive: the lane 2 schedule shadow core bit, lane 0's unread flag of bank 7 and
       bank 0's write enable stuck at 1.
   * - D6
     - medium
     - The APB state machine read the lane reset from its reset synchronizer, which asserts at any point of a
       ``pclk`` cycle. With ``lane_rst_n`` asserted near an edge during a lane access, the state, ``pready``
       and ``pslverr`` registers could take different values (WAIT to DONE with ``pready`` low), and the bus
       would hang until ``presetn``.
     - Fixed after the RTL freeze. The state machine reads a two-flop copy of ``lane_rst_n`` in ``pclk``,
       which is asserted and released on ``pclk`` edges. A lane access that ``lane_rst_n`` cuts ends with
       ``pslverr`` by the fourth rising ``pclk`` edge after the assertion, and one that the lane
       acknowledged before the APB logic saw the reset ends normally.
     - Top testbench run reset_lane (an access cut by ``lane_rst_n``, accesses during the reset and in the
       first cycles after it): 22 of 22 runs pass. No run asserts the reset at a chosen point of the
       cycle.
   * - D7
     - low
     - The crossbar's assertion that an entry reaches the partition four cycles after its grant is disabled
       only by the synchronized core reset, which can start released. From a random start it fails at
       0 ns, before the reset has acted (Verilator with all ones or seed 2, and the simulator's random
       two-state start).
     - The assertion waits until a reset has been seen, and starts one edge after the flag is set: a random
       start can hold the crossbar's reset copy low at the first edge alone, at which its registers still
       hold their random values. Sign-off's netlist runs carry no assertions and its RTL runs start from
       zero, so neither sees it.
     - Found by a random-start run of the top bench on the RTL (R12). With the flag alone, the four-state
       simulator's random two-state start 1 still failed all 12 runs at the first ``core_clk`` edge
       (0.339 ns) on lanes 0, 2 and 3. With the check one edge later, random starts 1 to 4 (testbench seed
       1) pass all 12 runs with no assertion failure (R13).
   * - D8
     - high
     - An APB access whose setup phase met the first or second ``pclk`` edge after ``presetn`` rose found the
       APB registers still in reset behind their synchronizer. The state machine decided only in a setup
       phase, so in the access phase it never answered, and the bus hung until the master gave up.
     - The state machine takes up a transfer that it has not answered in its access phase as well. The
       write then lands after the two cycles of reset, with two, one or no wait cycles.
     - Top testbench run reset_apb_first, whose first access meets the first ``pclk`` edge after the
       release (seeds 1 and 2, ``+first_edge`` 1 to 3); on the RTL before the fix it ran into the
       testbench's limit of 301 wait cycles. A lane access in the first two ``pclk`` edges after
       ``lane_rst_n`` rises ends with ``pslverr``, as the interface description gives (Pewee-SFD
       interface, section APB).
