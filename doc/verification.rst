Verification checks of the project
==================================

The benches of both levels and the sign-off command judge the function, the timing of each level and
the layout. The project's own checks below measure what the sign-off command leaves out: the whole
hierarchy timed flat, clock insertion and skew across the levels, pulse width at the clock muxes, the
SLVT share, the partition's utilization and the channels, unknown control outputs after reset, scan
shift through every chain and the top bench on the routed netlists. Each is seen to fail on its bad
cases in ``tests/cases/`` (``make test-checks``, ``make test-sims``). An open result that a check of the
sign-off or of ``make signoff`` would fail on stands in signoff/pending under a key of its own.

The sign-off command times each level by itself, with the partition as a Liberty view at the top. The
checks below measure the targets of the requirements that it leaves out, on the whole hierarchy or on
the final layouts. Each prints one line per figure, ``PASS`` or ``FAIL``, the figure, its limit and the
data it rests on, and exits 1 on a miss. A check that can't run (a missing file, a report it can't parse,
a crash) prints a ``FAIL`` line and exits 1 as well. ``make checks`` runs them all into build/checks/
(``summary.txt`` collects every line), and ``make test-checks`` runs each on its bad cases in tests/cases/.

Inputs
------

.. list-table::
   :header-rows: 1

   * - make variable
     - default
     - used by
   * - ``TOP_NETLIST``, ``LANE_NETLIST``
     - build/signoff/full_LEVEL/layout/final.v (the folders that ``make signoff`` gives the sign-off runs)
     - flat checks
   * - ``TOP_PARASITICS``, ``LANE_PARASITICS``
     - build/signoff/full_LEVEL/parasitics (SS.spef, FF.spef)
     - flat checks
   * - ``TOP_DEF``, ``LANE_DEF``
     - build/pewee_sfd/final.def, build/sfd_lane/final.def
     - slvt, outline
   * - ``LANE_LEF``
     - build/sfd_lane/views/sfd_lane.lef
     - outline
   * - ``CHECK_ESTIMATE``
     - empty; 1 reads no parasitics and marks every figure as an estimate
     - flat checks
   * - ``CHECK_MODES``, ``CHECK_THREADS``
     - func_a func_b shift; 2
     - flat checks


``make checks-placed`` writes netlists of the placed DEFs (checks/netlist_from_def.tcl, into
build/checks/placed/) and runs every check on them with ``CHECK_ESTIMATE=1``, into build/checks/placed_run/.
It never rebuilds a layout.

How the hierarchy is read
-------------------------

The four timing checks share checks/flat_design.tcl. One sta session loads one corner's Liberty (the
macros by their typical view), reads the top's final netlist and then the partition's, links pewee_sfd,
and fails unless u_lane0 to u_lane3 each hold the partition's cells (a black box would otherwise pass).
It reads the top's SPEF and the partition's once for each copy (``read_spef -path u_laneN``) and fails
if any driver with loads is left without parasitics (outputs that drive nothing, such as an adder's spare
carry, have no wire; no bad case covers this part yet). It then reads the top's mode constraints
(constraints/pewee_sfd/MODE.sdc) and checks/flat_constraints.tcl, which restates inside each copy what
the partition's own modes hold: the case analysis on the unused side of the glitch-free mux, the
crossing bounds between core_clk, rx_wclk0 to rx_wclk3, rate_a and rate_b, the pclk inputs and raw
resets (whose top-level bounds name partition pins, which OpenSTA ignores in a flat netlist), in shift
the hold exceptions of the configuration and interrupt pins, restated through those pins, and the
10% derate of the partition's typical-only memories. Clocks are propagated, except in flat timing on
estimates, where no tree exists yet.

Checks
------

.. list-table::
   :header-rows: 1

   * - script
     - measures
     - limit
     - corners
   * - flat_timing.tcl
     - worst setup and hold slack of the flat hierarchy, 5% OCV
     - 0 ps
     - SS, FF
   * - clock_insertion.tcl
     - worst late latency of each clock from its block pin to any register or macro clock pin, through the lane clock mux; and the partition share, from the top's driver of the net at the partition pin
     - 640 ps, 370 ps
     - SS
   * - clock_skew.tcl
     - spread of the latency midway between early and late, per clock, within each partition and over the whole hierarchy
     - 60 ps, 120 ps
     - SS, FF
   * - pulse_width.tcl
     - at each clock mux output (u_clocks.u_tmux_core and u_tmux_pclk at the top, u_tmux_core, u_tmux_rx, u_tmux_rate_a, u_tmux_rate_b and u_rate_mux.u_merge in each partition): the clock that the mode must carry, the high and low width from the early and late arrivals of both edges, and the worst minimum pulse width slack of the register clock pins that the mux's clock reaches
     - 0 ps
     - SS, FF
   * - slvt.py
     - SLVT cells (masters ending _SL) over standard cells, fill, tap and decap cells excluded, per level and for the top with four partitions
     - 25%
     - 
   * - outline.py
     - partition utilization, standard cells and macros over the core that the rows span; the channels between the four partition instances at the top, from their placement and the partition's LEF size
     - 62% +- 2 points, 10 um
     - 
   * - shift_hold.tcl
     - in shift, every register and memory input reached from the partitions' configuration and interrupt pins, both ways, through logic that the case analysis leaves open (section Hold exceptions in shift)
     - only scan flop D pins with SE at 1, and storage outside the chains whose contents reach only those
     - none (structure)


