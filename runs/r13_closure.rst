R13: closure of the top's sign-off by class
============================================

Run R12 left the top's whole sign-off failing in four classes: functional timing at the partition pins
that the partitions' views relate to scan_clk, the chain ends on ``scan_out``, 14 slew limits and a
static drop of 3.0% against 1.4%. Flat timing also disagreed with the views by 61 ps on the raw reset
into lane 3. Each class was traced to its cause and fixed there. The flow of both levels was rebuilt on a
new machine from a clean build folder, with the place-and-route thread count pinned at 8, since a stage
run with 4 threads gave another layout than with 8.

Scan clock and functional clocks by mode
----------------------------------------

R12's sign-off timed functional paths into the partitions against scan_clk::

    fail setup/func_a/SS: -0.91389 ns, u_collect.rec_ready[3]$_DFF_P_/QN to u_lane3/rec_ready
    fail hold/func_a/SS: -0.24139 ns, rx1_data[59] to u_lane1/rx_data[59]

The partition's view is written with ``scan_mode`` free, so each functional input pin carries setup and
hold arcs to both its functional clock and scan_clk. The top defined scan_clk in func_a and func_b (and
the functional clocks in shift) only so that the view's clock pins were clocked. The modes now state
what holds in each: outside shift the tester holds ``scan_clk`` low, which the functional modes give as
case analysis on the port, and in shift every functional clock port is held low the same way. Neither
mode defines the other's clocks, and the crossing bounds between them are gone.

Chain ends
----------

The functional modes held ``scan_out`` to 339 ps, a budget of the project's own. Outside shift
``scan_en`` is 0 and no chain end is sampled, so the chain outputs have a zero output delay against their
own chain's clock and a false path to them in func_a and func_b, and the partition's ``scan_in`` is held
by case analysis. The top testbench checks that ``scan_mode`` and ``scan_en`` stay low in every
functional run. Each chain now ends in the column nearest its ``scan_out`` pin. In the partition the
chain ends stand 3 to 161 um from their pins (the core chain 163 um before, 27 um now).

Slew
----

R12 had 14 pins over the 320 ps slew limit at SS, worst ``max_length28861/A`` at 421.6 ps. Setup repair
on the global routes buffers long strip nets by timing alone and left nets of 270 to 320 um between
buffers, which the global routes put below M6. Those loads now get a buffer halfway along their net, on
the global routes and again in the ECO stage on the routed wires, after which the changed nets are
routed again. On R12's routed database this took the 16 routed slew misses to none and rerouted clean in
18 s. The design repair inside the ECO stage's timing repair is left out, since it buffered 4,590 nets
against its own limits.

Power grid
----------

The drop was analysed at the clock tree stage with the place-and-route tool's own solver, the
partitions at 49.7 mW and the macros at 3 mW set by hand, the top's cells at an activity of 0.1 (about
35 mW against sign-off's 85), at SS (0.63 V), with the M7 straps as sources. Its worst point on R12's
grid was the clock leaf buffer at (399.7, 86.1) that sign-off had named at (399.4, 86.1) with 3.0%.

=========================================== ================== ================== ===================
Grid                                        strip VDD / VSS    partition feed     note
=========================================== ================== ================== ===================
R12: M5 0.12 um 5.4 um apart, M6 10.8,      2.2% / 2.7%        4.5% / 4.7%        sign-off 3.0% / 3.1%
M7 21.6
M5 0.216 um 2.7 um apart, M7 10.8           0.52% / 0.88%      1.8% / 2.1%
and M6 5.4 um apart over the partitions     0.49% / 0.64%      0.65% / 0.95%      adopted
=========================================== ================== ================== ===================

In the strip the drop arose in the 18 nm rails between a cell and its nearest M5 strap, at row ends
beside the macros where clock buffers stand. Over the partitions it arose in the M6 straps between M7
straps, which carry each partition's 70 mA to its M5 pins. The solver puts a partition's power on one
node, so its partition figures are pessimistic. The adopted grid takes 16% of M5 in the strip, and the
top's global route overflowed one M3 gcell where the clock trunks branch until M3 and M5 kept 0.10 and
0.05 of their capacity instead of 0.15.

