# Pewee-SFD

Pewee-SFD is the four-lane packetized-scan fail demultiplexer of a scan-test channel chip, built on
ASAP7 for a 1.475 GHz core clock. Each lane takes 64-bit words from a SerDes, splits every packet among
its core slots, compares each bit with expected data under a mask and reports fail records. The top
level stores expected data in eight 256x128 banks, feeds the lanes through one arbiter and a two-stage
crossbar, collects fail records in two fail logs and holds the APB registers. The lane is one hardened
partition, `sfd_lane`, placed four times under the top level `pewee_sfd`.

![top level after detailed route, run R13b: partitions along the north edge, banks and fail logs flush with the south edge, fenced registers in the strip](doc/images/pewee_sfd_routed.png)

The routed partition of run R13 is in [doc/images/sfd_lane_routed.png](doc/images/sfd_lane_routed.png).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst) and the review of the plan is
[doc/design_review.rst](doc/design_review.rst); the project's own checks are described in
[doc/verification.rst](doc/verification.rst). The tools that each step uses, with their versions,
are listed in [tools/README.rst](tools/README.rst).

## Status

The design is **not signed off**. Run R13 fixed the four classes that failed the top's sign-off in R12
(functional timing against scan_clk at the partition pins, the chain ends, 14 slew limits and a 3.0%
static drop), and the partition's whole sign-off passes every check but `record`, which compared the
run with R12's recorded figures (runs/signoff.csv now holds R13's). The top's sign-off checks were run
in subsets, side by side, on the routed top of commit cc539eb's flow (run R13a), and every check that
finished passes except three: `clocks` (core_clk port skew at SS 40.0 ps against 33.9 ps),
`constrained` (the reset pins, ended at the partition pin with the view's arcs disabled, count as
unconstrained) and `crossings` (an entry that the scan_clk change made stale, since removed); `drc` was
stopped before it ended. The constraint form of `constrained` was then changed back at commit 51e0982,
which gives another routed top (run R13b); its flow meets every scene on its extracted wires (setup
+1.0 ps, hold +0.3 ps, no router violation), but its sign-off has not run; the early sign-off of its
placed database passes sdc, exceptions and constrained.
Flat timing misses by 20.8 ps on the configuration paths into lane 3, which the views meet
(signoff/pending). Figures that rest on the memories' typical-only views are estimates. CI (`.ci/run`)
passed on a clean clone of commit 51e0982 in 44 minutes.

| target | specification | measured | run | state |
|---|---|---|---|---|
| partition sign-off | SIGNOFF PASS | 28 checks pass; `record` fails against R12's figures | R13 sign-off, commit 79d28b3 | **open** until a run with R13's figures recorded |
| partition setup, every mode (SS, extracted) | slack >= 0 | +78.1 ps | R13 sign-off | met |
| partition hold, every mode (FF) | slack >= 0, 8 ps uncertainty | +9.8 ps | R13 sign-off | met |
| partition static IR drop | 0.6% | 0.32% VDD, 0.35% VSS | R13 sign-off | met |
| partition power | (estimate) | 49.7 mW | R13 sign-off | estimate |
| partition mutants, coverage | 85% and 70%; 90% lines | 90% and 95%; 99.6% lines, 99.3% branches | R13 sign-off | met |
| partition DRC, LVS | clean | pass | R13 sign-off | met |
| top routing | clean | 0 router violations | R13a and R13b final reports | met |
| top timing in the flow, final constraints (extracted) | slack >= 0 | setup +1.0 ps (SS), hold +0.3 ps (FF); 63,087 cells, 19.7% SLVT | R13b final report | met in the flow |
| top setup, every mode (SS, extracted) | slack >= 0 | sign-off +22.1 ps (R13a); flow +2.1 ps (R13a) | R13a | met |
| top hold, every mode (FF) | slack >= 0 | sign-off +1.0 ps (R13a) | R13a | met |
| top slew, capacitance, fanout | within Liberty limits | 0 pins over at every corner | R13a sign-off | met |
| top static IR drop | 1.4% | 0.86% VDD, 0.73% VSS | R13a sign-off | met |
| top clock slew at TT | at most 60 ps | 44.4 ps | R13a sign-off | met |
| top port skew | at most 5% of the period | core_clk 40.0 ps at SS against 33.9 ps; TT and FF met | R13a sign-off | **missed**, signoff/pending |
| top sign-off, other checks | pass | lock, design, size, structure, equiv, rtl, bench (23 of 23), coverage, gatesim, placement, grid, lvs, sdc, exceptions, corners, parasitics, power (116.8 mW, estimate) pass; constrained fails on the form since changed; drc not finished | R13a subsets | **open** |
| top sign-off on the final constraints | SIGNOFF PASS | not run | R13b | **open** |
| flat timing of the whole hierarchy | slack >= 0 | func_a and func_b SS -20.8 ps (pclk into lane 3's configuration registers); func_a FF setup +186.2 ps; hold +26.8 ps SS and +1.0 ps FF, equal to the view's; shift and the clock checks were stopped before they ended | R13a, own check | **missed**, signoff/pending |
| top testbench on the routed netlists | all runs pass | 12 of 12 | R13a netlists | met |
| four-state simulation, scan shift, switch run, equivalence | pass | both levels pass | R13a, own checks | met |
| outline | 5:1 | 810.0 x 162.0 um (131,220 um2) | R13 floorplan report | met |
| lane_rate_pct (workload) | 100 | 100 | top bench, R13 | met |

## Using the repository

The installed `signoff` command is the project's sign-off and is needed, together with the
synthesis, place-and-route, simulation and equivalence tools of tools/README.rst, Verilator,
OpenROAD and KLayout. The test command, which CI runs through `.ci/run`, is

    make ci

It runs, three jobs at a time: the lock, design and bench checks of both levels, their mutants and
coverage; the flow of both levels through detailed routing and the ECO stage to GDS, with their route
checks, every layout stage on 8 threads; the floorplan and scan check of both levels; equivalence of each
level's final netlist with the RTL; the early sign-off on each placed DEF; and each of the project's own
checks on its bad cases. On a clean clone of commit 51e0982 with an empty HOME it passed in 44 minutes,
beside other runs on the same machine, against the 30 minutes aimed at; the top's flow is most of it.

| target | what it does |
|---|---|
| `make synth-sfd_lane`, `make synth-pewee_sfd` | synthesis of one level |
| `make <level>-place`, `-cts`, `-groute`, `-route`, `-eco`, `-final` | the flow of one level up to that stage, one database a stage (`build/<level>/`) |
| `make sfd_lane-views`, `make pewee_sfd-views` | a level's LEF and Liberty at SS, TT and FF from its routed database |
| `make handoff` | for chip integration, in `build/handoff/<level>/`: the GDS that sign-off read, LEF, Liberty, sign-off's netlist and SPEF at SS, TT and FF, and each mode's constraints as the timer resolves them at each corner |
| `make check-handoff` | each level, mode and corner loaded in a fresh timer session from the hand-off files alone, against sign-off's slacks (`build/handoff/load.txt`) |
| `make <level>-check`, `make <level>-route-check` | floorplan and scan targets; router violations and slack against signoff/pending |
| `make equiv-sfd_lane`, `make equiv-pewee_sfd` | equivalence of the final netlist with the RTL |
| `make checks` | flat timing, insertion delay and skew across the levels, pulse width at the clock muxes, SLVT share, utilization and channels |
| `make sims` | four-state simulation of both levels, scan shift through every chain, the top bench's switch run on the routed netlists |
| `make signoff` | every level from its sources to GDS, the whole sign-off of each level and all of the project's own checks, outside CI |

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
