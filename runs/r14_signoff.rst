R14: the last two misses, the APB reset fix and the whole sign-off
==================================================================

Run R13 left two misses open: flat timing of the ``pclk`` configuration paths into lane 3 (-20.8 ps at
SS) and the port skew of ``core_clk`` at SS (40.0 ps against 33.9 ps). Both were traced to their cause
and fixed at it, and a first-cycle APB access after ``presetn``, which hung the bus, was fixed in the
RTL. The flow of commit b4dfdf9 gives the routed top of this record. Its whole sign-off ran in one
``make signoff`` on a clean clone of that commit, with the layout databases of the experiment that made
them (the same hashes).

Configuration paths into the partitions
---------------------------------------

Flat timing on R13b's netlists with the flow's extraction::

    FAIL flat_timing setup func_a SS slack_ps -17.5 limit 0
         u_apb.cfg_wdata[24] to u_lane3/g_slot[2].u_slot.sticky[24], 994.6 ps against 1000 less 22.9 ps setup

The same path through the partition's view met by 179.1 ps. The top bounded the path to the partition
pin by the whole lane period, and the view's setup arc on the pin is the path inside less the lane
clock's latency inside the partition (190 to 250 ps at SS by the view's clock tree paths), which a bound
with ``-ignore_clock_latency`` leaves out. The path took 788 ps to the pin, through RVT buffers that
repair had no reason to speed up. The top's bound to the pclk partition pins is now the lane period less
250 ps. The flow then repairs these paths itself, and flat timing
on R14 with the flow's extraction gives +181.1 ps on the same path, and +2.0 ps worst at SS in func_a (the
``core_clk`` paths that the flow also reads at +1.8 ps).

Port skew of core_clk
---------------------