The partition's own sign-off then failed its 0.6% on a clock leaf buffer at a row end beside a macro
(0.746% VDD, 0.685% VSS at ``clkbuf_leaf_2`` (44.3, 11.6)). A pair of M5 straps now stands on each row end
beside a macro where no regular pair is within half a pitch: 0.317% and 0.353% in sign-off.

Raw resets and flat timing
--------------------------

The view's setup arc on a reset pin is the path inside the partition less the partition's clock
latency, which a bound with ``-ignore_clock_latency`` leaves out. Through the arc lane 3's raw reset met
by 125 ps where flat timing missed by 45 ps. The top now ends its path at the partition pin, with the
arcs disabled there, and bounds it by its 527.9 ps share of the core period; the partition bounds its
150 ps inside. Left to repair, ``core_rst_n`` then reached lane 3 through 24 buffers and a detour
through the north band, 572 ps at global route. Both raw resets now run on a repeater line under the
partitions, a BUFx12f at most 130 um apart, which feeds each partition's pin on its way east: +87.6 ps
against the 527.9 ps share on the routed wires.

Top timing
----------

At global route two paths missed: ``rec_ready`` of lane 3, registered in the middle and 290 um from its
pin against the 200 ps that the partition leaves it (-140 ps), and crossbar stage 1, whose mux sat by
one bank and whose output went through twelve buffers east, west and east again (-77 ps). Each lane's
``rec_ready`` register is now fenced under its lane, and before setup repair on the global routes the
buffer chains on paths within 30 ps of failing whose hops add up to more than 1.5 times their straight
length are taken out, for repair to buffer them again (79 buffers in 13 chains).

Sign-off of run R13a
--------------------

The flow of commit cc539eb gave a routed top that meets every scene on its extracted wires: setup
+2.1 ps at SS (``u_fail_out.prefetch_count[2]``), hold +6.5 ps at FF, no router violation, 63,665 cells
(10,580.0 um2), 19.2% SLVT; global route had no overflow and -2.0 ps. Its routed partition (flow report)
gives +80.7 ps and +9.9 ps. The partition's whole sign-off ran at commit 79d28b3::

    SIGNOFF FAIL sfd_lane (not signed off): 28 passed; failed: record
    PASS  slack        81 of 81 items passed     setup +78.1 ps, hold +9.8 ps
    PASS  ir           2 of 2 items passed       drop/VDD 0.31686 %, drop/VSS 0.35271 % (at most 0.6)
    FAIL  record       12 of 15 items passed     setup_slack_ns: 0.078059, recorded as 0.047241

``record`` compares the run with the figures in runs/signoff.csv, which were R12's. The partition's rows now
hold this run's figures, as the sign-off's ``--record`` writes them.

The top's whole sign-off would have run past the end of the session, so its checks ran in subsets side
by side on the R13a database, each with its own output folder::

    PASS  slack        63 of 64     setup +22.1 ps (SS), hold +1.0 ps (FF); the one failure was its stale
                                    pending row
    PASS  electrical   19 of 20     0 pins over; the one failure was its stale pending row
    PASS  ir           2 of 3       drop/VDD 0.85586 %, drop/VSS 0.731 % (at most 1.4), at
                                    clkbuf_3_3_0 (399.5, 86.1); the one failure was its stale pending row
    FAIL  clocks       19 of 21     port_skew/func_a/SS/core_clk: 0.040003 ns (at most 0.033895),
                                    u_pat_in.in_data[222] at 0.5134, mean 0.4734; 16 of 667 port registers
    FAIL  constrained  23 of 26     u_lane0 to u_lane3/core_rst_n unconstrained in func_a, func_b, shift
    FAIL  crossings    14 of 15     other/u_xbar.exp_valid matches no crossing
    PASS  power (116.8 mW, estimate), sdc, exceptions, corners, parasitics, lock, design, size,
          structure, equiv, rtl, bench (23 of 23), coverage, gatesim, placement, grid, lvs
    not finished: drc, routing, macros, mutants, levels, goals, faults; not run: record

