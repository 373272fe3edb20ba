R17: release 1.0 rebuilt, hand-off loaded, CI rearranged
========================================================

The build folder of R16 was lost with its machine. Run R17 rebuilt release 1.0 on a new machine from an
empty build folder with one ``make signoff`` under the release bars, on commit 62fdaf6, whose design,
constraint, flow and sign-off configuration files are those of R15 and R16. It then ran the hand-off and
its loading check on R17's sign-off files, which R16 had left out, and measured CI before and after the
checks beside the flow were given job slots of their own.

The command, in the repository, with the flow of both levels already built from the same commit at 16:24
to 16:43 UTC::

    make signoff SIGNOFF_CORES=12 CHECK_THREADS=2 SIGNOFF_FLAGS=--release

The flow
--------

Synthesis and every layout stage ran from the sources, on 8 threads a stage, with the machine otherwise
idle: the partition from 16:24 to 16:29, its views by 16:29, and the top from 16:29 to 16:43, 18.5 minutes
in all against R16's 31. The top's final report equals R15's and R16's to the last digit (setup +1.9 ps at
SS, hold +10.1 ps at FF, 0 router violations, 61,899 cells, 10,332.1 um2, 17.8% SLVT).

============================= ================ ================
Step                          start (UTC)      end (UTC)
============================= ================ ================
partition, sources to final   16:24            16:29
partition views, SS TT FF     16:29            16:29
top, sources to final         16:29            16:43
GDS of both (make signoff)    17:21            17:23
partition release run         17:23            17:39
top release run               17:39            21:10
project's own checks          21:10            21:39
hand-off and loading check    21:11            21:39
============================= ================ ================

The partition's release run
---------------------------

::

    SIGNOFF PASS sfd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 995 s. Its figures equal R16's: setup +78.1 ps at SS, hold +9.8 ps at FF, 0.35% static drop,
49.7 mW (an estimate), 90% and 95% of mutants killed.

The top's release run
---------------------

3 hours 30 minutes, the last check (routing) ending 12,591 s after the start::

    SIGNOFF PASS pewee_sfd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: setup_slack_ns=0.007984 hold_slack_ns=0.008098 power_mw=315.75 cell_area_um2=10332

Every check passed with R16's counts (drc 3 of 3 on 276 of 1,377 windows, slack 63 of 63, record 16 of
16 among them), and every main figure equals R16's: setup +8.0 ps at SS, hold +8.1 ps at FF, 0.99%
static drop, 315.8 mW (an estimate), 86.7% and 100% of mutants killed, 0 router and DRC violations.

The project's own checks
------------------------

They ran after both release runs, beside the hand-off below, in 29 minutes: 248 check lines pass and none
fails, with flat timing 12 of 12 (setup +8.0 ps at SS and hold +8.1 ps at FF, as in R16) and the proof of
the hold exceptions in shift. Four-state simulation, scan shift and equivalence of both levels and the
switch run on the routed netlists pass, and ``make signoff`` ended::

    SIGNED OFF: both levels give SIGNOFF PASS and the project's checks pass

The hand-off
------------

``make -j 3 check-handoff`` built the hand-off of both levels from R17's routed databases and sign-off
files and loaded each level, mode and corner in a fresh timer session from the hand-off files alone, in
1,569 s::

    handoff sfd_lane: 46 passed, 0 failed
    handoff pewee_sfd: 46 passed, 0 failed
    handoff: 92 passed, 0 failed

Each GDS equals the one that sign-off read. The loaded worst setup and hold slacks differ from the
sign-off's by 0.0 ps in the partition and by at most 0.1 ps at the top, and the slack of every end of the
source constraints is matched to 0.0 ps (22,647 setup and 22,444 hold ends of the top in func_a).

CI
--

``.ci/run`` ran four times on clean clones, with an empty HOME. The first ran before ``make signoff``,
with the machine otherwise idle. The second, of commit 7ce3327, ran while the top's release run used
most of the machine and passed in 2,598 s, which shows that the rearranged make works but says nothing of
its time. The third and fourth ran while the release run was in timer sessions of one thread (a load
of 1 to 4).

The first run, of commit 62fdaf6, passed in 2,238 s (37.3 minutes), about as long as on the earlier machine.
Its log showed three causes. The checks beside the flow shared its three job slots, so the partition's
floorplan waited three minutes behind the bad cases of the floorplan and timing checks, and its three
views ran one after another. Both early sign-off runs were one step that waited for the top's placement,
and the top's took 13 minutes on three cores, the last step of the run. The eight bad cases of the
simulation checks ran in series after the top's final netlist, for about five minutes.

Commits 7ce3327, 1ab0301 and d9c7066 run the flow and every step that reads its results in a make with
three job slots of its own (``CI_LAYOUT_JOBS``), start each level's early sign-off once that level is
placed, on six cores, make each simulation case a target of its own, and give the top's mutants five
cores. With that, commit d9c7066 passed in 1,840 s (30.7 minutes):

================================== ========================= =========================
Step ends, minutes after the start commit 62fdaf6            commit d9c7066
================================== ========================= =========================
partition, sources to final        9.0                       6.6
partition views (top starts)       10.9                      7.4
top detailed route                 25.4                      23.2
top mutants and coverage           30.4                      22.1
top early sign-off                 37.3                      20.3
whole run                          37.3                      30.7
================================== ========================= =========================

The fourth run, with the top's mutants and the early runs on four cores each, and four slots for the flow's
make, took 2,034 s (33.9 minutes): the top's mutants then ended last, at 32.1 minutes. The committed
settings are those of d9c7066. A fifth run, of commit 8cdf42c, whose CI files are d9c7066's, ran after
the release run with the machine otherwise idle and passed in 1,688 s (28.1 minutes): the partition's
final stage ended at 6.3 minutes, the top's detailed route at 21.5, its mutants at 23.0, its GDS at 25.2.
The top's flow, from its floorplan to GDS, is now the longest chain: about 15 minutes alone, 18 to 20.5
beside the checks. CI meets the 30 minutes aimed at on an idle machine of this kind, and the figure moves
by minutes with any load beside it.

Open items
----------

The open items of R16 stand, but for the hand-off's loading check, which ran here, and CI, which now
passes in 28.1 minutes on an idle machine:

- Two first-cycle reset runs are listed misses (Verification checks of the project, section Resets alone
  in mid-traffic), which that section explains cannot be mended without breaking another rule of the
  specification.
- ``scan_clk``'s trunk to the partitions takes up to 313 ps at SS, against the clock plan's 270 ps share,
  within the 640 ps insertion budget.
- Timing and power figures rest on the memories' typical-only views, derated by 10%, and on estimated
  activity: they are estimates.