Partition utilization counts standard cells and macros over the core, as the floorplan does; the
sign-off's figure also counts the taps.

Pulse width is read with the path exceptions left out, because OpenSTA reports no pulse width check
on a clock that an exception starts from, and exceptions change no pulse width.

Hold exceptions in shift
------------------------

No hold is checked on the paths through the partitions' configuration and interrupt pins (cfg_req,
cfg_write, cfg_addr, cfg_wdata, rate_sel_b and irq_ack into each partition, cfg_ack, cfg_rdata and
irq_req out of it): the top's partition pin constraints hold-false the paths to the lane inputs, the
partition's configuration port constraints those from its pclk inputs and to its lane outputs, and the
flat checks' shift constraints those through the pins both ways. In func_a and func_b the paths cross
between pclk and the lane clock, where the handshake and the two-flop synchronizers carry them. In
shift every register runs on scan_clk, so the exceptions lie inside one clock, and checks/shift_hold.tcl
is their proof from the structure: a hold miss on such a path can only spoil the value that a register or
a memory captures from it, and no such value may reach a chain.

The check links both final netlists flat, reads the top's shift constraints for their case analysis
(scan_mode and scan_en at 1, which it checks first) and traces every load from the pins through the
timing graph, leaving out the arcs that the constants disable (the rate select meets scan_mode in the
same gate ahead of the glitch-free mux's select synchronizer). Each register or memory input that it
reaches must be the D pin of a scan flop whose SE is at 1, which loads its scan input in shift, or a data
input of a storage element outside every chain (a flop without scan pins, or a memory); the outputs of
such an element are traced on, to the same rule. A scan input, a scan enable, a clock or asynchronous pin,
a clock gate, a latch, a port or a pin without a timing arc fails. Where the top joins several of a
partition's pins on one net, each gets the loads of all, which can only add ends. It writes the storage
elements that it reached, with the path that reached each first, to build/checks/reports/shift_hold_storage.txt.

On the R15 netlists it passes: 328 pins of the four partitions reach 3,750 scan flop D pins with SE at 1
and 204 inputs of 68 storage elements outside the chains (the request and interrupt acknowledge
synchronizers of each partition, the top's acknowledge and interrupt request synchronizers, and each
partition's schedule table memory), in 30 seconds. Its bad cases (``make test-checks``) are small
two-level netlists written by checks/shift_hold_case.py: a configuration pin into a scan input, a
capturing scan flop whose SE is free, a synchronizer stage that reaches a clock gate's enable or a scan
input, read data into a port, and constraints that hold scan_en at 0; the same netlist without a
defect must pass.

Unknown control outputs after reset
-----------------------------------

``make xcheck-sfd_lane`` and ``make xcheck-pewee_sfd`` simulate the RTL of each level in four states
(tb/xcheck_sfd_lane.sv, tb/xcheck_pewee_sfd.sv). Every clock runs at its specified period with unrelated
phases, and scan_clk runs while scan_mode is 0. The lanes run from rate A for the first half of the check
and from rate B for the second (rate_sel_b in the partition, CTRL.RATE_SEL_B at the top), with the
recovered clocks following. Every reset is held low for 40 ns (four pclk cycles) and released together.
Data inputs are held at idle values: no SerDes words, no pattern beats, fail_ready high, and no APB access
beyond the rate select and the reads named below. While the top's APB domain is in reset the partition harness holds cfg_req low and
irq_ack high, as the top does.

Checking starts 100 ns after the release. Every control output is sampled at each rising edge of every
clock for 3000 ns and then during a few register reads (ID, CTRL and PATTERNS of each lane at the top, one
lane register read through the configuration handshake in the partition). An unknown or floating
bit on a control output fails the run. Unknown data outputs are listed but do not fail it.

.. list-table::
   :header-rows: 1

   * - level
     - control outputs
     - data outputs listed
   * - sfd_lane
     - rec_valid, exp_credit, cfg_ack, irq_req, scan_out
     - rec_data, cfg_rdata
   * - pewee_sfd
     - pat_ready, fail_valid, pready, pslverr, irq, scan_out
     - fail_data, prdata


Scan shift through every chain
------------------------------

``make scan-shift-sfd_lane`` and ``make scan-shift-pewee_sfd`` shift a pattern through every chain of the
netlist with scan_mode and scan_en at 1, scan_clk at 10 ns and the functional clocks still running. The
netlist is build/LEVEL/final.v once it exists, otherwise one written from the placed DEF into build/sims/.
At the top, the four instances of the partition run on the partition's netlist, so chains 0 to 31 pass
through the partitions. Flops start unknown. The cell models are the kit's, renamed for each threshold
voltage, with 10 ps on every flop output so that a clock tree without delay cannot race the data (the
partition's shift also passed without it). The macros use the project's models.

Each chain gets its own pseudo-random sequence, so crossed chains show. Shifting starts after eight idle
scan clock cycles, because the glitch-free mux passes no lane clock until its select synchronizers have
seen two scan clock edges (without them the first bit of every lane chain was lost). Bit k must leave a
chain of N flops in cycle k + N, inverted when N is odd because the kit's scan flop has only an inverted
output. The chain lengths come from the scan chain reports, and their sum must equal the number of scan
flops in the netlists, so no scan flop is left out of the chains. A failing chain is reported with the
delay and polarity that explain its output, if any.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - lengths (flops)
     - scan flops
     - shifted cycles
     - result
   * - sfd_lane
     - 8
     - 744, 745, 744, 745, 744, 745 (lane), 1119 (rx), 261 (core)
     - 5,847
     - 1,183 + 1,119
     - pass
   * - pewee_sfd
     - 40
     - 0 to 31 as in the partition, 1423 or 1424 (core, 32 to 38), 126 (apb, 39)
     - 33,479
     - 1,488 + 1,424
     - pass


The top testbench on the RTL
----------------------------

The top testbench (tb/pewee_sfd_tb.sv with the reference model) has twelve runs in the sign-off bench's
list, named by ``+test``. Two of them, flush_chain and drain_full, run further phases after the flush and
drain runs (section Flush, reset and fail stream runs). The runs ctrl_address, flush_reset and fail_full,
each one of those phases alone, and the three first-access reset runs (section Resets alone in
mid-traffic) can be selected as well but are not listed. Each run ends with ``BENCH PASS`` or
``BENCH FAIL``. The sign-off command builds it in Verilator and runs each listed run once at seed 1. The
same runs must also pass in the four-state simulator, with the same traffic.

Traffic comes from one generator for each process that draws: the runs' own steps, the beat driver, the
``fail_ready`` driver and the pattern generator of each lane, all seeded by ``+seed=N`` (1 when it is not
given). The order in which a simulator runs the processes of one edge then changes no draw. The
testbench's clocks are two-state, so that a four-state simulator sees no falling edge at 0 ns. A step
that could end exactly on a clock edge is moved off it: an APB access that would start on a falling
``pclk`` edge starts on the next one, the write loops of the apb and scan runs stop between edges, and the
final report is printed between ``core_clk`` edges. Each run ends with a signature of the SerDes words,
beats and ``fail_ready`` values that it drove. In the random fail traffic, bits that an expected entry
masks carry random data, which no record may show.

Every run but scan checks that ``scan_mode`` and ``scan_en`` stay low from the first reset release to the
end of the run, because the functional modes leave the chain ends untimed. Any other value of either fails
the run at once.

The table gives the checks and compared records of the twelve runs that the list held at commit 0b5f118,
on the RTL of that commit. Every run passes at seeds 1 and 2 in both simulators, with the same counts in
both. The list now runs flush and drain as the first phases of flush_chain and drain_full, which are
described in section Flush, reset and fail stream runs.

.. list-table::
   :header-rows: 1

   * - run
     - seed 1: checks, records
     - seed 2: checks, records
   * - workload
     - 1,198, 1,085
     - 1,674, 1,561
   * - collide
     - 983, 942
     - 937, 896
   * - idle_lane
     - 701, 584
     - 1,298, 1,181
   * - drain
     - 1,692, 1,576
     - 1,772, 1,656
   * - fail_burst
     - 1,725, 1,564
     - 1,714, 1,553
   * - reset_core
     - 487, 432
     - 888, 833
   * - reset_lane
     - 838, 607
     - 692, 461
   * - reset_apb
     - 340, 268
     - 397, 325
   * - flush
     - 2,512, 2,358
     - 3,357, 3,203
   * - apb
     - 438, 237
     - 424, 223
   * - switch
     - 122, 87
     - 116, 81
   * - scan
     - 69, 34
     - 71, 36


At each seed the two simulators give the same signature in all 12 runs. A trace of every SerDes word, beat,
APB access and ``pat_ready`` sample also agrees in time and content, compared as sorted lists because
events of equal time are printed in another order. Seeds 1 and 2 give different signatures in every run.

From the four-state simulator's random two-state start of the design (``--two-state=random:N`` on the
design, testbench seed 1), random starts 1 to 4 pass all 12 runs with no assertion failure (design review
D7).

The checks below were seen to fail on bad inputs, each a temporary edit of a copy of the testbench or the
RTL outside the repository, run in the four-state simulator at seeds 1 and 2 unless the row says otherwise.
They are not kept as cases, because ``make test-sims`` runs netlist cases only.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - seen
   * - scan inputs low
     - run switch drives ``scan_en`` high from 200 to 220 ns after the reset release (seed 1)
     - fails at 301.7 ns on ``scan_en`` 1 in a functional run
   * - masked bits show in no record
     - bit 120 of bank 1's read data (mask bit 56) held at 1, all 12 runs at seed 1
     - every run fails, where the testbench without noise on masked bits passed all 12
   * - no record lost in the burst of fail_burst
     - a collector that takes one record a cycle (its second pick removed)
     - 10 or 11 records lost in the burst on each lane
   * - no record lost in the burst of fail_burst
     - one flagged burst record of lane 0 withheld from the scoreboard
     - lane 0 lost 1 record in the burst, and its RECORDS and DROPS differ from the model
   * - DROPS against the scoreboard
     - the scoreboard counts one drop more on lane 0 after the overflow
     - lane 0 ``DROPS`` one below the scoreboard's count
   * - only flagged records may drop in the overflow
     - one unflagged record of lane 0 withheld from the scoreboard in the overflow
     - an earlier record missing that no merge order drops
   * - write cut by an APB reset (reset_apb)
     - ``presetn`` falls 4, 8 or 12 ns into the access phase, in place of 30 ns
     - the write does not reach lane 1 (FLUSH clear)
   * - write cut by an APB reset (reset_apb)
     - ``presetn`` falls 45 or 50 ns into the access phase
     - ``LANE_STATE`` shows the top's copy of FLUSH set


Resets alone in mid-traffic
---------------------------

The specification has an access in the first cycle after a reset ends behave as in any later cycle
(Pewee-SFD specification, section Resets). Each domain leaves a reset at the second edge of its own clock
after the release, so the first cycle after the reset is the third edge as the logic behind the port sees
it. Each reset is run alone, in mid-traffic, with an access at that edge:

- At the top, an APB access whose setup phase meets the first rising ``pclk`` edge after ``core_rst_n`` or
  ``presetn`` rises, or the third after ``lane_rst_n`` rises, and after a loop reset beats that stand on the
  pattern port from the first ``core_clk`` edge on, whatever ``pat_ready`` shows.
- In the partition, a configuration write whose ``cfg_req`` rises at the first rising ``pclk`` edge, 0.6 ns
  after the release, or after ``core_rst_n`` expected entries on ``exp_valid`` from the third ``core_clk``
  edge. The partition has no ``presetn`` pin (Pewee-SFD interface, section Partition sfd_lane). It sees
  the top's APB reset as ``cfg_req`` held low and every ``irq_ack`` held high, and its run
  ``reset_apb_first`` does the same.

The APB logic reads ``lane_rst_n`` through a two-flop synchronizer in ``pclk`` (design review D6). A lane
access whose setup phase meets the first or second rising ``pclk`` edge after ``lane_rst_n`` rises therefore
meets the reset as the APB logic sees it, and it ends at once with ``pslverr``, which is what the
specification requires of an access to a lane in reset. It is not a miss. In the same way, an expected
entry at the first or second ``core_clk`` edge after ``core_rst_n`` rises meets the partition's core side in
reset and is dropped.

The top's runs take ``+first_edge=N``, which moves the first APB access to the N-th rising ``pclk`` edge
after the release (default 3 for ``reset_lane_first``, 1 for the others). The partition's
``reset_core_first`` takes ``+exp_edge=N``, which puts the first entry on ``exp_valid`` at the N-th
``core_clk`` edge (default 3). With ``+first_edge=1`` or ``2`` in ``reset_lane_first``, or with
``+exp_edge=1`` or ``2``, the access meets the reset, and the run fails because it counts the access as
taken. These six runs are not in the sign-off bench's list of runs, so the sign-off does not run them. The
earlier runs access later. The top's reset_core, reset_lane and reset_apb start their first APB access at
the third rising ``pclk`` edge after the release and offer beats only once ``pat_ready`` is high. The
partition's resets and handshake runs raise ``cfg_req`` once the testbench's copy of the top's
synchronizer shows the lane out of reset, and offer entries after its copy of the top's core reset.

.. list-table::
   :header-rows: 1

   * - reset
     - level
     - run
     - what it checks
     - first-cycle access
     - result on the RTL of commit eaf8c57, seeds 1 and 2
   * - ``core_rst_n``
     - sfd_lane
     - ``lane:test=reset_core_first``
     - reset inside a 3,072-word pattern with 600 words left; the lane drops the pattern and takes new
       ones; records, counters, credits and interrupts at the next quiet point
     - expected entries on ``exp_valid`` from the third ``core_clk`` edge after the release
     - pass. On the RTL of commit 3566b45 it fails at both seeds: the entries of the third and fourth edges
       are not written, the assertion ``a_write_after_input`` of the expected FIFO fails and the lane
       compares later words with the wrong entries (first false record core 10, pattern 1017, cycle 0 at
       seed 1). With ``+exp_edge=1`` or ``2`` it fails on the RTL of eaf8c57 too, as it must.
   * - ``core_rst_n``
     - pewee_sfd
     - ``top:test=reset_core_first``
     - reset with words and beats running on all lanes; ``pat_ready`` low in reset, ``WORDS_RECEIVED``,
       records, lane rate 100 over 700 words a lane after the release, lane registers at the end
     - beats on the pattern port from the first ``core_clk`` edge; a read of lane 1 ``CTRL`` whose setup
       phase meets the first rising ``pclk`` edge
     - pass (425 checks at seed 1); the first beats moved 5 to 15 ``core_clk`` edges after the release
   * - ``lane_rst_n``
     - sfd_lane
     - ``lane:test=reset_lane_first``
     - reset inside a 3,072-word pattern; reset values of every register, then new patterns, records,
       counters and interrupts
     - write of ``TABLE_ADDR`` whose ``cfg_req`` rises at the first ``pclk`` edge, read back
     - pass
   * - ``lane_rst_n``
     - pewee_sfd
     - ``top:test=reset_lane_first``
     - reset with words and beats running; ``CTRL.RATE_SEL_B`` back to 0, ``IRQ_STATUS`` kept, lane
       counters and status against the model, lane rate 100 after the release
     - write of lane 1 ``TABLE_ADDR`` whose setup phase meets the third rising ``pclk`` edge, read back
     - pass (447 and 336 checks), the write waits 5 cycles. With ``+first_edge=1`` the write ends at once
       with ``pslverr`` and does not land, as it must.
   * - ``presetn``
     - sfd_lane
     - ``lane:test=reset_apb_first``, the top's APB reset as ``cfg_req`` low and ``irq_ack`` high
     - the pattern runs on through the reset; records, counters and interrupts against the model
     - write of ``TABLE_ADDR`` whose ``cfg_req`` rises at the first ``pclk`` edge, read back
     - pass
   * - ``presetn``
     - pewee_sfd
     - ``top:test=reset_apb_first``
     - reset with words, beats and fail records running; records and lane rate 100 after it
     - write of ``IRQ_MASK`` whose setup phase meets the first rising ``pclk`` edge, read back; the APB
       domain is in reset for two ``pclk`` edges after the release, so the write may wait two cycles
     - pass, 2 wait cycles


The results above are from the four-state simulator on the RTL of commit eaf8c57, at seeds 1 and 2
(``+first_edge=1`` and ``2`` and ``+exp_edge=1`` and ``2`` at seed 1 only). All six pass in Verilator at
seed 1 on that RTL, the top's three with the same checks, records and signatures. The partition's
``reset_core_first`` also ran in Verilator at seed 2 and on the RTL of 3566b45, with the same results.
With the testbench and RTL of commit fe4ff27, the top's three runs ran on the routed netlists of runs R13b
(top) and R13 (partition) at seed 1. None has run on a netlist since.

The APB state machine takes up a transfer in its access phase when it has not answered it, so a write whose
setup phase meets the APB registers in reset lands after their two cycles of reset. On the RTL of commit
fe4ff27 the bus hung instead.

The passing runs were seen to fail on bad inputs, each a copy of the RTL outside the repository, at seed 1:

.. list-table::
   :header-rows: 1

   * - run
     - bad input
     - seen
   * - ``lane:test=reset_lane_first``
     - ``TABLE_ADDR`` held at its reset value for 8 lane cycles after ``lane_rst_n`` is released
     - ``TABLE_ADDR`` reads 0 after the first-cycle write; the partition's run resets passes with it
   * - ``lane:test=reset_apb_first``
     - a lane that never serves a request it first sees while, or within 8 lane cycles after, every
       ``irq_ack`` is high
     - no ``cfg_ack`` for the first-cycle write; the partition's run handshake passes with it
   * - ``top:test=reset_core_first``
     - lane accesses refused while ``core_rst_n`` is in reset as seen in ``pclk``
     - ``pslverr`` on the first-cycle read of lane 1 ``CTRL`` (the top's reset_core fails too)
   * - ``lane:test=reset_core_first``
     - RTL of commit 3566b45
     - entries of the third and fourth ``core_clk`` edges lost, as in the table above


A record dropped as a core reset takes effect
---------------------------------------------

The DROP interrupt source takes a slot's drop in the lane cycle in which it happens, and ``DROPS`` counts it
one cycle later through the record merge. The partition's run ``drop_reset`` checks that the two agree for
the record that meets a core reset. Layout 0 has slot 0 on a 64-bit field at offset 0 and the other slots
disabled, every pattern has P = 64 and C = W, and ``rec_ready`` stays low. Each of 161 cases sends a
48-word pattern that fails in every word, which fills the record FIFO and slot 0's queue, then a 300-word
pattern without fails, after which the DROP handshakes have ended and ``DROPS`` is read. A 16-word pattern
whose first payload word fails in bit 0 follows, and ``core_rst_n`` falls for 20 ns at a step of 250 ps
from 0 to 40 ns after that word is driven on ``rx_data``. ``DROPS`` is read again 300 ns after the release,
along with ``WORDS_COMPARED`` and the other counters. A case fails unless the DROP requests raised after
the first read and the rise of ``DROPS`` are both 0 or both 1. The run also fails unless both outcomes
occur, so that the steps are known to span the reset meeting the drop, and it ends with new patterns
checked against the model.

``make lane-runs`` runs it on the RTL in the four-state simulator, in CI and in ``make signoff``. It is not
in the sign-off's list of twelve runs. The bad case ``lane_run_drop_uncounted`` runs it with the record
merge of commit a1efef7, whose loop reset clears the drop count, and must see it fail.

.. list-table::
   :header-rows: 1

   * - RTL
     - result at seed 1, 212 us simulated
   * - present
     - pass; the record is dropped, counted and signalled at 90 steps and lost with the reset, neither
       counted nor signalled, at 71
   * - commit a1efef7
     - fails at the four steps from 17.75 to 18.50 ns, one lane cycle: one DROP request and ``DROPS``
       unchanged

The run has not been run in Verilator, at other seeds, at rate B or on a netlist.

Flush, reset and fail stream runs
---------------------------------

Seven phases check rules that the earlier runs met only through their timing: no word that arrives while a
lane is flushed or in reset is read after it, a header may come and expected entries may be taken from the
first cycle after a reset, the top's copy of ``CTRL.FLUSH`` follows every ``CTRL`` write whatever
``paddr[1:0]`` and holds ``pat_ready`` low through a core reset, and the fail stream moves one record every
cycle while the fail logs are full. Each compares records, counters, ``STATUS``, credits and interrupts
(partition) or records, lane counters, ``LANE_STATE``, ``pat_ready`` and the fail stream (top) with the
model at quiet points.

The sign-off allows at most 12 runs in each bench list, so the phases are folded into four listed runs,
each of which runs its phases in sequence. Every phase keeps its own checks, and each phase can still be
run alone under its own name.

.. list-table::
   :header-rows: 1

   * - listed run
     - phases in order
     - between the phases
     - simulated time, seeds 1 and 2 (four-state simulator)
   * - ``lane:test=hold_words``
     - flush_words, reset_words
     - records settled, ``lane_rst_n`` low for 60 ns, which also returns the lane to rate A, and the
       reset values of the lane registers checked
     - 62.7 and 62.0 us
   * - ``lane:test=reset_start``
     - reset_header, reset_entries
     - as in hold_words
     - 43.0 and 43.2 us
   * - ``top:test=flush_chain``
     - flush, ctrl_address, flush_reset
     - lanes quiesced and their counters, ``STATUS`` and ``SLOT_FAILS`` checked, then the traffic resumes
       for 300 ns. The flush run's setup is the one that ctrl_address and flush_reset start with apart
       from the disabled fields and ``IRQ_MASK`` (0x249), so no reset is needed.
     - 53.0 and 53.2 us
   * - ``top:test=drain_full``
     - drain, fail_full
     - generation stopped, then ``core_rst_n`` and ``lane_rst_n`` low for 60 ns with every lane's loop,
       model and counts restarted, and ``LANE_STATE`` read as 0. The reset is needed because fail_full
       rewrites layout 0, which drain's lanes may have named.
     - 27.5 us at both seeds

The top testbench's time limit is 80 us for flush_chain and 50 us for drain_full, and 30 us for the other
runs but scan. The phases, run alone, take 10 to 36 us.

.. list-table::
   :header-rows: 1

   * - phase (listed run)
     - what it checks
     - RTL of commit eaf8c57
     - RTL of commit 3566b45
   * - flush_words (hold_words)
     - ``CTRL.FLUSH`` written inside a 1024-word pattern while the SerDes goes on for 20 to 120 ns. Then
       either four idle words and ``rx_valid`` low, FLUSH = 0 200 ns later and words again 200 ns after
       that, or idle words with empty cycles and FLUSH = 0 written at once. Both at rates A and B, each
       followed by new patterns from the first entry; counters held while flushed, records and counters
       exact after.
     - pass, 27 us
     - fails at the first flush: the words of the cut pattern are read after it, ``STATUS`` 0x00f20026
       (ERR_CAUSE 1), and the new pattern's records never come
   * - reset_words (hold_words)
     - ``core_rst_n`` inside a 1024-word pattern: 20 to 70 ns with the SerDes going on with the pattern
       until the release (three times, rates A and B), 7 to 19 ns at rate A (three times) and 20 to 25 ns
       at rate B with the SerDes stopping at the assertion; idle words follow and a new pattern 100 ns
       after the release
     - pass, 36 us
     - fails at the first reset, ``STATUS`` 0x00f20026 (ERR_CAUSE 1); at seed 1 pulses of 9.5 and 15.3 ns
       stop the lane with cause 1 as well
   * - reset_header (reset_start)
     - three core resets of 20 to 60 ns and three lane resets of 40 to 60 ns with the lane idle; idle words
       at the first two ``rx_wclk`` edges after the release and the header at the third, the first cycle
       after the reset has ended in ``rx_wclk``; W = 32, P = 64, C = 32, 30% of the payload words equal to
       the idle code; entries from the sixth ``core_clk`` edge. ``+header_edge=N`` moves the header to the
       N-th edge.
     - pass, 24 us; also with ``+header_edge=4``. With ``+header_edge=2`` the header meets the reset and
       the run fails, as it must
     - fails with false records and no framing error (core 2, pattern 893, cycle 2 at seed 1); with
       ``+header_edge=4`` it fails after core and lane resets, with ``+header_edge=5`` it passes
   * - reset_entries (reset_start)
     - two core resets and two lane resets with the lane idle; entries on ``exp_valid`` from the third
       ``core_clk`` edge after the release, holding 64 credits, the header 40 idle words later
     - pass, 19 us
     - fails: the entries of the third and fourth edges are not written and the assertion
       ``a_write_after_input`` fails; false records (core 2, pattern 893, cycle 0 at seed 1)
   * - ctrl_address (flush_chain)
     - lane 1 flushed by a ``CTRL`` write to 0x501 and released at 0x500, lane 2 at 0x603 and 0x601, lane
       1 at 0x500 and 0x502, with the other lanes running; ``LANE_STATE``, ``pat_ready`` low in every
       cycle of each flush and high again within 300 ns, then 300 payload words on the lane and a lane
       rate of 100 over 400 words
     - pass (1,194 and 1,692 checks), 21 us
     - fails at the write to 0x501: ``pat_ready[1]`` stays high while lane 1 is flushed. A copy of the run
       without the first two flushes fails at 0x502: ``LANE_STATE`` stays 0x20 and ``pat_ready[1]`` low
   * - flush_reset (flush_chain)
     - lane 1 flushed, ``core_rst_n`` low for 60 to 80 ns 100 ns later, and a beat for lane 1 offered in
       every ``core_clk`` cycle from the assertion until 200 ns after the release; ``pat_ready[1]`` low in
       every cycle and no beat taken, ``LANE_STATE`` 0x20 after the reset, then FLUSH = 0 and records and
       lane rate 100 on every lane; twice
     - pass (361 and 451 checks), 18 us
     - fails in both episodes: ``pat_ready[1]`` high for one cycle after the release and the offered beat
       taken
   * - fail_full (drain_full)
     - every lane at rate A, every slot on a 64-bit field at offset 0 and every compared bit failing,
       1024-word patterns, ``fail_ready`` high; from 2 us after the traffic starts, with the logs full,
       ``fail_valid`` must be high in each of 2,000 ``core_clk`` cycles; records against the scoreboard and
       ``DROPS`` after
     - pass, no empty cycle; 5,439 checks
     - fails: 667 of the 2,000 cycles move no record


The phase table gives the results of each phase run alone, with the testbench before the folding. Each
passed on the RTL of commit eaf8c57 at seeds 1 and 2 in the four-state simulator and failed on the RTL of
commit 3566b45 at both seeds (figures above are seed 1 where they differ). The partition's four gave the
same results in Verilator at both seeds on both RTLs (reset_header on the RTL of 3566b45 with
``+header_edge=4`` only). The top's three passed in Verilator at seeds 1 and 2 on the RTL of eaf8c57, at
seed 1 with the same checks, records and signatures as in the four-state simulator. They were not run in
Verilator on the RTL of 3566b45. With the folded testbench, ctrl_address, flush_reset and fail_full run
alone give the same checks and records as before at seed 1 (1,194, 361 and 5,439 checks).

The folded runs were run with the testbenches as they are now:

.. list-table::
   :header-rows: 1

   * - run
     - RTL of commit eaf8c57, four-state simulator, seeds 1 and 2
     - RTL of commit eaf8c57, Verilator, seed 1
     - RTL of commit 3566b45, four-state simulator, seed 1
   * - ``lane:test=hold_words``
     - pass
     - pass
     - fails in flush_words at 13.6 us, 3 records of the model never came
   * - ``lane:test=reset_start``
     - pass
     - pass
     - fails in reset_header at 8.2 us, false record (core 2, pattern 893, cycle 2)
   * - ``top:test=flush_chain``
     - pass (4,060 and 5,361 checks, 3,735 and 5,036 records)
     - pass, with the same checks, records and signature
     - the flush phase passes; fails in ctrl_address at 28.6 us, ``pat_ready[1]`` high while lane 1 is
       flushed
   * - ``top:test=drain_full``
     - pass (7,129 and 7,211 checks, 6,987 and 7,069 records)
     - pass, with the same checks, records and signature
     - fails in fail_full at 23.9 us, 666 of the 2,000 cycles move no record

A folded run stops at its first failure, so on the RTL of commit 3566b45 the later phases of hold_words,
reset_start and flush_chain are not reached. Run alone with the folded testbench at seed 1 on that RTL,
reset_words, reset_entries and flush_reset fail as in the phase table. The folded runs were not run in
Verilator at seed 2 or on the RTL of 3566b45, and not under the sign-off's mutants.

The partition's flush run starts with a train of headers sent while FLUSH returns to 0, with no expected
entries. Words that arrive while FLUSH is 1 in ``rx_wclk`` are dropped, and a header right after FLUSH
returns to 0 is legal (Pewee-SFD interface, section Outcomes where requests meet). The run therefore
requires the lane to take a header of the train sent no earlier than the rise of ``cfg_req`` of the
FLUSH = 0 write and before the fourth ``rx_wclk`` edge after its ``cfg_ack``, whatever its number, and to
stop with cause 5 at its first payload word. At both seeds it takes header 14 of the 11 to 16 allowed. On the
RTL of commit 3566b45 the lane stops with cause 4 before it takes any header of the train. No run reaches
cause 4 now.


The top testbench on the netlists
---------------------------------

``make switch-netlist`` runs the top testbench (run ``switch``, set by SWITCH_RUN) on the routed netlists of
the top and of the partition, with the same cell and macro models, in place of the RTL. It refuses a netlist
that is not build/LEVEL/final.v unless SWITCH_NETLISTS=any, and it fails when the testbench names a
signal inside the design. The testbench reaches the design through its ports alone, and needs no define
or parameter beyond its own CORE_SLOTS, which must equal the partition's default. Any run takes
``SWITCH_RUN``, and ``SWITCH_ARGS=+seed=N`` another seed.

Bad cases
---------

``make test-sims`` runs each check on the inputs in tests/cases/ and requires it to fail with the stated
lines.

.. list-table::
   :header-rows: 1

   * - case
     - input
     - seen
   * - xcheck_undriven_request
     - partition, cfg_req unknown after reset
     - cfg_ack unknown
   * - xcheck_undriven_pattern_valid
     - top, pat_valid unknown after reset
     - pat_ready unknown
   * - scan_shift_tied_input
     - scan input of the 100th scan flop tied to 0
     - chain 2 fails, no delay explains it
   * - scan_shift_short_chain
     - one scan flop takes the scan input of the flop two places before it
     - chain 2 arrives after 742 cycles against 744 flops
   * - scan_shift_missing_netlist
     - netlist path that does not exist
     - fails before simulating
   * - scan_shift_timeout
     - time limit of 5 s
     - fails as timed out
   * - scan_shift_top_tied_input
     - scan input of the 100th scan flop of the top netlist tied to 0
     - one of 40 chains fails
   * - switch_stuck_interrupt
     - top netlist with irq tied to 0, run apb
     - testbench fails on irq


Figures
-------

Run R09 gave the partition's final netlist (K = 8) and the top's placed netlist, and run R12 the top's
routed netlist. The rows below name the netlists that each check ran on.

.. list-table::
   :header-rows: 1

   * - check
     - netlists
     - result
     - wall time
   * - xcheck-sfd_lane
     - RTL
     - pass, 12,305 samples
     - 1 s
   * - xcheck-pewee_sfd
     - RTL
     - pass, 22,188 samples, fail_valid known throughout
     - 1 s
   * - scan-shift-sfd_lane
     - final partition, R09
     - pass, 8 chains
     - 39 to 41 s
   * - scan-shift-pewee_sfd
     - placed top and final partition, R09
     - pass, 40 chains
     - 71 s
   * - top testbench, runs apb and workload
     - placed top and final partition, R09
     - pass, lane_rate_pct 100
     - 41 to 68 s
   * - test-sims
     - eight cases
     - all rejected
     - about 3 min
   * - top testbench, run switch, testbench of run R12
     - routed top and partition, R12
     - pass
     - not recorded
   * - top testbench, all 12 runs, seeds 1 and 2
     - RTL of commit 0b5f118, four-state simulator and Verilator
     - pass, lane_rate_pct 100 (workload)
     - under 7 s a run
   * - sign-off bench, all 12 runs, seed 1
     - RTL of commit 0b5f118, Verilator
     - pass, 23 of 23 items
     - 340 s with the build
   * - both testbenches, the 14 and 15 runs listed before the folding and the six first-access reset
       runs, seed 1
     - RTL of commit eaf8c57, four-state simulator and Verilator
     - pass
     - 1 to 2 s a run in the four-state simulator
   * - both testbenches, hold_words, reset_start, flush_chain and drain_full, seeds 1 and 2
     - RTL of commit eaf8c57, four-state simulator, and Verilator at seed 1
     - pass
     - 1 to 2 s a run in the four-state simulator, 4 to 6 s a run in Verilator built at -O0
   * - sign-off mutants and coverage, the testbench of commit 0b5f118
     - RTL of commit 0b5f118, Verilator
     - mutants 90% (27 of 30), control 100% (20 of 20); lines 99.5%, branches 98.0%
     - 886 s, 486 s
   * - xcheck of both levels, scan shift of both levels, the switch run, lane-runs (drop_reset)
     - RTL of commit 6e0cd75; routed netlists of run R20, commit eaba87e
     - pass; 8 and 40 chains; drop_reset as in section A record dropped as a core reset takes effect
     - 25 s and 173 s for scan shift, 24 s for the switch run, 4 s for drop_reset

Not covered
-----------

- The unknown-output check holds the inputs idle apart from a few register reads, so an unknown that
  needs traffic (records, pattern beats, a rate change) is left to the testbench's own checks.
- The rate change in that check happens with the lanes idle and no traffic follows it.
- The netlist simulations have no timing; setup, hold and pulse width are the timer's. The 10 ps on flop
  outputs hides no fault that the timer checks, but a hold fault would not show here either.
- Scan shift checks shifting alone, not capture; capture is not a mode of this block.
- The top testbench's 12 runs have run on the routed netlists of run R13a at seed 1 only, without the
  RTL's assertions, and all pass. Of the routed netlists of run R13b only the three first-access reset
  runs have been simulated.
- The partition's run reset_header sends a header at the third ``rx_wclk`` edge after each reset, the
  first cycle after the reset has ended in ``rx_wclk``, in the partition only; no top run sends words that
  early.
- The first-access runs and the runs and phases of section Flush, reset and fail stream runs have run on
  the RTL only.
- No run reaches framing cause 4 (a header before the shadow set is complete), so its detection is
  untested. After a flush or reset the first header reaches the framer only once the buffer holds 8 words
  again, and later headers keep the K + 4 cycle spacing when W is 16 or more. No run sends input that
  raises it, and none was searched for.
- The flush and reset runs check the port results over a few timings each (random pulse widths and delays,
  2 to 7 episodes a run); they do not sweep the phase of the release against ``rx_wclk`` and the lane
  clock.
- The fail_full phase cannot see at the ports that the fail logs are full. It opens its window 2 us after
  the traffic starts, and that the logs were full then is shown only by the RTL of commit 3566b45 failing in
  the same window. A change of the record rate that left the logs with room would let the run pass
  without testing the full logs.
- The record FIFO that the testbench takes as possibly full counts every record of a lane that has not left
  the fail stream, including those already in the top's fail logs. While the logs hold records, more records
  are flagged as droppable than the FIFO's fill allows (1,132 flagged against 455 dropped in the overflow of
  fail_burst). A flagged record that never comes must still be counted in ``DROPS``.
