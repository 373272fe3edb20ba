R18: repairs at the flush, reset and fail-stream rules, new layouts of both levels
==================================================================================

Seven faults broke rules of the specification and the interface on legal input. The RTL was mended, a
run of the project's testbenches was added for each that fails on the RTL of commit 3566b45 and passes on
the mended RTL, and both levels were laid out again from the sources.

The faults and their mends
--------------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - What happened
     - Mend
     - Runs
   * - 1
     - words that arrived before or during a flush or core reset stayed in the elastic buffer and were read
       after it as words outside a pattern (STATUS 0x26, framing error, the next pattern not compared)
     - both sides of the elastic buffer held empty, pointers at 0, while a reset or FLUSH is seen in their
       own clock, the read side until the write side's FLUSH has come back
     - lane hold_words
   * - 2
     - the write side left a reset about five ``rx_wclk`` cycles late, took a header at the fourth edge for
       words between patterns and dropped idle-coded payload: false records, no framing error
     - ``core_rst_n`` through its own synchronizer in ``rx_wclk``, and no clear register between the lane
       clock and the write side
     - lane reset_start
   * - 3
     - the expected FIFO dropped entries taken at the third and fourth ``core_clk`` edges after a reset
     - its FLUSH synchronizer reset by the lane reset alone
     - lane reset_start
   * - 4
     - the top's FLUSH copy decoded ``paddr[1:0]``: a write to 0x501 or 0x502 left it wrong, and a lane
       starved
     - ``cfg_addr`` carries ``paddr[7:2]`` with its low bits 0
     - top flush_chain
   * - 5
     - a core reset during a flush raised ``pat_ready`` for one cycle and lost a beat
     - the four FLUSH copy synchronizers reset by the lane reset alone
     - top flush_chain
   * - 6
     - with full fail logs a third of the fail stream's cycles moved no record
     - the collector counts freed rows a cycle later, so that its write lands beside a read of the other log
     - top drain_full
   * - 7
     - Gray pointers from ``core_clk`` into the lane clock were bounded by one lane period
     - one core period in every mode, in the flow and in the flat timing check
     - none

Each new run was seen to fail on the RTL of 3566b45 (Verification checks of the project, section Flush,
reset and fail stream runs): fault 1 left records of the next pattern missing, fault 2 gave false records
(core 2, pattern 893), fault 3 an unexpected record and the assertion ``a_write_after_input``, faults 4
and 5 ``pat_ready[1]`` high while the lane was flushed, and fault 6 666 of 2,000 cycles with no record.
Three existing runs were timed to the rules as the documents now give them: the partition's flush run
takes a header of its train after FLUSH = 0 and stops at cause 5, its reset_core_first run sends entries
from the third ``core_clk`` edge, and the top's reset_lane_first makes its first access at the third
``pclk`` edge. The sign-off allows twelve runs a bench, so the seven runs were folded into four.

The layouts
-----------

Synthesis and every layout stage ran from the sources on 8 threads a stage. Four changes to the flow and
one to the sign-off configuration came out of the runs:

- The crossing check refused the first mended elastic buffer, whose hold cleared its pointer
  synchronizers between their two stages. They keep their own resets now, since the other side's pointer
  sits at 0 for longer than two stages in every hold.
- The partition's detailed route stopped at 209 violations in six rounds at three crowded places beside
  the FIFO macros, with no overflow in the global route. The route stage calls the router again while
  violations remain; on the same global route the second call ended with none.
- The partition's outline was derived again from each synthesis, and the mended RTL's 6 um2 more after scan
  rounded to one more row: a die of 10,486 um2, over the specification's 10,476, which the sign-off's goal
  check refused. The partition now keeps the outline of the RTL freeze, 187.758 x 50.220 um of core.
- On that outline the top's tree left a whole branch of pattern input registers 50 ps after the port
  registers' mean arrival at SS. Shift then needed hold padding at their inputs, ten buffers on
  ``pat_data[298]``, that cost setup at SS: the final stage read -19.6 ps at ``u_pat_in.in_data[298]``,
  the port skew +50.0 ps. Every leaf within the ECO's 40 um reach was as late as theirs. With a reach of
  80 um the ECO stage's own repair met setup and hold, and the port skew came to 31.1 ps.
- The top's sign-off configuration lists ``paddr[1]`` and ``paddr[0]`` as unread inputs.

