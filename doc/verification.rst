Verification checks of the project
==================================

The benches of both levels and the sign-off command judge the function, the timing of each level and
the layout. The project's own checks below measure what the sign-off command leaves out: the whole
hierarchy timed flat, clock insertion and skew across the levels, pulse width at the clock muxes, the
SLVT share, the partition's utilization and the channels, unknown control outputs after reset, scan
shift through every chain and the top bench on the routed netlists. Each is seen to fail on its bad
cases in ``tests/cases/`` (``make test-checks``, ``make test-sims``). An open result that a check of the
sign-off or of ``make signoff`` would fail on stands in signoff/pending under a key of its own; the runs
outside both that miss (section Resets alone in mid-traffic) are listed there and in the README.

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

The top testbench (tb/pewee_sfd_tb.sv with the reference model) has twelve runs, named by ``+test``. Each
ends with ``BENCH PASS`` or ``BENCH FAIL``. The sign-off command builds it in Verilator and runs each once
at seed 1. The same runs must also pass in the four-state simulator, with the same traffic.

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

The table gives the checks and compared records of each run on the RTL of commit 0b5f118 with this
testbench. Every run passes at seeds 1 and 2 in both simulators, with the same counts in both.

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
(Pewee-SFD specification, section Resets). Each reset is therefore run alone, in mid-traffic, with an
access whose first edge is the first rising edge of its clock after the reset input rises at the level's
pin. At the top that is an APB access whose setup phase meets the first rising ``pclk`` edge, and after a
loop reset also beats that stand on the pattern port from the first ``core_clk`` edge on. In the partition
it is a configuration write whose ``cfg_req`` rises at the first rising ``pclk`` edge, 0.6 ns after the
release, or after ``core_rst_n`` an expected entry on ``exp_valid`` at the first ``core_clk`` edge. The
partition has no ``presetn`` pin (Pewee-SFD interface, section Partition sfd_lane). It sees the top's APB
reset as ``cfg_req`` held low and every ``irq_ack`` held high, and its run ``reset_apb_first`` does the
same.

The earlier runs access later. The top's reset_core, reset_lane and reset_apb start their first APB access
so that its setup phase meets the third rising ``pclk`` edge after the release, and offer beats only once
``pat_ready`` is seen high. The partition's resets and handshake runs raise ``cfg_req`` three or more
``pclk`` edges after the release, once the testbench's copy of the top's synchronizer shows the lane out of
reset, and offer entries after its copy of the top's core reset. The handshake run has no traffic. The six
runs below were added for this. They are not in the sign-off bench's list of runs, so the sign-off does not
run them. The top's runs take ``+first_edge=N``, which moves the first APB access to the N-th rising
``pclk`` edge after the release.

.. list-table::
   :header-rows: 1

   * - reset
     - level
     - run
     - what it checks
     - first-cycle access
     - result, seeds 1 and 2
   * - ``core_rst_n``
     - sfd_lane
     - ``lane:test=reset_core_first``
     - reset inside a 3,072-word pattern with 600 words left; the lane drops the pattern and takes new
       ones; records, counters, credits and interrupts at the next quiet point
     - expected entries on ``exp_valid`` from the first ``core_clk`` edge after the release
     - **miss**: the entries at the first four ``core_clk`` edges are not written, the assertion
       ``a_write_after_input`` of the expected FIFO fails 3.3 ns after the release, and the lane compares
       later words with the wrong entries until the run stops at 400 errors
   * - ``core_rst_n``
     - pewee_sfd
     - ``top:test=reset_core_first``
     - reset with words and beats running on all lanes; ``pat_ready`` low in reset, ``WORDS_RECEIVED``,
       records, lane rate 100 over 700 words a lane after the release, lane registers at the end
     - beats on the pattern port from the first ``core_clk`` edge; a read of lane 1 ``CTRL`` whose setup
       phase meets the first rising ``pclk`` edge
     - pass (425 and 314 checks); the first beats moved 5 to 17 ``core_clk`` edges after the release
   * - ``lane_rst_n``
     - sfd_lane
     - ``lane:test=reset_lane_first``
     - reset inside a 3,072-word pattern; reset values of every register, then new patterns, records,
       counters and interrupts
     - write of ``TABLE_ADDR`` whose ``cfg_req`` rises at the first ``pclk`` edge, read back
     - pass, acknowledged 7 ``pclk`` edges after the request rose
   * - ``lane_rst_n``
     - pewee_sfd
     - ``top:test=reset_lane_first``
     - reset with words and beats running; ``CTRL.RATE_SEL_B`` back to 0, ``IRQ_STATUS`` kept, lane
       counters and status against the model, lane rate 100 after the release
     - write of lane 1 ``TABLE_ADDR`` whose setup phase meets the first rising ``pclk`` edge, read back
     - **miss**: the write ends at once with ``pslverr`` and does not land; with ``+first_edge=3`` the run
       passes (seed 1), with ``+first_edge=2`` it fails the same way
   * - ``presetn``
     - sfd_lane
     - ``lane:test=reset_apb_first``, the top's APB reset as ``cfg_req`` low and ``irq_ack`` high
     - the pattern runs on through the reset; records, counters and interrupts against the model
     - write of ``TABLE_ADDR`` whose ``cfg_req`` rises at the first ``pclk`` edge, read back
     - pass, acknowledged 6 ``pclk`` edges after the request rose
   * - ``presetn``
     - pewee_sfd
     - ``top:test=reset_apb_first``
     - reset with words, beats and fail records running; records and lane rate 100 after it
     - write of ``IRQ_MASK`` whose setup phase meets the first rising ``pclk`` edge, read back; the APB
       domain is in reset for two ``pclk`` edges after the release, so the write may wait two cycles
     - pass with the state machine's fix below (2, 1 and 0 wait cycles with ``+first_edge`` 1,
       2 and 3); on the RTL of fe4ff27 **miss**, no ``pready`` for 301 cycles, where the testbench gives
       up, and the write does not land


