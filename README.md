# Pewee-SFD

Pewee-SFD is the four-lane packetized-scan fail demultiplexer of a scan-test channel chip, built on
ASAP7 for a 1.475 GHz core clock. Each lane takes 64-bit words from a SerDes, splits every packet among
its core slots, compares each bit with expected data under a mask and reports fail records. The top
level stores expected data in eight 256x128 banks, feeds the lanes through one arbiter and a two-stage
crossbar, collects fail records in two fail logs and holds the APB registers. The lane is one hardened
partition, `sfd_lane`, placed four times under the top level `pewee_sfd`.

![top level after detailed route, run R20: partitions along the north edge, banks and fail logs flush with the south edge, fenced registers in the strip](doc/images/pewee_sfd_routed.png)

The routed partition of run R20 is in [doc/images/sfd_lane_routed.png](doc/images/sfd_lane_routed.png).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst) and the review of the plan is
[doc/design_review.rst](doc/design_review.rst); the project's own checks are described in
[doc/verification.rst](doc/verification.rst). The tools that each step uses, with their versions,
are listed in [tools/README.rst](tools/README.rst).

## Status

Run R20 (runs/r20_drop_count.rst) mends a fault at the reset rules of the specification: a record
dropped at a full slot queue in the lane cycle before a core reset took effect raised the DROP interrupt
without a count in `DROPS`. The record merge now counts the slots' drops whatever the loop reset, and
the partition testbench's run `drop_reset`, which fails on the RTL of commit a1efef7, passes. Both levels
were laid out again from the sources, with an ECO stage that now repairs slew in up to three rounds
(commit eaba87e). **The partition gives SIGNOFF PASS under the sign-off's release bars** (commit
5aed466). **The top is not signed off:** its release run (commit 545b1fc) passed every check but
`electrical`, where one pin's slew came to 325.9 ps at SS against 320 ps. The ECO stage now repairs the
top's slew to 300 ps (commit 9f6aab5), and the layout that the flow now builds (R20b) has passed the flow
and a sign-off run of the electrical check alone (19 of 19), but no whole sign-off run yet. runs/signoff.csv holds R20's figures.

| target | specification | measured | run | state |
|---|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 29 passed, 5 not applicable | R20, commit 5aed466 | **met** |
| partition setup, every mode (SS, extracted) | slack >= 0 | +57.0 ps | R20 release run | met |
| partition hold, every mode (FF) | slack >= 0, 8 ps uncertainty | +8.9 ps | R20 release run | met |
| partition static IR drop | 0.6% | 0.36% | R20 release run | met |
| partition power | (estimate) | 49.83 mW | R20 release run | estimate |
| partition mutants, coverage | 85% and 70%; 90% lines | 90% and 95%; 99.4% lines, 98.7% branches | R20 release run | met |
| partition DRC, LVS, slew | clean | pass; electrical 19 of 19 | R20 release run | met |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL under the release bars: 29 passed, electrical failed (one pin), 4 not applicable | R20, commit 545b1fc | **open** |
| top slew at SS | 320 ps | 325.9 ps at one pin (`_38309_/B`); the ECO stage of commit 9f6aab5 now repairs to 300 ps (layout R20b) | R20 release run | **missed**, mended in R20b, not yet signed off |
| top setup, every mode and corner (extracted) | slack >= 0 | +3.3 ps | R20 release run | met |
| top hold, every mode and corner | slack >= 0 | +9.2 ps | R20 release run | met |
| top timing in the flow (extracted) | slack >= 0 | R20: setup +17.7 ps (SS), hold +10.4 ps (FF), 0 router violations, 63,629 cells, 10,251.8 um2, 20.8% SLVT; R20b: +18.7 ps, +10.4 ps, 0, 63,631 cells | R20 and R20b final reports | met in the flow |
| top port skew, clock slew at register pins | 33.9 ps; 60 ps | core_clk 21.7 ps SS, 19.4 ps TT, 19.9 ps FF; 34.0 ps at TT, none of 10,152 pins over | R20 release run | met |
| top static IR drop | 1.4% | 0.99% | R20 release run | met |
| top power | (estimate) | 315.4 mW (workload, func_a, TT) | R20 release run | estimate |
| top DRC, LVS, routing | clean | drc 3 of 3, lvs 7 of 7, routing 5 of 5 | R20 release run | met |
| top mutants, coverage | 85% and 70%; 90% lines | 86.7% and 95%; 99.5% lines, 98.0% branches | R20 release run | met |
| hold exceptions inside one clock | a proof or an assertion | proved from the structure: 328 pins reach only scan flop D pins with SE at 1 (3,750) and storage outside the chains (68 elements) | own check shift_hold on the R20 netlists | met |
| flat timing, insertion delay, skew, pulse width, SLVT, outline | pass | 248 check lines pass, 0 fail; flat setup +3.3 ps (SS), hold +8.9 ps (FF); SLVT 20.8% top | R20, own checks (`make checks`) on the sign-off files | met |
| four-state simulation, scan shift, switch run on the routed netlists, `drop_reset`, equivalence | pass | both levels pass | R20, own checks | met |
| hand-off views load in a fresh timer session | sign-off's slacks within 5 ps | 92 of 92: partition within 0.0 ps, top within 0.1 ps of sign-off | R20, `make check-handoff` on the release runs' files | met |
| reset with an access in the first cycle after it | behaves as any later cycle | every first-cycle run passes at the first cycle after the reset ends in the port's domain; a lane access at the first or second `pclk` edge after `lane_rst_n` ends with `pslverr`, as the interface gives | RTL of eaf8c57, seeds 1 and 2 | met |
| a drop as a core reset takes effect | DROP signalled exactly when `DROPS` counts | `drop_reset`: 161 steps, 90 counted and signalled, 71 lost with the reset, none apart | RTL of 6e0cd75, seed 1 | met |
| outline | 5:1 | 810.0 x 162.0 um (131,220 um2); partition 192.078 x 54.540 um | R20 release run | met |
| lane_rate_pct (workload) | 100 | 100 | top bench in the R20 release run | met |