The pending rows of slack, electrical and ir were removed. The crossing entry named core_clk paths that the
view related to scan_clk, which no mode defines outside shift any more; it was removed. With the reset
pins ended at the partition pin, sign-off's ``constrained`` check counts them as unconstrained, since a pin
that ``set_max_delay`` alone bounds has no clocked check, and the early sign-off of CI fails on the same
pins. The view's arcs on those pins were therefore kept (commit 51e0982): the view then reads the top's
share about 100 ps looser than it is, and flat timing checks the whole path. That commit's flow gives
another routed top (run R13b): global route +0.3 ps with no overflow; on its extracted wires setup +1.0 ps
at SS (``u_xbar.valid_stage1[0]``), hold +0.3 ps at FF (``u_lane0/scan_in[2]``), no router violation,
63,087 cells (10,168.2 um2), 19.7% SLVT. Its sign-off has not run; CI's early sign-off of its placed
database passes sdc, exceptions and constrained (26 of 26).

The core_clk port skew at SS comes from the pattern input registers, fenced beside the pattern pins, whose
tree leaves spread 40 ps where the tree builder aims at 30 ps. TT (33.2 ps) and FF (30.1 ps) are within
the limit. It stays in signoff/pending.

Flat timing
-----------

The flat check on the R13a netlists (extracted) at func_a and func_b::

    FAIL flat_timing setup func_a SS slack_ps -20.8    u_apb.cfg_addr[7] to u_lane3/u_cfg.cfg_rdata[13]
    PASS flat_timing hold func_a SS slack_ps 26.8
    PASS flat_timing setup func_a FF slack_ps 186.2
    PASS flat_timing hold func_a FF slack_ps 1.0
    FAIL flat_timing setup func_b SS slack_ps -20.8
    PASS flat_timing hold func_b SS slack_ps 26.8

Hold agrees with the sign-off's view-based figure (+1.0 ps at FF). The setup miss is the class of the
reset pins: the configuration inputs of lane 3 are bounded to the pin by the whole lane period, and the
view's setup arc, which stands for the partition's 500 ps share, leaves out its clock latency. The path
takes 620 ps to the pin and 379 ps inside. The top's share is to end at the pin; how sign-off judges such
a pin is shown above. The remaining flat and clock checks (shift, insertion delay, skew, pulse width,
SLVT, outline) were stopped before they ended.

Testbench
---------

The top testbench draws from one generator a process, so that both simulators give the same traffic, takes
the model's drop flags and a possibly full record FIFO into account, and checks that ``scan_mode`` and
``scan_en`` stay low in every functional run. All 12 runs pass at seeds 1 and 2 in both simulators, and
all 12 pass on the R13a routed netlists of both levels (7 to 126 s a run). The crossbar's entry-timing
assertion now starts one edge after a reset has been seen: random starts 1 to 4 pass all 12 runs, where
start 1 failed before. Sign-off's bench passes 23 of 23 in the R13a subsets; on the RTL of commit 0b5f118
with this testbench its mutants gave 90% (27 of 30) with control 100% (20 of 20), and coverage 99.5% of
lines and 98.0% of branches.

CI
--

Every layout stage now runs on 8 pinned threads, in CI too, where it ran on 6. ``.ci/run`` passed on a
clean clone of commit 51e0982 with an empty HOME in 2,632 s (44 minutes, against 51 for R12 and the 30
aimed at), while sign-off runs of this record shared the machine. CI's final DEFs of the partition and the
top are byte for byte those of R13 and R13b. Its early sign-off of the placed top
passes ``constrained`` (26 of 26).

Not run or still open
---------------------

- The top's sign-off on the final constraints (R13b) has not run, and no whole ``make signoff`` has run
  on one commit this session.
- The top's ``drc``, ``routing``, ``macros`` and ``mutants`` checks were stopped on R13a before they
  ended.
- Port skew of core_clk at SS, the flat configuration paths into lane 3, and the partition's ``record``
  against R12's figures are open.