The runs ran on the RTL of commit fe4ff27 in the four-state simulator. The top's three runs also ran on
the routed netlists of run R13b (top) and run R13 (partition) at seed 1 (``make switch-netlist
SWITCH_RUN=reset_core_first`` and so on), with the same results: reset_core_first passes, and the other two
fail as on the RTL. In Verilator at seed 1 the six runs on the RTL give the same results, and the top's
runs the same checks, records and signatures. The misses found on that RTL follow; two stay in as listed
misses:

- At the top, the APB state machine reads the lane reset through a two-flop synchronizer in ``pclk``
  (design review D6), so a lane access whose setup phase meets the first or second rising ``pclk`` edge
  after ``lane_rst_n`` rises is refused, although the lane left reset two lane cycles after the release.
  ``LANE_STATE`` bit 0 reads 1 until the same edge.
- The APB registers leave ``presetn`` through a two-flop synchronizer. On the RTL of fe4ff27 a setup
  phase at the first or second rising ``pclk`` edge after the release met them in reset, and in the access
  phase the state machine waited for a setup phase that never came, so the bus hung until the master gave
  up. The state machine now takes up a transfer in its access phase when it has not answered it, and the
  write lands after the two cycles of reset. This one is fixed, so two misses remain listed.
- In the partition, the expected FIFO's write side leaves ``core_rst_n`` through its reset synchronizer
  and then its flush synchronizer, two ``core_clk`` edges each, and drops the entries of those edges. The top's own feed cannot
  send them: it leaves reset through a synchronizer of its own, and an entry reaches the partition's
  input register five core cycles after the arbiter registers its request (Pewee-SFD specification,
  section Bank arbiter and read path), which is why the top's run passes.

Neither listed miss can be mended without breaking another rule of the specification. The APB logic learns
that ``lane_rst_n`` has risen only through its synchronizer, so a lane access in the first two ``pclk``
cycles after the release cannot be told from one to a lane still in reset. Holding it with wait cycles, as
the fix of the APB reset does, would also delay the ``pslverr`` that an access to a lane in reset must
give at once (Pewee-SFD specification, section Resets). The partition's expected port has credits and no
ready signal, so its write side can only drop an entry while it is in reset, and it stays in reset until
``core_rst_n`` has passed its synchronizer in ``core_clk``.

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
   * - sign-off mutants and coverage, this testbench
     - RTL of commit 0b5f118, Verilator
     - mutants 90% (27 of 30), control 100% (20 of 20); lines 99.5%, branches 98.0%
     - 886 s, 486 s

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
- No run sends SerDes words in the first ``rx_wclk`` cycles after ``lane_rst_n``, since the specification
  sets no rule for when the SerDes may start after a reset. The partition's first-access runs have run on
  the RTL only.
- The record FIFO that the testbench takes as possibly full counts every record of a lane that has not left
  the fail stream, including those already in the top's fail logs. While the logs hold records, more records
  are flagged as droppable than the FIFO's fill allows (1,132 flagged against 455 dropped in the overflow of
  fail_burst). A flagged record that never comes must still be counted in ``DROPS``.
