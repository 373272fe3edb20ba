# Pewee-SFD

Pewee-SFD is the four-lane packetized-scan fail demultiplexer of a scan-test channel chip, built on
ASAP7 for a 1.475 GHz core clock. Each lane takes 64-bit words from a SerDes, splits every packet among
its core slots, compares each bit with expected data under a mask and reports fail records. The top
level stores expected data in eight 256x128 banks, feeds the lanes through one arbiter and a two-stage
crossbar, collects fail records in two fail logs and holds the APB registers. The lane is one hardened
partition, `sfd_lane`, placed four times under the top level `pewee_sfd`.

![top level after detailed route, run R19: partitions along the north edge, banks and fail logs flush with the south edge, fenced registers in the strip](doc/images/pewee_sfd_routed.png)

The routed partition of run R18 is in [doc/images/sfd_lane_routed.png](doc/images/sfd_lane_routed.png).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst) and the review of the plan is
[doc/design_review.rst](doc/design_review.rst); the project's own checks are described in
[doc/verification.rst](doc/verification.rst). The tools that each step uses, with their versions,
are listed in [tools/README.rst](tools/README.rst).

## Status

Run R18 (runs/r18_repairs.rst) mends seven faults at the flush, reset and fail-stream rules of the
specification: words of a flush or core reset left in the elastic buffer, the elastic buffer's write side
and the expected FIFO leaving a reset late, the top's FLUSH copy decoding `paddr[1:0]` and opening
`pat_ready` in a core reset, the fail stream pausing with full logs, and the core-to-lane Gray pointers
bounded by a lane period. Each has a testbench run that fails on the RTL of commit 3566b45 and passes now.
Both levels were laid out again from the sources on the mended RTL.

Run R19 (runs/r19_release.rst) closes the one check that R18's top missed, the clock slew at 129
pattern input registers that the ECO stage had moved to leaves up to 80 um away (82.8 ps at TT against
60 ps). The ECO stage now moves the buffers of late leaves to a nearer net of the tree and each register
still late to the nearest leaf within 6 ps of the mean (commit f55e865); the top was laid out again from
the sources, the partition's layout is R18's. **Both levels give SIGNOFF PASS under the sign-off's
release bars** (`signoff run --release`, lock compared in the repository): the partition on commit
e3b7196 with R18's layout, the top on commit f55e865. The record check found every main figure within 2%
of runs/signoff.csv, which holds R18's figures, since the release bars refuse `--record`.

| target | specification | measured | run | state |
|---|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 29 passed, 5 not applicable | R19, commit e3b7196 (layout of R18) | **met** |
| partition setup, every mode (SS, extracted) | slack >= 0 | +61.6 ps | R19 release run | met |
| partition hold, every mode (FF) | slack >= 0, 8 ps uncertainty | +8.2 ps | R19 release run | met |
| partition static IR drop | 0.6% | 0.35% | R19 release run | met |
| partition power | (estimate) | 49.75 mW | R19 release run | estimate |
| partition mutants, coverage | 85% and 70%; 90% lines | 90% and 95%; 99.4% lines, 98.7% branches | R19 release run | met |
| partition DRC, LVS | clean | pass | R19 release run | met |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 30 passed, 4 not applicable | R19, commit f55e865 | **met** |
| top setup, every mode and corner (extracted) | slack >= 0 | +19.1 ps | R19 release run | met |
| top hold, every mode and corner | slack >= 0 | +8.1 ps | R19 release run | met |
| top timing in the flow (extracted) | slack >= 0 | setup +3.8 ps (SS), hold +10.1 ps (FF), 0 router violations; 65,555 cells, 10,888.0 um2, 21.7% SLVT | R19 final report | met in the flow |
| top port skew | at most 5% of the period (33.9 ps) | core_clk 22.7 ps SS and TT, 23.6 ps FF | R19 release run | met |
| top clock slew at register pins | 60 ps | 40.5 ps at TT, none of 10,152 pins over | R19 release run | met |
| top static IR drop | 1.4% | 0.99% | R19 release run | met |
| top power | (estimate) | 317.2 mW (workload, func_a, TT) | R19 release run | estimate |
| top DRC, LVS, routing | clean | drc 3 of 3 (276 of 1,377 windows), lvs 7 of 7, routing 5 of 5 | R19 release run | met |
| top mutants, coverage | 85% and 70%; 90% lines | 86.7% and 95%; 99.5% lines, 98.0% branches | R19 release run | met |
| hold exceptions inside one clock | a proof or an assertion | proved from the structure: 328 pins reach only scan flop D pins with SE at 1 (3,750) and storage outside the chains (68 elements) | own check shift_hold on the R19 netlists | met |
| flat timing, insertion delay, skew, pulse width, SLVT, outline | pass | 248 check lines pass, 0 fail; flat setup +19.3 ps (SS), hold +8.1 ps (FF); SLVT 21.7% top | R19, own checks (`make checks`) on the release runs' files | met |
| four-state simulation, scan shift, switch run on the routed netlists, equivalence | pass | both levels pass | R19, own checks | met |
| hand-off views load in a fresh timer session | sign-off's slacks within 5 ps | 92 of 92: partition within 0.0 ps, top within 0.9 ps of sign-off | R19, `make check-handoff` on the release runs' files | met |
| reset with an access in the first cycle after it | behaves as any later cycle | every first-cycle run passes at the first cycle after the reset ends in the port's domain; a lane access at the first or second `pclk` edge after `lane_rst_n` ends with `pslverr`, as the interface gives | RTL of eaf8c57, seeds 1 and 2 | met |
| outline | 5:1 | 810.0 x 162.0 um (131,220 um2); partition 192.078 x 54.540 um | R19 release run | met |
| lane_rate_pct (workload) | 100 | 100 | top bench in the R19 release run | met |

Open: runs/signoff.csv holds R18's figures, within 2% of R19's; a `--record` run of the top would
renew them. No run reaches framing cause 4 or an elastic-buffer overflow, so their lines stay uncovered,
and the pattern stream's lead of five core cycles over the header is derived, not measured
(doc/verification.rst, section Not covered). Figures that rest on the memories' typical-only views are
estimates. R18's top layout is built by the flow at commit 4525f65, whose ECO stage moved each late port
register to the leaf nearest the mean; no other ECO script or patch stands outside the flow. The chip
integration notes are in [doc/integration.rst](doc/integration.rst).

## Using the repository

The installed `signoff` command is the project's sign-off and is needed, together with the
synthesis, place-and-route, simulation and equivalence tools of tools/README.rst, Verilator,
OpenROAD and KLayout. The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design and bench checks of both levels, their mutants and coverage, and each of the
project's own checks on its bad cases, two jobs at a time beside the flow (`CI_JOBS`, 3, counts the
flow's make as one job); and, in a make with three job slots of its own (`CI_LAYOUT_JOBS`), the flow
of both levels through detailed routing and the ECO stage to GDS, every layout stage on 8 threads, with the floorplan and scan check and the route check
of each level, the early sign-off on each placed DEF, and equivalence of each level's final netlist with
the RTL. On a clean clone of commit f55e865 with an empty HOME it passed in 1,579 s (26.3 minutes)
beside the hand-off check, against the 30 minutes aimed at (run R19); the top's flow is its longest
chain.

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
