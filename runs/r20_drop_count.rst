R20: a drop met by a core reset, the partition laid out again, and the release runs
====================================================================================

A record dropped at a full slot queue in the lane cycle before a core reset took effect raised the
lane's DROP interrupt but was not counted in ``DROPS``. R20 mends the record merge, adds a testbench run
that fails on the old RTL, lays out both levels again from the sources and signs them off under the
release bars.

The fault
---------

The DROP event of the lane interrupt is the OR of the slots' drops, taken as they happen. ``DROPS`` counts
them one lane cycle later through ``drop_count`` of the record merge, which the lane loop reset cleared.
A core reset asserts that reset through its synchronizer at once, so at the reset's first lane edge the
merge loaded 0 while the slots, which take their clear at the same edge, still presented the drop of the
cycle before. The interrupt logic is reset by the lane reset alone and took the event. ``drop_count`` now
loads the slots' drops whatever the loop reset (commit 6e0cd75). The other sources were checked for the
same cause: FAIL has no count beside it, ``RECORDS`` counts the merge's push, which also writes the record
FIFO, and FRAME_ERR has none.

The partition testbench's run ``drop_reset`` (Pewee-SFD verification checks, section A record dropped as
a core reset takes effect) sweeps the reset over 161 steps of 250 ps after a failing word whose record
finds slot 0's queue full. At seed 1:

============================= ============================================================
RTL                           result
============================= ============================================================
commit a1efef7                fails at 17.75, 18.00, 18.25 and 18.50 ns: one DROP request,
                              ``DROPS`` unchanged
commit 6e0cd75                pass: 90 steps counted and signalled, 71 lost with the reset
============================= ============================================================

``make lane-runs`` runs it in CI and in ``make signoff``, and the bad case ``lane_run_drop_uncounted``
must see the old merge fail. The sign-off's own bench list passed on the new RTL (19 of 19 items).

The layout
----------

The build folder was lost with its machine, so both levels were laid out from the sources. A rebuild of
commit a1efef7 on this machine gave R18's partition to the last digit (32,004 cells, 4,982.5 um2) and
R19's top stage by stage, so the machine repeats the flow.

The first layout of the mended RTL (commit 6e0cd75) left the partition with setup +43.9 ps and hold +9.8 ps
in the flow, but its ECO stage's one round of halfway buffers left 30 pins over the slew limit, and a
partition sign-off run failed ``electrical``::

    fail slew/func_a/SS: 19 pins over; worst remap3781/B2 0.4262 ns (at most 0.32), slew_buffer8564/A 0.3711 ns (at most 0.32)

