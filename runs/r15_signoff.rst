R15: hold at the partitions' pins in shift, and the R14 routing check
=====================================================================

Run R15 is the top of commit (see the README's status) rebuilt after one change to the ECO stage. Its
partition is R14's: the partition's ECO stage ran again on the new script and wrote the same database,
so its final database, GDS and views are R14's.

The R14 routing check, run alone
--------------------------------

The whole sign-off of R14 (record R14) had not ended; the logs of its routing check held router markers
in four of five strips. Run alone on the same layout (``signoff run signoff/pewee_sfd.toml --only routing
-j 4`` in the clean clone of b4dfdf9, 01:15 to 01:51 UTC)::

    PASS  routing      5 of 5 items passed, 2131 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The markers of the first logs are not in the check's verdict.

Hold at the partitions' pins in shift, flow against sign-off
------------------------------------------------------------

R14's sign-off read the top's worst hold in shift at FF as +0.3 ps (``u_xbar.exp_data[154]`` to
``u_lane1/exp_data[26]``, through the partition's view), and flat timing -0.6 ps on the same path; the
flow's ECO stage had ended at +10.1 ps. Timer sessions on R14's final database, shift at FF:

================================================ ============= ==========================================
Session                                          that path     worst hold, shift FF
================================================ ============= ==========================================
flow extraction, SS and FF loaded (as the ECO)   +12.6 ps      +10.1 ps (``pat_data`` input registers)
flow extraction, FF alone                        +12.6 ps      +7.3 ps (the same registers)
flow extraction, resistors not split             +14.8 ps      +7.0 ps
sign-off's FF parasitics read into the flow      +0.3 ps       +0.3 ps
================================================ ============= ==========================================

With sign-off's parasitics the flow's own timer gives sign-off's slack to 0.1 ps, so the difference is
the extraction's, not the timer's or the view's. Along the path, sign-off's parasitics have ``scan_clk``
reach the partitions' pins 30 to 34 ps later at FF than the flow's extraction (``u_lane1/scan_clk`` 243.4
against 209.4 ps; mean of early and late), and the top's registers about 21 ps later, so the capture
side gains more than the launch side. The trunk net into lanes 0 and 1 has the same total resistance in
both (2,646 and 2,655 ohm) and 5% more capacitance in sign-off; sign-off's extraction keeps each branch
as one resistor of about 1.1 kohm with its capacitance at the branch's nodes, the flow's splits it into
resistors under 50 ohm with the capacitance spread along it. Letting the flow's extraction keep long
resistors (``-max_res``) did not close the gap (the path then read +14.8 ps).

The gap at the partitions' input pins, shift at FF, endpoint by endpoint (all pins with slack under
40 ps in either session):

=========== ========= =============================================
Partition   pins      flow slack minus sign-off slack
=========== ========= =============================================
u_lane0     37        4.1 to 9.8 ps, median 5.7
u_lane1     115       10.0 to 16.5 ps, median 12.9
u_lane2     70        4.1 to 7.9 ps, median 6.6
u_lane3     129       6.0 to 9.3 ps, median 7.7
=========== ========= =============================================

In sign-off, the 19 endpoints under 5 ps in shift at FF are all partition pins (106 of the 131 under
10 ps); in func_a at FF there are none under 8 ps.

The fix: in shift, the ECO stage times the partitions' ``scan_clk`` pins with 24.5 ps of hold
uncertainty (the clock's 8 ps and the largest gap measured, 16.5 ps) in place of the clock's own,
and repairs to its 10 ps hold margin as before (``eco_pin_hold_uncertainty`` in the top's settings).
Only the ECO's session carries it; the constraints that sign-off and the hand-off read are unchanged.
A session of the flow with the pin uncertainty set gave the R14 path +0.6 ps (from +12.6 ps), so the
value replaces the clock's uncertainty at those pins rather than adding to it.

The routed top
--------------

The flow's stages up to detailed routing gave R14's databases again (the clock tree and routed
databases are the same files). The ECO stage then found 233 endpoints under its margins with the pin
uncertainty and, in three rounds, inserted 298 hold buffers:

========================================= ================ ================
Figure (flow, extracted)                  R14              R15
========================================= ================ ================
setup, SS                                 +1.8 ps          +1.9 ps
hold, FF (the ECO's session)              +10.1 ps         +10.1 ps, pin uncertainty included
hold buffers of the ECO stage             37               298
router violations                         0                0
cells                                     61,638           61,899
cell area                                 10,311.6 um2     10,332.1 um2
SLVT share                                17.8%            17.8%
========================================= ================ ================

Whole sign-off
--------------

``make signoff SIGNOFF_CORES=12 CHECK_THREADS=2 SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
60a6bc9 from 02:20 UTC, with the layout databases that the flow had built (the same stage hashes; only
synthesis ran again, to the same netlists). There is no ``../shared`` in the clone, so ``lock`` is not
applicable there; ``signoff lock`` in the repository passes. Sign-off's figures went to runs/signoff.csv.

The partition, 16 minutes::

    SIGNOFF PASS sfd_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    setup +78.1 ps (SS), hold +9.8 ps (FF), IR 0.35%, 49.7 mW, mutants 90% and 95%, lines 99.6%

The top, 3 hours 6 minutes (02:37 to 05:43 UTC)::

    SIGNOFF PASS pewee_sfd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    setup  func_a, func_b SS +8.0 ps   TT +112.5 ps   FF +163.8 ps   shift SS +125.3 ps   FF +329.9 ps
    hold   func_a, func_b FF +8.1 ps   TT +17.5 ps    SS +23.8 ps    shift FF +8.1 ps     TT +17.5 ps
    hold   partition pins, shift FF: worst +13.1 ps (u_lane1/exp_data[13]; R14 +0.3 ps)
    port skew of core_clk 19.8 ps SS, 16.6 ps TT, 15.4 ps FF (at most 33.9 ps); clock slew 44.4 ps TT
    IR drop 0.98% VDD, 0.99% VSS (at most 1.4%), from the 76 and 77 M7 pin shapes
    power 315.8 mW (workload, func_a, TT; estimate: typical-only memory views)
    routing 5 of 5, drc 3 of 3 (276 of 1,377 windows), lvs 7 of 7, crossings 14 of 14
    mutants 86.7% and 100%, lines 99.5%, branches 98.0%

The exceptions check passes and notes that the hold false path to the partitions' configuration and
interrupt acknowledge pins (constraints/pewee_sfd/partition_pins.sdc, line 10) lies inside one clock in
shift, where ``scan_clk`` clocks both ends, and needs the project's proof or assertion. In shift the
ends of those paths in the partition are either synchronizer stages, which are in no chain, or scan
flops, which take their scan input while ``scan_en`` is 1, so nothing that such a path brings in during
shift is shifted out. That is an argument from the structure, not a proof, and no assertion or script
checks it yet. It was listed in signoff/pending until commit 9346ee5 added the proof from the structure,
checks/shift_hold.tcl (doc/verification.rst, section Hold exceptions in shift), which passes on this run's
netlists: 328 pins reach 3,750 scan flop D pins with SE at 1 and 68 storage elements outside the chains,
whose contents reach only such pins.

The project's own checks ran in make signoff after both sign-offs, side by side, in 34 minutes (05:43 to
06:17 UTC; 247 check lines pass and none fails, the same lines as the run below), and make signoff ended::

    SIGNED OFF: both levels give SIGNOFF PASS and the project's checks pass

They had also been run
from the same clone while the top's sign-off went on (``make checks CHECKS_DIR=build/checks_preview``,
the simulations into their own folder), on the same netlists and parasitics::

    flat_timing      12 of 12 pass: setup +8.0 ps SS (func_a, func_b), hold +8.1 ps FF in every mode,
                     shift FF hold +8.1 ps (R14 -0.6 ps)
    clock_insertion  32 of 32 pass (core_clk 548.0 ps, scan_clk 624.2 ps of 640 at SS, 310.8 ps of it
                     inside u_lane1, of 370)
    clock_skew       64 of 64 pass (scan_clk across 113.7 ps of 120 in shift at SS, core_clk 55.1 ps)
    pulse_width      132 of 132 pass
    slvt, outline    pass (top 17.8%, partition 3.4%, all 8.2%; partition utilization 61.1%, channels 8.37 um)
    xcheck, scan shift (both levels), switch run on the routed netlists, equivalence (both levels): pass

Hand-off
--------

``make check-handoff-sfd_lane`` on the partition's sign-off files: 46 of 46 pass, every slack equal to
sign-off's (0.0 ps). The top's views were built by ``make pewee_sfd-views`` and its hand-off by ``make
handoff-pewee_sfd``; its first loading check failed at once, since the check took the top's report to
name one GDS where a top's sign-off also reads each hardened block's (fixed, commit e0d607b, with a new
case). Run again from the repository on the clean clone's build folder (``make
check-handoff-pewee_sfd BUILD=...``), the top gives 46 of 46: the GDS equals the one that sign-off read,
and in every mode and corner the hand-off netlist, SPEF and written constraints load with no new warning
and give sign-off's worst setup and hold within 0.1 ps (every end within 0.0 ps of the source
constraints' session).

Release run of the partition
----------------------------

``signoff run signoff/sfd_lane.toml --release -j 12`` ran in the repository on commit 2e808fe, on the same
layout files as the whole sign-off (the partition's GDS is byte for byte the clone's), from 06:22 to
06:39 UTC::

    SIGNOFF PASS sfd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    lock 2 of 2, record 15 of 15 (the figures equal runs/signoff.csv)

Not applicable, as the command gives it: nothing is frozen, the kit has no antenna rules, no view is
listed as rebuilt, the partition holds no hardened block, and no fault is listed. The top's release run
(about three hours) has not run, so there is no release 1.0 yet.
