# Pewee-SFD

Pewee-SFD is the four-lane packetized-scan fail demultiplexer of a scan-test channel chip, built on
ASAP7 for a 1.475 GHz core clock. Each lane takes 64-bit words from a SerDes, splits every packet among
its core slots, compares each bit with expected data under a mask and reports fail records. The top
level stores expected data in eight 256x128 banks, feeds the lanes through one arbiter and a two-stage
crossbar, collects fail records in two fail logs and holds the APB registers. The lane is one hardened
partition, `sfd_lane`, placed four times under the top level `pewee_sfd`.

![placed top level, run R08: partitions along the north edge, banks and fail logs flush with the south edge, fences of the crossbar and bank registers in grey](doc/images/pewee_sfd_placed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst) and the review of the plan is
[doc/design_review.rst](doc/design_review.rst). The tools that each step uses, with their versions,
are listed in [tools/README.rst](tools/README.rst).

## Status

The design is **not signed off**. It has been built at full size through placement at both levels
(trial netlist); clock trees, routing, GDS and the full sign-off of every mode are the next stage. The
figures below come from the flow of commit c0027a9 rebuilt from synthesis (run R08), at placement with
ideal clocks, SS corner, scan flops, 5% OCV and the locked uncertainty, unless the row says otherwise.
The whole CI (`.ci/run`, about 30 minutes) passed on a clean clone of commit fc4298c with an empty HOME,
and gave the same placement figures as R08.
Figures that rest on the memories' typical-only views are estimates.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core_clk setup, partition | 677.9 ps | +204.0 ps slack | R08, c0027a9 | met at placement |
| rate A setup, partition | 1000 ps | +73.2 ps slack | R08, c0027a9 | met at placement |
| rx_wclk setup, partition | 1000 ps | +300.1 ps slack | R08, c0027a9 | met at placement |
| core_clk setup, top | 677.9 ps, miss at most 34 ps at this stage | +48.3 ps (R08); -47.7 ps in R07 with the same RTL | R08, c0027a9 | met at placement, but varies by about 100 ps with the partition's abstract (runs/r08) |
| reset pin bound, top | 677.9 ps through the partition pin | +41.5 ps | R08, c0027a9 | met; -36.9 ps in R07 before the partition's share came down to 377.9 ps |
| pclk setup, top | 10 ns | +3179 ps slack | R08, c0027a9 | met at placement |
| hold, both levels, SS and FF | 8 ps uncertainty | no violation | R08, c0027a9 | met at placement (ideal clocks) |
| partition utilization | 62% | 62.0% after scan, 65.5% placed | R08, c0027a9 | met |
| channels between partitions | at most 10 um | 9.4 um | R08, c0027a9 | met |
| outline | 5:1 | 756.0 x 151.2 um, 5.00:1 | R08, c0027a9 | met |
| cells a partition | 64,000 planned | 22,962 synthesized at K = 8, 25,688 placed | R08, c0027a9 | below plan (runs/r01) |
| cells at the top (own) | 30,000 planned | 32,159 synthesized, 56,538 placed with repair | R08, c0027a9 | |
| CORE_SLOTS | 4 to 10, nearest 64,000 cells | rule gives 10 (25,958 cells); landed at 8 | runs/r01, r05 | open in signoff/pending |
| lane_rate_pct (workload) | 100 | 100 | top bench, 890debb | met |
| partition bench | all runs pass | 10 of 10 | signoff bench, 890debb | passes |
| top bench | all runs pass | 8 of 10 (reset_core, reset_lane fail) | signoff bench, 890debb | open in signoff/pending |
| partition mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | signoff mutants, 890debb | passes; 3 survivors (runs/r04) |
| top mutants | 26 of 30, 14 of 20 | not run: two bench runs fail | 890debb | open in signoff/pending |
| early sign-off (constraints, taps) | pass | PARTIAL, nothing failed, both levels | R07, R08 | passes |
| four-state simulation | no control output unknown after reset | top bench: fail_valid unknown in the four-state simulator | runs/r05 | open |
| insertion delay, skew | 640 ps, 60 ps, 120 ps | not measured | | open: no clock tree yet |
| SLVT share | at most 25% | 2.6% of the partition, 0.9% of the top at synthesis | R01 | open until routing |
| static IR drop | 0.6% partition, 1.4% top | not analysed | | open |
| routing, DRC, LVS, GDS | clean | not run | | open |
| full sign-off, every mode | SIGNOFF PASS | not run | | open |

Open items stand in signoff/pending. Known weaknesses that no check shows yet are listed in
doc/design_review.rst (D rows) and in the run records under runs/.

## Using the repository

The installed `signoff` command is the project's sign-off and is needed, together with the
synthesis, place-and-route, simulation and equivalence tools of tools/README.rst, Verilator and
OpenROAD. The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design and bench checks of both levels, the mutants, the flow of both levels through
placement, the early sign-off on each placed DEF and the floorplan and scan check. Other targets:

| target | what it does |
|---|---|
| `make synth-sfd_lane`, `make synth-pewee_sfd` | synthesis of one level |
| `make sfd_lane-place`, `make pewee_sfd-place` | floorplan, scan swap, power grid and placement |
| `make sfd_lane-views` | the partition's LEF and Liberty views from its placed database |
| `make sfd_lane-check`, `make pewee_sfd-check` | floorplan and scan targets of the placed level |
| `make sfd_lane-picture`, `make pewee_sfd-picture` | a PNG of the placed level |

`build/` may be a link to a folder elsewhere; every result is rebuilt from committed files.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog of both levels (`rtl/lane`, `rtl/top`) and the wrappers (`rtl/common`) |
| model/ | reference model used by both benches, and the simulation models of the four macros |
| tb/ | self-checking benches of both levels |
| constraints/ | SDC of each level by mode (func_a, func_b, shift) and for the flow |
| flow/ | floorplan, power grid, scan, placement and view scripts, and the floorplan check |
| tools/ | synthesis script, tool make includes and tool versions |
| signoff/ | sign-off configurations, locked limits and signoff/pending |
| designs/ | design descriptions read by the sign-off |
| runs/ | the run table and a record of each run that decided something |
| tests/cases/ | inputs that the project's own checks are seen to fail on |
