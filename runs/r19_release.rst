R19: the top's clock slew at its port registers, and the release runs of the mended design
========================================================================================

Run R18's top missed one sign-off check: the slew at 129 register clock pins came to 82.8 ps at TT
against 60 ps. R19 changes how the top's ECO stage brings late port registers near ``core_clk``'s mean
arrival, lays the top out again from the sources, and runs both levels' sign-off under the release
bars. The RTL, the constraints and the partition's layout are R18's.

The cause
---------

The flow's own timer, at TT on R18's final database, found 28 leaves of the tree with register clock
pins over 60 ps, every one a leaf driven by a BUFx4f with 16 sinks, wires of 86 to 111 um and its
farthest register 73 to 80 um from the buffer. The ECO stage had moved 307 pattern input registers, each
to the leaf whose arrival lay nearest the mean within 80 um, whatever its distance. A listing of the
routed tree showed why so many moved: two branches of pattern input register leaves, 33 leaves under
five nets of the tree, came 41 to 54 ps after the mean, while leaves of other branches that arrive at the
mean lay within 10 um of them.

The change
----------

The ECO stage now takes two steps (Pewee-SFD specification, section Insertion delay and skew budgets):

- a late leaf's buffer takes its input from the nearest other net of the tree within 80 um whose arrival
  brings the mean of the leaf's port registers within 6 ps of the clock's mean, and the worst of them
  within the 24 ps aim; a net takes at most two such leaves. The leaf's own wires and loads stay, so the
  slew at its registers does not change. 28 of the 33 late leaves moved;
- the registers still more than 24 ps from the mean, 103, move to the nearest leaf within 80 um that lies
  within 6 ps of the mean, or else to the leaf nearest the mean as before.

The registers that the port paths start or end at now come out earlier than in R18, where the route
stage had padded their inputs for hold while their leaves were late; setup at the pattern inputs then has
less room, and the ECO stage's repair aims for 3 ps of setup margin. Two trials on R18's routed database
were not kept: five repair rounds instead of three gave the same result, and choosing for a leaf the net
that brings it nearest the mean, rather than the nearest net, gave +0.6 ps of setup and a port skew of
26.1 ps.

The layout
----------

Synthesis and every stage of the top ran again from the sources on 8 threads a stage (commit f55e865,
16 minutes); the stages up to detailed routing gave R18's results, since only the ECO stage changed. The
partition's ECO stage ran again too and wrote the same database, so its later stages and views stood.

============================================ ================ ================
Final stage report of the top                R18              R19
============================================ ================ ================
setup, SS                                    +12.1 ps         +3.8 ps
hold, FF                                     +9.9 ps          +10.1 ps
router violations                            0                0
port skew of ``core_clk``, SS and FF         31.1, 30.3 ps    23.5, 23.9 ps
register clock slew at TT, flow's timer      82.4 ps          49.8 ps
cells                                        65,572           65,555
cell area                                    10,898 um2       10,888 um2
SLVT share                                   21.7%            21.7%
============================================ ================ ================

Sign-off
--------

Both runs ran in the repository, where the lock is compared, on the layouts above: the partition's on
commit e3b7196 (its design, constraints, flow output and sign-off files are those of f55e865), the
top's on a clone of commit f55e865 whose build folder is the repository's. The release bars refuse
``--record`` in the same run, so runs/signoff.csv keeps R18's figures, and the record check found every
main figure within 2% of them.

The partition, ``signoff run signoff/sfd_lane.toml --release -j 10``, 11 minutes::

    SIGNOFF PASS sfd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: setup_slack_ns=0.061645 hold_slack_ns=0.008177 power_mw=49.75 cell_area_um2=4982.5

Setup +61.6 ps at SS and hold +8.2 ps at FF in every mode, static drop 0.35%, 49.75 mW (an estimate),
mutants 90% and 95% caught, 99.4% of lines and 98.7% of branches covered; lock 2 of 2 and record 15 of 15.

The top, ``signoff run signoff/pewee_sfd.toml --release -j 11``, from 16:09 to 18:20 UTC (2 hours 11
minutes) beside the project's own checks::

    SIGNOFF PASS pewee_sfd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    lock 2 of 2, record 16 of 16, goals 2 of 2, levels 1 of 1, slack 63 of 63, corners 14 of 14,
    electrical 19 of 19, clocks 21 of 21, constrained 26 of 26, exceptions 3 of 3, sdc 37 of 37,
    bench 23 of 23, mutants 2 of 2, coverage 3 of 3, gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6,
    crossings 14 of 14, lvs 7 of 7, drc 3 of 3 (276 of 1,377 windows), routing 5 of 5, ir 2 of 2,
    power 11 of 11, grid 7 of 7, macros 11 of 11, placement 4 of 4, structure 7 of 7, design 14 of 14,
    parasitics 3 of 3, size 2 of 2
    figures: setup_slack_ns=0.019124 hold_slack_ns=0.0081 power_mw=317.16 cell_area_um2=10888

``clocks`` now passes: the worst slew at a register clock pin is 40.5 ps at TT
(``u_pat_in.in_data[495]``), none of 10,152 pins over 60 ps, and the port skew of ``core_clk`` is 22.7 ps
at SS and TT and 23.6 ps at FF against 33.9 ps. Setup +19.1 ps and hold +8.1 ps in every mode and corner,
static drop 0.99% of 1.4%, 317.16 mW (workload, func_a, TT, an estimate), mutants 86.7% and 95% caught,
99.5% of lines and 98.0% of branches covered. The exceptions check notes again that the hold false path
at constraints/pewee_sfd/partition_pins.sdc, line 10, needs the project's proof; the project's
shift_hold check gives it.

The project's own checks ran on the release runs' sign-off files of both levels: ``make checks``
(CHECK_JOBS=3, CHECK_THREADS=2, 29 minutes) gives 248 check lines passed and none failed, flat timing
of the whole hierarchy +19.3 ps of setup at SS and +8.1 ps of hold at FF in every mode among them. The
four-state simulation of both levels, scan shift of both levels, the switch run of the top bench on the
routed netlists and equivalence of both final netlists with the RTL pass.

The hand-off
------------

``make pewee_sfd-views`` wrote the top's LEF and Liberty at SS, TT and FF from its routed database, one
session a corner, and ``make -j 3 check-handoff`` with the release runs' sign-off files loaded each
level, mode and corner in a fresh timer session from the hand-off files alone: 92 of 92 pass, the
partition's slacks within 0.0 ps of sign-off's and the top's within 0.9 ps, against 5 ps. Its first run
stopped at the top, whose views had not been written yet.

CI (``.ci/run``) passed on a clean clone of commit f55e865 with an empty HOME in 1,579 s (26.3 minutes),
beside the hand-off check; its flow of the top from the sources gave the same final report (setup
+3.8 ps at SS).

Open items
----------

- runs/signoff.csv holds R18's figures; R19's lie within 2% of them, and a ``--record`` run of the top
  would renew them.
- No run reaches framing cause 4 or an elastic-buffer overflow.
- The lead of five core cycles of the pattern stream over the header is derived, not measured.
- Timing and power figures rest on the memories' typical-only views: they are estimates.
- R18's top layout is built by the flow at commit 4525f65, whose ECO stage moved each late port register
  to the leaf nearest the mean.
