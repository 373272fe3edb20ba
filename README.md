# Pewee-SFD

Pewee-SFD is the four-lane packetized-scan fail demultiplexer of a scan-test channel chip, built on
ASAP7 for a 1.475 GHz core clock. Each lane takes 64-bit words from a SerDes, splits every packet among
its core slots, compares each bit with expected data under a mask and reports fail records. The top
level stores expected data in eight 256x128 banks, feeds the lanes through one arbiter and a two-stage
crossbar, collects fail records in two fail logs and holds the APB registers. The lane is one hardened
partition, `sfd_lane`, placed four times under the top level `pewee_sfd`.

![top level after detailed route, run R15: partitions along the north edge, banks and fail logs flush with the south edge, fenced registers in the strip](doc/images/pewee_sfd_routed.png)

The routed partition of run R13 is in [doc/images/sfd_lane_routed.png](doc/images/sfd_lane_routed.png).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst) and the review of the plan is
[doc/design_review.rst](doc/design_review.rst); the project's own checks are described in
[doc/verification.rst](doc/verification.rst). The tools that each step uses, with their versions,
are listed in [tools/README.rst](tools/README.rst).

## Status

**Release 1.0** is run R16 (runs/r16_release.rst): one `make signoff SIGNOFF_FLAGS=--release` in the
repository from an empty build folder, the flow on commit 347ea60 and the release runs of the sign-off
command (`signoff run --release`) on commit 40617cf, which differ from it only in documents. Both levels
give **SIGNOFF PASS** under the release bars, with the lock and record checks among them: the partition
29 passed in 19 minutes, the top 30 passed in 3 hours 23 minutes (10:10 to 13:33 UTC). The flow rebuilt
R15's layouts from the sources, and every main figure equals R15's (run R15, commit 60a6bc9): top setup
+8.0 ps at SS and hold +8.1 ps at FF in every mode, IR drop 0.99% of 1.4%, routing, DRC and LVS passing.
The project's own checks passed in the same run (248 check lines, flat timing 12 of 12, simulations,
scan shift and equivalence of both levels), and it ended with "SIGNED OFF" at 14:12 UTC. Figures that
rest on the memories' typical-only views are estimates.

Run R17 (runs/r17_rebuild.rst) rebuilt release 1.0 on a new machine from an empty build folder, with the
same command on commit 62fdaf6, whose design, constraint, flow and sign-off configuration files are
R16's. Both levels give **SIGNOFF PASS** under the release bars again (the partition 29 passed in 17
minutes, the top 30 passed in 3 hours 30 minutes), every main figure equals R16's, the project's own checks
pass (248 check lines), and it ended with "SIGNED OFF". The hand-off's loading check ran on R17's
sign-off files: 92 of 92, within 0.1 ps of sign-off's slacks. Later commits change CI's order of steps
and documents, and no design, constraint, flow or sign-off configuration file.

The hold exceptions at the partitions' configuration and interrupt pins, which lie inside `scan_clk` in
shift, have their proof from the structure (checks/shift_hold.tcl, doc/verification.rst, section Hold
exceptions in shift), and signoff/pending is empty. Open: two first-cycle reset runs, which the sign-off's
bench does not run, are listed misses (below). CI (`.ci/run`) passed on a clean clone of commit 8cdf42c
in 1,688 s (28.1 minutes) with the machine otherwise idle, against the 30 aimed at, where commit 62fdaf6
had taken 2,238 s on the same machine (run R17).

