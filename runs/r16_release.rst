R16: release 1.0
================

Run R16 is release 1.0: one ``make signoff`` with the sign-off command's release bars, in the repository
from an empty build folder. It started on commit 347ea60; the flow of both levels ran on that commit, and
both release runs on commit 40617cf, which changed only the integration notes. The design, constraint,
flow and sign-off configuration files of both commits are those of R15 (commit 60a6bc9); the commits between them changed the project's own
checks (the hand-off loading check, and the proof of the hold exceptions in shift of commit 9346ee5) and
their cases, CI's order of steps, runs/signoff.csv (the figures that R15 recorded), signoff/pending
(emptied), the layout picture and the documents.

The command, with the partition's and the top's sign-off run one after the other::

    make signoff SIGNOFF_CORES=12 CHECK_THREADS=2 SIGNOFF_FLAGS=--release

The flow
--------

Synthesis and every layout stage ran again from the sources, on 8 threads a stage. The top's final
report (setup +1.9 ps at SS, 0 router violations, 61,899 cells, 10,332.1 um2, 17.8% SLVT) equals R15's,
and the release runs' record check finds every main figure of both levels within 2% of runs/signoff.csv,
which R15 wrote; the figures printed are R15's to the last digit.

============================= ================ ================
Step                          start (UTC)      end (UTC)
============================= ================ ================
partition, sources to GDS     09:20            09:27
partition views, SS TT FF     09:27            09:30
top, sources to GDS           09:30            09:51
partition release run         09:51            10:10
top release run               10:10            13:33
project's own checks          13:33            14:12
============================= ================ ================

The partition's release run
---------------------------

::

    SIGNOFF PASS sfd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    lock 2 of 2, record 15 of 15, slack 81 of 81, bench 17 of 17, mutants 2 of 2, drc 3 of 3, lvs 7 of 7
    setup +78.1 ps (SS), hold +9.8 ps (FF), power 49.7 mW (estimate), 19 minutes

The top's release run
---------------------

3 hours 23 minutes::

    SIGNOFF PASS pewee_sfd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    lock 2 of 2, record 16 of 16, goals 2 of 2, levels 1 of 1, slack 63 of 63, corners 14 of 14,
    electrical 19 of 19, clocks 21 of 21, constrained 26 of 26, exceptions 3 of 3, sdc 37 of 37,
    bench 23 of 23, mutants 2 of 2, coverage 3 of 3, gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6,
    crossings 14 of 14, lvs 7 of 7, drc 3 of 3 (276 of 1,377 windows), routing 5 of 5, ir 2 of 2,
    power 11 of 11, grid 7 of 7, macros 11 of 11
    figures: setup_slack_ns=0.007984 hold_slack_ns=0.008098 power_mw=315.75 cell_area_um2=10332

Every main figure equals R15's (runs/signoff.csv): setup +8.0 ps at SS, hold +8.1 ps at FF, 315.8 mW
(workload, func_a, TT, an estimate), 10,332 um2 of cells. The exceptions check notes again that the hold
false path at constraints/pewee_sfd/partition_pins.sdc, line 10, lies inside one clock in shift and
needs the project's proof; that proof is checks/shift_hold.tcl (Verification checks of the project,
section Hold exceptions in shift), which ran in the project's own checks below.

Not applicable, as the command gives it
---------------------------------------

- frozen: the configurations freeze nothing.
- antenna: the kit has no antenna rules.
- rebuilt: no view is listed as rebuilt.
- levels (partition only): the partition holds no hardened block.
- faults: no planted fault is listed.

What the release run did not run
--------------------------------

The sign-off command times each level alone, the partition as a Liberty view at the top. The project's
own checks measure what it leaves out (Verification checks of the project) and ran in the same ``make
signoff`` after both release runs, side by side, in 39 minutes: 248 check lines pass and none fails (flat
timing 12 of 12 with setup +8.0 ps at SS and hold +8.1 ps at FF, the proof of the hold exceptions in shift,
partition utilization 61.1% and channels of 8.37 um among them), four-state simulation, scan shift and
equivalence of both levels and the switch run on the routed netlists pass, and ``make signoff`` ended::

    SIGNED OFF: both levels give SIGNOFF PASS and the project's checks pass

The hand-off's loading check (``make check-handoff``) was not run again on R16; on R15's identical sign-off files it gave 46 of 46 at both levels (run R15 record).
``.ci/run`` passed (exit 0) on a clean clone of commit 20a4b90, whose sign-off inputs are 40617cf's, in
2,206 s (36.8 minutes), beside the top's release run, against the 30 minutes aimed at; on commit 347ea60 it
had taken 1,961 s (32.7 minutes) beside another run.

Open items
----------

- Two first-cycle reset runs are listed misses (Verification checks of the project, section Resets alone
  in mid-traffic): a lane access whose setup phase meets the first or second rising ``pclk`` edge after
  ``lane_rst_n`` ends with ``pslverr``, and the partition alone drops expected entries at the first four
  ``core_clk`` edges after ``core_rst_n``, which the top never sends then. The sign-off's bench does not
  run them.
- ``scan_clk``'s trunk to the partitions takes up to 313 ps at SS on sign-off's parasitics, against the
  clock plan's 270 ps share, within the 640 ps insertion budget (624.2 ps, run R15).
- CI takes 33 to 37 minutes against the 30 aimed at: the flow of both levels, in series, is 31 minutes
  of it (09:20 to 09:51 in this run, with the machine otherwise idle).
- Timing and power figures rest on the memories' typical-only views, derated by 10%, and on estimated
  activity: they are estimates.