Two trials were not kept: a buffer at the centre of far loads fed from the level above, and a bound of
50 um between tree cells, each built at the clock tree stage. Both made the top later overall and missed
setup at global route (-19.9 and -14.6 ps).

============================================ ================ ================ ================
Final stage report                           partition        top, reach 40 um top, reach 80 um
============================================ ================ ================ ================
setup, SS                                    +55.2 ps         -19.6 ps         +12.1 ps
hold, FF                                     +8.5 ps          +7.4 ps          +9.9 ps
router violations                            0                0                0
port skew of ``core_clk``, SS                -                +50.0 ps         +31.1 ps
cells                                        32,004           65,665           65,572
cell area                                    4,983 um2        10,885 um2       10,898 um2
============================================ ================ ================ ================

Sign-off
--------

The partition, ``signoff run signoff/sfd_lane.toml --record -j 8`` on a clean clone of commit 00b2f6a
(its design, flow and sign-off files are those of the later commits), 13 minutes::

    SIGNOFF PASS sfd_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.061645 hold_slack_ns=0.008177 power_mw=49.75 cell_area_um2=4982.5

Setup +61.6 ps at SS and hold +8.2 ps at FF in every mode, static drop 0.35% of 0.6%, 49.75 mW (an
estimate), mutants 90% and 95% caught, 99.4% of lines and 98.7% of branches covered. The lines left are
the framer's cause 4 and the elastic buffer's overflow, which no run reaches. There is no ``../shared``
in the clone, so ``lock`` is not applicable there; ``signoff lock`` in the repository passes. The figures
went to runs/signoff.csv.

The top, ``signoff run signoff/pewee_sfd.toml --record -j 12`` on a clean clone of commit 4525f65 from
09:13 UTC, beside CI and the project's own checks; during the run the clone moved to commit 87af7e9,
which changes only documents and a project check. About 95 minutes::

    SIGNOFF FAIL pewee_sfd: 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record
    figures: setup_slack_ns=0.011739 hold_slack_ns=0.00812 power_mw=317.48 cell_area_um2=10898

``clocks`` fails on slew at the register clock pins in func_a, func_b and shift at TT: 82.8 ps against 60
ps at ``u_pat_in.in_data[488]``, 129 of 10,152 pins over. They are pattern input registers that the ECO
stage moved to leaves up to 80 um away; the long wires to them make the slow edges. The flow's own
timer, at TT on the final database, counts 142 pins over 60 ps and a worst of 82.4 ps. A trial that
picks, among the leaves near the mean, the nearest one was started on the routed database and stopped
unfinished when the session's time ran short. Every other check passes: setup +11.7 ps and hold +8.1 ps
in every mode and corner, IR drop 0.98% and 0.99%, DRC, LVS, routing, levels, mutants 86.7% and 95%,
lines 99.5% and branches 98.0%. Its figures went to runs/signoff.csv.

The project's own checks ran on the sign-off files of both levels: ``make checks`` 248 check lines pass
and none fails, flat timing 12 of 12 among them, and four-state simulation, scan shift, the switch run on
the routed netlists and equivalence of both levels pass. Their first run failed every flat timer session
on the two unread address ports, which the annotation check took for drivers with loads; commits e2d74b1
and 87af7e9 count an unread input port as driving nothing. No bad case covers a read port without
parasitics.

CI (``.ci/run``) passed on a clean clone of commit 4525f65 with an empty HOME in 1,231 s beside the top's
sign-off run. Its mutant runs left two survivors in the new logic. In the top, ``rd_hold`` stuck at 0 in
the elastic buffer's ``word_gap`` register survives because the framer is cleared in the same cycles, so
no port can show it. In the partition, the reset of the overflow synchronizer's first stage stuck at 0
survives because no run overflows the buffer.

Open items
----------

- The top's clock slew at the moved pattern input registers, and so the top's SIGNOFF PASS; it is not yet
  in signoff/pending.
- The release runs of the mended design, and the hand-off and its loading check on R18's files.
- No run reaches framing cause 4 or an elastic-buffer overflow.
- The lead of five core cycles of the pattern stream over the header is derived, not measured.
- ``IN_PATTERN`` is documented as the RTL gives it, 0 while the lane is stopped.
- Timing and power figures rest on the memories' typical-only views: they are estimates.