The worst nets had weak drivers: an INVx2 over 78 um, and an SDFHx1 whose new BUFx12f still saw a slow
edge. The top laid out on that partition's views came out far from R19: the placement's setup repair
took back its buffering step and kept 11,783 long-wire buffers (R19's removed 7,974 of them), and the
clock tree stage and route stage added more, ending with setup -0.0 ps, 71,025 cells and 27.0% SLVT
against at most 25%. The partition's boundary arcs in its new timing views moved by up to 40 ps on the
expected-data and record ports, which is enough to send the top's timing-driven placement elsewhere.

The ECO stage now repairs slew in up to three rounds (commit eaba87e): each round sizes up, one drive
strength, every driver still slow at its own pin or at a buffer of an earlier round, buffers the other
loads over the limit halfway, and routes the changed nets again. In the partition the 53 pins over went
to 15 and then to 0. The top, laid out again on the new views, came out close to R19:

============================================ ================ ================ ================
Final stage report                           R19              R20 first        R20
============================================ ================ ================ ================
partition setup (SS), hold (FF)              +55.2, +8.5 ps   +43.9, +9.8 ps   +44.9, +9.8 ps
partition pins over slew limits              0                30               0
top setup, SS                                +3.8 ps          -0.0 ps          +17.7 ps
top hold, FF                                 +10.1 ps         +10.2 ps         +10.4 ps
top router violations                        0                0                0
top port skew of ``core_clk``, SS and FF     23.5, 23.9 ps    -                22.6, 20.0 ps
top cells                                    65,555           71,025           63,629
top cell area                                10,888 um2       11,235 um2       10,252 um2
top SLVT share                               21.7%            27.0%            20.8%
============================================ ================ ================ ================

R19's partition column is R18's layout, which R19 kept.

Sign-off
--------

The partition's main figures moved more than 2% from the record, so each level first had a run with
``--record`` (the top's with ``--only size,placement,routing,power,parasitics,corners,slack,exceptions,
constrained``, which renews those checks' figures), whose figures were committed to runs/signoff.csv
(commits 5aed466 and 545b1fc), and then a whole run under the release bars.

The partition, ``signoff run signoff/sfd_lane.toml --release -j 6`` in the repository on commit 5aed466,
19 minutes::

    SIGNOFF PASS sfd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=4999.5 wire_length_um=2.5092e+05 power_mw=49.826 period_ns=0.6779 setup_slack_ns=0.056996 hold_slack_ns=0.008861 ...

Setup +57.0 ps at SS and hold +8.9 ps at FF in every mode, static drop 0.35% (VDD) and 0.36% (VSS) of
0.6%, 49.83 mW (an estimate), mutants 90% and 95% caught (survivors 2, 8, 15 and 105), 99.4% of lines and
98.7% of branches covered; record 15 of 15.

The top, ``signoff run signoff/pewee_sfd.toml --release -j 13`` on a clone of commit 545b1fc whose build
folder is the repository's, from 00:00 UTC::

    SIGNOFF FAIL pewee_sfd (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults
    figures: ... cell_area_um2=10252 wire_length_um=1.5349e+06 power_mw=315.38 period_ns=0.6779 setup_slack_ns=0.00327 hold_slack_ns=0.009206 ...

It took 1 hour 53 minutes, the routing check last (6,184 s).

Every check but one passed: setup +3.3 ps at SS and hold +9.2 ps at FF in every mode and corner, static
drop 0.98% and 0.99% of 1.4%, 315.4 mW (an estimate), port skew of ``core_clk`` 21.7 ps at SS, 19.4 ps at TT
and 19.9 ps at FF against 33.9 ps, clock slew at most 34.0 ps at TT, DRC, LVS, routing, mutants 86.7% and
95% (survivors 1, 13, 19, 29 and 101, as in R19), 99.5% of lines and 98.0% of branches; record 16 of 16. The
miss::

    FAIL  electrical   16 of 19 items passed, 3410 s
            fail slew/func_a/SS: 1 pins over; worst _38309_/B 0.3259 ns (at most 0.32)

``_38309_`` is a NAND2 202 um from its driver, a BUFx10 that the route stage's repair put in. The flow's
extraction reads 314.6 ps there, under the 320 ps limit, so neither the ECO stage nor the final report
saw it. The ECO stage now holds slew to a level's ``eco_max_slew`` in every mode it times, and the top
sets 300 ps (commit 9f6aab5). Laid out again, the top's stages up to detailed routing repeat R20's, and
the ECO stage found 14 pins over 300 ps, sized up one driver and buffered 10 nets, leaving none:

============================================ ================ ================
Final stage report of the top                R20              R20b
============================================ ================ ================
setup, SS                                    +17.7 ps         +18.7 ps
hold, FF                                     +10.4 ps         +10.4 ps
router violations                            0                0
cells                                        63,629           63,631
cell area                                    10,251.8 um2     10,252.8 um2
SLVT share                                   20.8%            20.8%
============================================ ================ ================

``signoff run signoff/pewee_sfd.toml --only electrical -j 6`` on a clone of commit 9f6aab5 whose build
folder holds R20b, 28 minutes, extracted R20b anew and passed: ``electrical 19 of 19 items passed``. R20b
has had no other sign-off check.

The project's own checks ran on the sign-off files of R20 (the partition's release run and the top's
record run, which read the same layout as the top's release run): ``make checks``
(CHECK_JOBS=2, CHECK_THREADS=2) gives 248 check lines passed and none failed, flat timing of the whole
hierarchy +3.3 ps of setup at SS and +8.9 ps of hold at FF, clock insertion ``scan_clk`` 606.3 ps and
``core_clk`` 583.9 ps at SS against 640 ps, SLVT 20.8% at the top. The four-state simulation of both
levels, scan shift of both levels, the switch run of the top bench on the routed netlists, ``drop_reset``
and equivalence of both final netlists with the RTL pass on R20's netlists.

``make pewee_sfd-views`` wrote the top's views of R20, and ``make -j 3 check-handoff`` with the release
runs' sign-off files loaded each level, mode and corner in a fresh timer session: 92 of 92 pass, the
partition's slacks within 0.0 ps of sign-off's and the top's within 0.1 ps, against 5 ps. A first run on
the top's record run failed one item, because that partial run lists no GDS input.

CI on a clean clone of commit 5aed466 with an empty HOME passed in 1,500 s, beside the top's record run.
CI on a clean clone of commit 9f6aab5 passed in 1,638 s beside the top's release run and the electrical
run of R20b.

Not run or not covered
----------------------

- The top's layout R20b, which the flow of commit 9f6aab5 builds, has had no whole sign-off run; the
  sign-off figures above, the own checks and the hand-off are R20's.
- ``drop_reset`` has run in the four-state simulator at seed 1 only, at rate A, on the RTL. It has not
  run in Verilator or on a netlist.
- The top's sensitivity to its partition's views is not removed: another partition layout can move the
  top's placement as far again. R20 shows one bad and one good outcome, not a margin.
- Figures that rest on the memories' typical-only views (power, paths through the macros) are estimates.