| target | specification | measured | run | state |
|---|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 29 checks pass, 5 not applicable (R15: 27 pass) | R16 release run, commit 40617cf | **met** |
| partition setup, every mode (SS, extracted) | slack >= 0 | +78.1 ps | R15 sign-off | met |
| partition hold, every mode (FF) | slack >= 0, 8 ps uncertainty | +9.8 ps | R15 sign-off | met |
| partition static IR drop | 0.6% | 0.35% | R15 sign-off | met |
| partition power | (estimate) | 49.7 mW | R15 sign-off | estimate |
| partition mutants, coverage | 85% and 70%; 90% lines | 90% and 95%; 99.6% lines, 99.3% branches | R15 sign-off | met |
| partition DRC, LVS | clean | pass | R15 sign-off | met |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 30 checks pass, 4 not applicable (R15: 28 pass) | R16 release run, commit 40617cf | **met** |
| top setup, every mode and corner (extracted) | slack >= 0 | +8.0 ps at SS (func_a, func_b), +125.3 ps shift SS | R15 sign-off | met |
| top hold, every mode and corner | slack >= 0 | +8.1 ps at FF (func_a, func_b, shift); partition pins in shift +13.1 ps (R14 +0.3 ps) | R15 sign-off | met |
| top timing in the flow (extracted) | slack >= 0 | setup +1.9 ps (SS), hold +10.1 ps (FF, with the ECO's pin uncertainty), 0 router violations; 61,899 cells, 10,332.1 um2, 17.8% SLVT | R15 ECO and final reports | met in the flow |
| top port skew | at most 5% of the period (33.9 ps) | core_clk 19.8 ps SS, 16.6 ps TT, 15.4 ps FF | R15 sign-off | met |
| top static IR drop | 1.4% | 0.98% VDD, 0.99% VSS | R15 sign-off and R16 release run | met |
| top power | (estimate) | 315.8 mW (workload, func_a, TT) | R15 sign-off | estimate |
| top DRC, LVS, routing | clean | drc 3 of 3 (276 of 1,377 windows), lvs 7 of 7, routing 5 of 5 | R15 sign-off | met |
| top mutants, coverage | 85% and 70%; 90% lines | 86.7% and 100%; 99.5% lines, 98.0% branches | R15 sign-off | met |
| hold exceptions inside one clock | a proof or an assertion | the hold exceptions at the partitions' configuration and interrupt pins in shift: proved from the structure, 328 pins reach only scan flop D pins with SE at 1 (3,750) and storage outside the chains (68 elements) | own check shift_hold on the R15 netlists, commit 9346ee5 | met |
| flat timing of the whole hierarchy | slack >= 0 | 12 of 12 pass: setup +8.0 ps SS (func_a, func_b), hold +8.1 ps FF (every mode) | R15, own check | met |
| insertion delay, skew, pulse width, SLVT, outline | specification's budgets | all pass: insertion 32 of 32 (scan_clk 624.2 ps of 640 at SS), skew 64 of 64 (scan_clk across 113.7 ps of 120 in shift at SS, core_clk 55.1 ps), pulse width 132 of 132, SLVT 17.8% top and 8.2% all, outline | R15, own checks | met |
| four-state simulation, scan shift, switch run on the routed netlists, equivalence | pass | both levels pass | R15, own checks | met |
| hand-off views load in a fresh timer session | sign-off's slacks within 5 ps | partition 46 of 46 (0.0 ps); top 46 of 46 (at most 0.1 ps) | R17, `make check-handoff` on the release run's sign-off files | met |
| reset with an access in the first cycle after it | behaves as any later cycle | presetn fixed (D8); lane_rst_n and the partition's core_rst_n runs are listed misses | RTL of 82ae462 | **missed** (two runs) |
| release 1.0 | `signoff run --release` on both levels | SIGNOFF PASS at both levels: partition 29 passed, top 30 passed, lock and record among them | R16, commit 40617cf; rebuilt in R17, commit 62fdaf6 | **met** |
| outline | 5:1 | 810.0 x 162.0 um (131,220 um2) | R15 floorplan report | met |
| lane_rate_pct (workload) | 100 | 100 | top bench, R13 | met |

Open: two first-cycle reset runs are listed misses (doc/verification.rst, section Resets alone in
mid-traffic): a lane access in the first two `pclk` cycles after `lane_rst_n` ends with `pslverr`, and
the partition alone drops expected entries in the first four core cycles after `core_rst_n`, which the
top never sends then. Neither can be mended without breaking another rule of the specification (the
same section). `scan_clk`'s trunk to the partitions takes up to 313 ps at SS on sign-off's
parasitics (624.2 ps in all, 310.8 ps of it inside the partition), against the 270 ps share of the clock
plan, within the 640 ps insertion budget. CI meets its 30 minutes only narrowly: 28.1 on an idle machine,
30.7 to 33.9 beside another run (R17), with the top's flow as its longest chain. The chip integration notes are in
[doc/integration.rst](doc/integration.rst).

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
the RTL. On a clean clone of commit 8cdf42c with an empty HOME it passed in 28.1 minutes with the
machine otherwise idle, against the 30 minutes aimed at (run R17); the top's flow is its longest chain.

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