Sign-off holds each register on a ``core_clk`` port path within 5% of the period (33.9 ps) of the
clock's mean arrival at every corner. With the flow's extraction, R13a had 38.5 ps at SS (sign-off 40.0),
R13b 18.8 ps, and the first run with the new bound 37.6 ps: how far the pattern input registers lie
from the mean depends on how the tree builder clusters them, which no setting of its own controls. In
that run, nine of them hung on ``clkbuf_leaf_448``, under ``clkbuf_6_25__f``, a BUFx4f whose 12 leaves
run from the middle fence to the fail logs (40.7 fF, 116.7 ps slew at SS against the tree's aim of 60 ps).

The ECO stage now times the routed wires at SS, finds the registers on ``core_clk`` port paths (667, as in
sign-off) and moves each that lies more than 24 ps from the mean to the leaf within 40 um whose arrival is
nearest the mean, then routes the changed leaf nets again. Sizing the slow buffer up instead moved it
41 um in legalization and left 30.1 ps at SS and 32.0 ps at FF; moves within 20 um found no leaf for the
worst 29 registers.

============================== =============== =============== ===================================
Run (flow extraction)          SS              FF              registers moved
============================== =============== =============== ===================================
first run with the new bound   +37.6 ps        +19.2 ps        none
the same, with the ECO moves   +23.0 ps        +19.2 ps        39
R14                            +20.4 ps        +15.8 ps        none needed (none beyond 24 ps)
============================== =============== =============== ===================================

Hold margin of the ECO stage
----------------------------

Sign-off read R13a's hold at FF as +1.0 ps, where the flow's final report had +6.5 ps. The ECO stage only
repaired on a miss, so a routed top at +4.3 ps (the first R14 build) would have gone to sign-off as it
was. It now repairs whenever a scene is below its margin, and the top's hold margin there is 10 ps: R14
ends at +10.1 ps at FF in the flow.

First access after presetn
--------------------------

The reset runs with an access in the first cycle after each reset (Verification checks of the project,
section Resets alone in mid-traffic) found that an APB access whose setup phase met the first or second
``pclk`` edge after ``presetn`` rose never got ``pready``: the APB registers were still in reset behind
their synchronizer, and the state machine decided only in a setup phase. It now also takes up, in its
access phase, a transfer that it has not answered, and the write lands after the two cycles of reset
(2, 1 and 0 wait cycles for setup phases at the first, second and third edge). All 12 runs of the top
testbench and the six first-access runs were run again on the new RTL at seed 1 (reset_apb_first at seeds
1 and 2). Two first-access runs stay listed misses: a lane access in the first two ``pclk`` cycles after
``lane_rst_n`` ends with ``pslverr`` (the lane is still in reset as ``pclk`` sees it), and the partition
alone drops expected entries in the first four core cycles after ``core_rst_n``, which the top never sends
then.

The routed top
--------------

========================================= ================ ================ ================
Figure (flow, extracted)                  R13b             first R14 build  R14
========================================= ================ ================ ================
setup, SS                                 +1.0 ps          +1.8 ps          +1.8 ps
hold, FF                                  +0.3 ps          +4.3 ps          +10.1 ps
router violations                         0                0                0
cells                                     63,087           61,601           61,638
cell area                                 10,168.2 um2     10,308.7 um2     10,311.6 um2
SLVT share                                19.7%            17.8%            17.8%
global route                              no overflow      no overflow      no overflow
========================================= ================ ================ ================

Whole sign-off
--------------

``make signoff SIGNOFF_CORES=12 CHECK_THREADS=6 SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
b4dfdf9 from 20:59 UTC. Its flow steps found every stage up to date. ``--record --release`` in one run is
refused by the sign-off command ("CI and releases compare figures with the record; write it in a run of
your own"), so the release runs are still to come. In the clone there is no ``../shared``, so ``lock`` is
not applicable in these runs; ``signoff lock`` in the repository passes (0 of 2 locked files missing or
changed).

The partition, 26 minutes::

    SIGNOFF PASS sfd_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    record: 13 figures were written to runs/signoff.csv, not compared (equal to R13's, the file did not change)
    setup +78.1 ps (SS), hold +9.8 ps (FF), IR 0.35%, 49.7 mW, mutants 90% and 95%, lines 99.6%

The top's run had not ended when the session closed (it started at 21:25 UTC and was in its routing
check three hours later). Its timing sessions had all ended; the worst of each, from its reports::

    setup  func_a, func_b SS +8.0 ps   TT +113.7 ps   FF +164.1 ps   shift SS +125.3 ps   FF +329.9 ps
    hold   func_a, func_b FF +8.1 ps   TT +17.5 ps    SS +23.8 ps    shift FF +0.3 ps     TT +17.5 ps
    hold   shift/FF: u_xbar.exp_data[154] to u_lane1/exp_data[26] through the view's arc, +0.3 ps

Its routing check takes the die in five strips, and the logs of the first four hold router markers that
the flow's own check of the routed database did not report::

    tile17:   MARKERS 15      tile17-1: MARKERS 29      tile17-2: MARKERS 66      tile17-3: MARKERS 35
    48 on M2, 46 on M3, 44 on M5, 7 on M6; end-of-line keep-out and spacing, metal spacing, corner spacing

R13b's routing check passed with no marker. The wires of eleven of the marked nets are the same in the
routed, ECO and final databases (length and shape count), so the ECO stage did not make them. The
router's own ``check_drc`` over the box from 95 to 130 um by 85 to 100 um, which holds the markers on
``net17766``, gives no marker on the final database and none on the final DEF read into a fresh session.
Where the markers come from is therefore not established, and the check's verdict had not been reported.

The project's own checks of ``make signoff`` take about ten minutes a timer session at the top, 21 flat
sessions in series. To finish within the session they were also run from the same clone, side by side,
on the same sign-off netlists and parasitics (``make check-<name> CHECKS_DIR=build/checks_preview``), and
the simulations and equivalence in their own output folders. ``make checks`` now runs its checks side by
side itself (commit 47d25e8)::

    flat_timing      15 of 16 pass; FAIL hold shift FF -0.6 ps (u_xbar.exp_data[154] to
                     u_lane1/u_exp_fifo.write_data[26]); setup +8.0 ps SS, hold +8.1 ps FF in func_a and func_b
    clock_insertion  32 of 32 pass (core_clk 547.5 ps, rate_b 599.0 ps, scan_clk 624.1 ps of 640 at SS)
    clock_skew       64 of 64 pass (core_clk across 54.6 ps of 120)
    pulse_width      132 of 132 pass
    slvt, outline    pass (top 17.8%, all 8.2%; partition utilization 61.1%, channels 8.37 um)
    xcheck, scan shift (both levels), switch run on the routed netlists, equivalence (both levels): pass

Flat timing's
hold miss is the path that the top's sign-off reads at +0.3 ps through the view, so view and flat agree
within 0.9 ps. The flow's ECO stage, which times shift at FF as one of its scenes with the same view,
ended with the top's hold at +10.1 ps. The 10 ps between the flow and sign-off on this path is not
explained yet. It is listed in signoff/pending.

CI
--

``.ci/run`` passed on a clean clone of commit 4fd40da with an empty HOME in 2,312 s (39 minutes, against the
30 aimed at), beside the top's sign-off, with the new hand-off check's bad cases among its tests.

Not run or still open
---------------------

- The top's whole sign-off of R14 had not ended: its routing check (markers above), ``ir``, and the
  verdicts of ``drc``, ``clocks`` (port skew) and ``power`` were not reported. R13b's DRC subset passed.
- The flat hold in shift at FF misses by 0.6 ps.
- The release runs (``signoff run --release``) of both levels have not run; ``--record`` and
  ``--release`` cannot share a run.
- The hand-off check (``make check-handoff``) has not run on R14, since it needs the top's sign-off.
- Two first-access reset runs are listed misses, and the new first-access runs are not in the sign-off's
  bench list.
- The top's clock trunks reach the partition pins in up to 286.5 ps at SS (``scan_clk``) against the clock
  plan's 270 ps share, within the 640 ps insertion budget.