Open: the top's whole sign-off run under the release bars on layout R20b, which the flow of commit
9f6aab5 builds. No run reaches framing cause 4 or an elastic-buffer overflow, so their lines stay uncovered, and
the pattern stream's lead of five core cycles over the header is derived, not measured
(doc/verification.rst, section Not covered). The run `drop_reset` has run on the RTL only, at seed 1
and rate A. The top's timing-driven placement is sensitive to the partition's timing views: the first
layout of the mended partition sent the top to 27.0% SLVT and no setup margin in the flow (run R20), so
a later partition change may need the top's flow looked at again. Figures that rest on the memories'
typical-only views are estimates. R20's top layout, which the release run read, is built by the flow at
commit 545b1fc, and R19's layouts by the flow at commit a1efef7 (its partition is R18's); no other ECO
script or patch stands outside the flow. The chip integration notes are in
[doc/integration.rst](doc/integration.rst).

## Using the repository

The installed `signoff` command is the project's sign-off and is needed, together with the
synthesis, place-and-route, simulation and equivalence tools of tools/README.rst, Verilator,
OpenROAD and KLayout. The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design and bench checks of both levels, their mutants and coverage, the partition
testbench's runs outside the sign-off's list (`make lane-runs`), and each of the project's own checks on
its bad cases, two jobs at a time beside the flow (`CI_JOBS`, 3, counts the
flow's make as one job); and, in a make with three job slots of its own (`CI_LAYOUT_JOBS`), the flow
of both levels through detailed routing and the ECO stage to GDS, every layout stage on 8 threads, with the floorplan and scan check and the route check
of each level, the early sign-off on each placed DEF, and equivalence of each level's final netlist with
the RTL. On a clean clone of commit 5aed466 with an empty HOME it passed in 1,500 s (25.0 minutes)
beside a sign-off run, against the 30 minutes aimed at (run R20), and on one of commit 9f6aab5 in 1,638 s
beside two; the top's flow is its longest chain.

| target | what it does |
|---|---|
| `make synth-sfd_lane`, `make synth-pewee_sfd` | synthesis of one level |
| `make <level>-place`, `-cts`, `-groute`, `-route`, `-eco`, `-final` | the flow of one level up to that stage, one database a stage (`build/<level>/`) |
| `make sfd_lane-views`, `make pewee_sfd-views` | a level's LEF and Liberty at SS, TT and FF from its routed database |
| `make handoff` | for chip integration, in `build/handoff/<level>/`: the GDS that sign-off read, LEF, Liberty, sign-off's netlist and SPEF at SS, TT and FF, and each mode's constraints as the timer resolves them at each corner |
| `make check-handoff` | each level, mode and corner loaded in a fresh timer session from the hand-off files alone, against sign-off's slacks (`build/handoff/load.txt`) |
| `make <level>-check`, `make <level>-route-check` | floorplan and scan targets; router violations and slack against signoff/pending |
| `make equiv-sfd_lane`, `make equiv-pewee_sfd` | equivalence of the final netlist with the RTL |
| `make checks` | flat timing, insertion delay and skew across the levels, pulse width at the clock muxes, SLVT share, utilization and channels, the proof of the hold exceptions in shift; each flat timer session is a target of its own, `CHECK_JOBS` (6) at a time |
| `make sims` | four-state simulation of both levels, scan shift through every chain, the top bench's switch run on the routed netlists |
| `make lane-runs` | the partition testbench's runs that the sign-off's list of twelve leaves out (`drop_reset`), on the RTL |
| `make signoff` | every level from its sources to GDS, the whole sign-off of each level, then all of the project's own checks side by side (`OWN_JOBS`, and `CHECK_JOBS` flat timer sessions), outside CI |

`build/` may be a link to a folder elsewhere; every result is rebuilt from committed files. The
constraints source the sign-off command's SDC helper (`/opt/signoff/sdc.tcl`).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog of both levels (`rtl/lane`, `rtl/top`) and the wrappers (`rtl/common`) |
| model/ | reference model used by both benches, and the simulation models of the four macros |
| tb/ | self-checking benches of both levels |
| constraints/ | SDC of each level by mode (func_a, func_b, shift) and for the flow |
| flow/ | floorplan, power grid, scan, placement, clock tree, route, final, GDS and view scripts, the floorplan and route checks |
| tools/ | synthesis script, tool make includes and tool versions |
| signoff/ | sign-off configurations, locked limits and signoff/pending |
| designs/ | design descriptions read by the sign-off |
| runs/ | the run table and a record of each run that decided something |
| checks/ | the project's own timing, clock, floorplan and simulation checks |
| tests/cases/ | inputs that the project's own checks are seen to fail on |
