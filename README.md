# Pewee-SFD

Pewee-SFD is the four-lane packetized-scan fail demultiplexer of a scan-test channel chip, built on
ASAP7 for a 1.475 GHz core clock. Each lane takes 64-bit words from a SerDes, splits every packet among
its core slots, compares each bit with expected data under a mask and reports fail records. The top
level stores expected data in eight 256x128 banks, feeds the lanes through one arbiter and a two-stage
crossbar, collects fail records in two fail logs and holds the APB registers. The lane is one hardened
partition, `sfd_lane`, placed four times under the top level `pewee_sfd`.

![top level after global route, run R11: partitions along the north edge, banks and fail logs flush with the south edge, clock trunks under the partitions](doc/images/pewee_sfd_groute.png)

The routed partition of run R11 is in [doc/images/sfd_lane_routed.png](doc/images/sfd_lane_routed.png).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst) and the review of the plan is
[doc/design_review.rst](doc/design_review.rst); the project's own checks are described in
[doc/verification.rst](doc/verification.rst). The tools that each step uses, with their versions,
are listed in [tools/README.rst](tools/README.rst).

## Status

The design is **not signed off**. Both levels are built from a clean checkout through detailed routing
to GDS. The RTL is frozen at commit 0fb1dcd (CORE_SLOTS = 10). The partition passes every check of the
sign-off command except static IR drop; the top's figures and misses are in the table below and in
signoff/pending, which holds every open item with its figure. The figures come from run R11: the
partition's whole sign-off ran on its database from the flow of commit 91c8f3c, and the top's stages
through global route on commit bf3ae4d, with the partition routed again by the separate detailed route
stage of that commit (no router violation, every scene met). Rows name another run where they differ.
Figures that rest on the memories' typical-only views are estimates. CI (`.ci/run`) passed on a clean
clone of commit 092c158 with an empty HOME in about 29 minutes (run record R11).

| target | specification | measured | run | state |
|---|---|---|---|---|
| partition setup, every mode (SS, extracted) | slack >= 0 | +37.0 ps (core_clk 677.9 ps, rate A 1000 ps) | R11 sign-off | met |
| partition hold, every mode (FF) | slack >= 0, 8 ps uncertainty | +6.3 ps | R11 sign-off | met |
| partition insertion, pin to sink | at most 370 ps | 228 ps (sign-off latency); 263.7 ps scan_clk, 247 ps rate A through the mux (final report) | R11 | met |
| partition skew, each clock | at most 60 ps | 28 ps (sign-off); at most 35 ps a clock (final report) | R11 | met |
| partition clock slew at TT | at most 60 ps (sign-off) | 51.6 ps | R11 sign-off | met |
| partition utilization | 62% | 61.5% (cells, taps and macros over the core; 60.9% without taps, own check) | R11 sign-off | met |
| partition routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | R11 sign-off | met |
| partition static IR drop | 0.6% | 2.51% VDD, 1.57% VSS, at a record FIFO macro | R11 sign-off | **missed**, signoff/pending |
| partition power | (estimate) | 49.8 mW, 35.1 mW in the macros | R11 sign-off | estimate |
| partition SLVT | at most 25% | 3.5% | R11 final report | met |
| partition sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass, ir fails | R11 | open |
| top clock trunk, port to partition pin | at most 270 ps | 238 to 249 ps (rate_a) and 240 to 246 ps (rate_b) at SS on the global routes | R11 | met before detailed route |
| top setup, core_clk | slack >= 0 | +7.5 ps after the clock tree; -60.9 ps (TNS -568 ps) on the global routes after repair, bank write data and crossbar | R11 | **missed** |
| top hold | slack >= 0 | +11.2 ps at FF on the global routes | R11 | met before detailed route |
| top global route | no overflow | no overflow | R11 | met |
| top detailed route, GDS | clean GDS | stops: no access point for seven SerDes pins on M7 | R11 | **open** |
| SLVT share | at most 25% a level and in all | partition 3.5%, top 25.8% after repair on the global routes, 10.6% in all | R11, own check | **missed** at the top |
| channels between partitions | at most 10 um | 8.37 um | R11, own check | met |
| outline | 5:1 | 810.0 x 162.0 um (131,220 um2) | R11 floorplan | met; stated in the specification |
| cells a partition | 64,000 planned | 25,630 synthesized at K = 10, 31,654 routed | R11 | below plan at the largest K (run R01) |
| CORE_SLOTS | 4 to 10, nearest 64,000 cells | 10 | 0fb1dcd | met |
| lane_rate_pct (workload) | 100 | 100 | top bench, R11 | met |
| benches | all runs pass | partition 10 of 10, top 11 of 11 (switch run included) | sign-off bench, R11 | met |
| partition mutants, coverage | 85% and 70%; 90% lines | 90% and 95%; 99.6% lines, 99.3% branches | R11 sign-off | met |
| top mutants | 85% and 70% | 80% and 90% | R10 | **missed**, signoff/pending |
| top coverage | 90% lines and branches | passes | R11 | met |
| equivalence with the RTL | proved | partition final netlist and top placed netlist equivalent | R11 | met; crossings left to sign-off |
| four-state simulation | no control output unknown after reset | both levels pass | R11 | met |
| scan shift through every chain | intact at the far end | every chain of both levels on placed netlists and the routed partition (R09) | R09 | met, not yet on a routed top |
| switch simulation on the routed top netlist | 500 packets a lane, no false fail | not run: the top is not routed | | **open** |
| flat timing, insertion and skew across the levels | 640 ps, 120 ps | not run on routed data: the top is not routed | | **open** |
| full sign-off of the top | SIGNOFF PASS | SIGNOFF FAIL on the globally routed DEF: 10 checks pass (bench, coverage, equivalence, RTL, structure once the zero fail bits are allowed, grid, macros, size, design, lock); the rest need a routed top or are listed | R11 | open, signoff/pending |


## Using the repository

The installed `signoff` command is the project's sign-off and is needed, together with the
synthesis, place-and-route, simulation and equivalence tools of tools/README.rst, Verilator,
OpenROAD and KLayout. The test command, which CI runs through `.ci/run`, is

    make ci

It runs, three jobs at a time: the lock, design and bench checks of both levels, their mutants and
coverage; the flow of the partition through detailed routing to GDS with its route check, and of the
top as far as it goes (global route, while its detailed route stops); the floorplan and scan check of
both levels; equivalence of each level's last netlist with the RTL; the early sign-off on each placed
DEF; and each of the project's own checks on its bad cases. It took about 29 minutes here.

| target | what it does |
|---|---|
| `make synth-sfd_lane`, `make synth-pewee_sfd` | synthesis of one level |
| `make <level>-place`, `-cts`, `-groute`, `-route`, `-final` | the flow of one level up to that stage, one database a stage (`build/<level>/`) |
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
