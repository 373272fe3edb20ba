# Pewee-SFD

Pewee-SFD is the four-lane packetized-scan fail demultiplexer of a scan-test channel chip, built on
ASAP7 for a 1.475 GHz core clock. Each lane takes 64-bit words from a SerDes, splits every packet among
its core slots, compares each bit with expected data under a mask and reports fail records. The top
level stores expected data in eight 256x128 banks, feeds the lanes through one arbiter and a two-stage
crossbar, collects fail records in two fail logs and holds the APB registers. The lane is one hardened
partition, `sfd_lane`, placed four times under the top level `pewee_sfd`.

![top level after detailed route, run R12: partitions along the north edge, banks and fail logs flush with the south edge, fenced registers in the strip](doc/images/pewee_sfd_routed.png)

The routed partition of run R12 is in [doc/images/sfd_lane_routed.png](doc/images/sfd_lane_routed.png).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst) and the review of the plan is
[doc/design_review.rst](doc/design_review.rst); the project's own checks are described in
[doc/verification.rst](doc/verification.rst). The tools that each step uses, with their versions,
are listed in [tools/README.rst](tools/README.rst).

## Status

The design is **not signed off**. The partition gives SIGNOFF PASS. The top routes clean and meets every
scene on its extracted wires in the flow, but its whole sign-off fails on timing in the functional modes
(paths into partition pins that the partition's view also relates to scan_clk, which the top's functional
constraints leave unbounded, and the chain ends of the scan outputs), on 14 slew limits and on static IR
drop (details below and in signoff/pending). Both levels
are built from a clean checkout through detailed routing to GDS. The RTL was frozen at commit 0fb1dcd
(CORE_SLOTS = 10); two later changes (design review D2 and D6) are at commits 57a384c and 2bf6df8. The
figures come from run R12: the partition's whole sign-off on the flow of commit 616632e, the top's flow
of commit afe9081 and its whole sign-off on that database. Figures that rest on the memories'
typical-only views are estimates. CI (`.ci/run`) passed on a clean clone of commit 888f63c with an
empty HOME in about 51 minutes.

| target | specification | measured | run | state |
|---|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | R12 | met |
| partition setup, every mode (SS, extracted) | slack >= 0 | +47.2 ps | R12 sign-off | met |
| partition hold, every mode (FF) | slack >= 0, 8 ps uncertainty | +9.6 ps | R12 sign-off | met |
| partition static IR drop | 0.6% | 0.50% VDD, 0.47% VSS | R12 sign-off | met |
| partition clock slew at TT | at most 60 ps (sign-off) | 54.9 ps | R12 sign-off | met |
| partition power | (estimate) | 49.7 mW | R12 sign-off | estimate |
| partition mutants, coverage | 85% and 70%; 90% lines | 90% and 95%; 99.6% lines, 99.3% branches | R12 sign-off | met |
| partition utilization | 62% | 60.8% without taps (final DEF) | R12, own check | met |
| top routing | clean | 0 router violations | R12 final report | met |
| top setup, every scene (SS, extracted, flow) | slack >= 0 | +16.1 ps (raw reset into lane 3), core_clk +19.4 ps | R12 final report | met in the flow |
| top hold (FF, extracted, flow) | slack >= 0 | +6.2 ps | R12 final report | met in the flow |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL; bench, coverage, mutants, design, equivalence, RTL, structure, crossings, placement, routing, grid, macros, power (315.1 mW, estimate), parasitics, corners, clocks, SDC, constrained, exceptions, levels, DRC and LVS pass; slack misses in func_a and func_b at the partition pins that the views relate to scan_clk and at the chain ends, 14 slew limits, static drop 3.0% against 1.4% | R12 | **open**, signoff/pending |
| insertion delay, block pin to sink | at most 640 ps; partition share at most 370 ps | 599.1 ps scan_clk, 576.6 ps core_clk, 570.5 ps rate B; partition share at most 293.7 ps | R12, own check | met |
| clock trunk, port to partition pin | at most 270 ps (plan) | 255.2 to 270.1 ps (rate_a at SS) | R12 final report | 0.1 ps over the plan's share |
| skew within a partition and across levels | 60 ps and 120 ps | within a partition at most 54.2 ps (scan_clk, lane 1); across the levels at most 71.4 ps | R12, own check | met |
| flat timing of the whole hierarchy | slack >= 0 | func_a and func_b: chain ends to scan_out up to -1.54 ns against 339 ps, raw core_rst_n into lane 3 -45.2 ps; hold met | R12, own check | **missed** |
| SLVT share | at most 25% a level and in all | partition 2.9%, top 18.2% (final reports) | R12, own check | met |
| channels between partitions | at most 10 um | 8.37 um | R12, own check | met |
| outline | 5:1 | 810.0 x 162.0 um (131,220 um2) | R11 floorplan | met; stated in the specification |
| cells | 64,000 a partition planned | partition 25,630 synthesized, 31,024 routed; top 32,024 synthesized, 62,521 routed | R12 | below plan at the largest K (run R01) |
| lane_rate_pct (workload) | 100 | 100 | top bench, R12 | met |
| benches | all runs pass | partition 10 of 10, top 12 of 12 (scan run added) | sign-off bench, R12 | met |
| top mutants, coverage | 85% and 70%; 90% | 90% and 95%; coverage passes | R12 | met |
| equivalence with the RTL | proved | both final netlists (sign-off equiv and rtl) | R12 | met |
| four-state simulation | no control output unknown after reset | both levels pass | R11 | met |
| scan shift through every chain | intact at the far end | all 40 chains of the routed top with the routed partitions, 59,520 bits compared | R12 | met |
| switch simulation on the routed top netlist | 500 packets a lane, no false fail | passes on the routed netlists of both levels (rate A to B and back, then 500 packets a lane) | R12 | met |

## Using the repository

The installed `signoff` command is the project's sign-off and is needed, together with the
synthesis, place-and-route, simulation and equivalence tools of tools/README.rst, Verilator,
OpenROAD and KLayout. The test command, which CI runs through `.ci/run`, is

    make ci

It runs, three jobs at a time: the lock, design and bench checks of both levels, their mutants and
coverage; the flow of both levels through detailed routing and the ECO stage to GDS, with their route
checks; the floorplan and scan check of both levels; equivalence of each level's final netlist with the
RTL; the early sign-off on each placed DEF; and each of the project's own checks on its bad cases. With
the top's detailed route it takes well over the 30 minutes aimed at (51 minutes here).

| target | what it does |
|---|---|
| `make synth-sfd_lane`, `make synth-pewee_sfd` | synthesis of one level |
| `make <level>-place`, `-cts`, `-groute`, `-route`, `-eco`, `-final` | the flow of one level up to that stage, one database a stage (`build/<level>/`) |
| `make sfd_lane-views`, `make pewee_sfd-views` | a level's LEF and Liberty at SS, TT and FF from its routed database |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and constraints of both levels in `build/handoff/` |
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
