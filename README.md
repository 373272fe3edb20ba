# Pewee-SFD

Pewee-SFD is the four-lane packetized-scan fail demultiplexer of a scan-test channel chip, built on
ASAP7 for a 1.475 GHz core clock. Each lane takes 64-bit words from a SerDes, splits every packet among
its core slots, compares each bit with expected data under a mask and reports fail records. The top
level stores expected data in eight 256x128 banks, feeds the lanes through one arbiter and a two-stage
crossbar, collects fail records in two fail logs and holds the APB registers. The lane is one hardened
partition, `sfd_lane`, placed four times under the top level `pewee_sfd`.

![top level after detailed route, run R14: partitions along the north edge, banks and fail logs flush with the south edge, fenced registers in the strip](doc/images/pewee_sfd_routed.png)

The routed partition of run R13 is in [doc/images/sfd_lane_routed.png](doc/images/sfd_lane_routed.png).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst) and the review of the plan is
[doc/design_review.rst](doc/design_review.rst); the project's own checks are described in
[doc/verification.rst](doc/verification.rst). The tools that each step uses, with their versions,
are listed in [tools/README.rst](tools/README.rst).

## Status

The design is **not signed off**. On commit b4dfdf9 (run R14) the partition gives **SIGNOFF PASS** in
the whole `make signoff`. The top's whole sign-off was still running at the end of this session, in its
routing check, whose logs so far hold 145 router markers in four strips of the die (M2, M3, M5 and M6,
on many nets), where R13b's routing check passed and the flow's own check of R14 reads none; its cause
is not established yet. Every timing session of the top's sign-off had ended and met setup and hold in
every mode and corner, the thinnest being hold in shift at FF, +0.3 ps. The project's own flat timing check misses that same path by
0.6 ps (shift, FF hold, `u_xbar.exp_data[154]` to `u_lane1/u_exp_fifo.write_data[26]`), where the flow's
final report read the top's hold at FF as +10.1 ps; this is listed in signoff/pending, and its cause is
not established yet.

Run R14 (commit b4dfdf9) closed the two misses of R13 at their cause. The top now bounds the `pclk`
configuration paths to each partition pin by the lane period less the partition's 250 ps lane clock
latency, which the view's setup arcs leave out (flat timing had missed by 17.5 ps where the view met
by 179 ps). The ECO stage moves port registers that the routed clock tree leaves more than 24 ps from
`core_clk`'s mean arrival to a leaf near it, and repairs whenever a scene misses its margin (hold 10 ps at
the top). A first-cycle APB access after `presetn`, which hung the bus, is fixed in the RTL. The whole
`make signoff` ran on a clean clone of commit b4dfdf9, with the layout databases that its flow had built
(the same stage hashes). Figures that rest on the memories' typical-only views are estimates. CI
(`.ci/run`) passed on a clean clone of commit 4fd40da in 2,312 s (39 minutes, against the 30 aimed at),
beside the top's sign-off.

| target | specification | measured | run | state |
|---|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass, 7 not applicable | R14 `make signoff`, commit b4dfdf9 | **met** |
| partition setup, every mode (SS, extracted) | slack >= 0 | +78.1 ps | R14 sign-off | met |
| partition hold, every mode (FF) | slack >= 0, 8 ps uncertainty | +9.8 ps | R14 sign-off | met |
| partition static IR drop | 0.6% | 0.35% | R14 sign-off | met |
| partition power | (estimate) | 49.7 mW | R14 sign-off | estimate |
| partition mutants, coverage | 85% and 70%; 90% lines | 90% and 95%; 99.6% lines, 99.3% branches | R14 sign-off | met |
| partition DRC, LVS | clean | pass | R14 sign-off | met |
| top sign-off | SIGNOFF PASS | still running at the end of the session (routing check) | R14 `make signoff` | **open** |
| top setup, every mode and corner (extracted) | slack >= 0 | +8.0 ps at SS (func_a, func_b), +125.3 ps shift SS | R14 sign-off timing reports | met |
| top hold, every mode and corner | slack >= 0 | +8.1 ps func_a/func_b FF, +0.3 ps shift FF | R14 sign-off timing reports | met |
| top timing in the flow (extracted) | slack >= 0 | setup +1.8 ps (SS), hold +10.1 ps (FF), 0 router violations; 61,638 cells, 10,311.6 um2, 17.8% SLVT | R14 final report | met in the flow |
| top port skew | at most 5% of the period (33.9 ps) | core_clk +20.4 ps SS, +15.8 ps FF (flow's extraction); sign-off's figure not yet reported | R14 ECO report | met in the flow |
| top static IR drop | 1.4% | 0.86% VDD, 0.73% VSS (R13a); R14 not yet reported | R13a sign-off | open for R14 |
| top DRC | clean | R13b passes (3 of 3); R14 not yet reported | R13b subset | open for R14 |
| top routing check | no router markers | R13b passes (5 of 5); R14's logs hold 145 markers in four of five strips, verdict not yet reported | R14 sign-off, running | **open** |
| flat timing of the whole hierarchy | slack >= 0 | 15 of 16 pass: setup +8.0 ps SS, hold +8.1 ps FF in func_a and func_b; shift FF hold **-0.6 ps** | R14, own check | **missed**, signoff/pending |
| insertion delay, skew, pulse width, SLVT, outline | specification's budgets | all pass: insertion 32 of 32 (scan_clk 624.1 ps of 640 at SS), skew 64 of 64 (core_clk across 54.6 ps of 120), pulse width 132 of 132, SLVT 17.8% top and 8.2% all, outline | R14, own checks | met |
| four-state simulation, scan shift, switch run on the routed netlists, equivalence | pass | both levels pass | R14, own checks | met |
| reset with an access in the first cycle after it | behaves as any later cycle | presetn fixed (D8); lane_rst_n and the partition's core_rst_n runs are listed misses | RTL of 82ae462 | **missed** (two runs) |
| release 1.0 | `signoff run --release` on both levels | not run | - | **open** |
| outline | 5:1 | 810.0 x 162.0 um (131,220 um2) | R14 floorplan report | met |
| lane_rate_pct (workload) | 100 | 100 | top bench, R13 | met |

Open: the release runs (`signoff run --release`) of both levels have not run, so there is no release
1.0 yet. Two first-cycle reset runs are listed misses (doc/verification.rst, section Resets alone in
mid-traffic): a lane access in the first two `pclk` cycles after `lane_rst_n` ends with `pslverr`, and
the partition alone drops expected entries in the first four core cycles after `core_rst_n`, which the
top never sends then. The top's clock trunks to the partition pins take up to 286.5 ps at SS
(`scan_clk`) against the 270 ps share of the clock plan, within the 640 ps insertion budget. The
chip integration notes are in [doc/integration.rst](doc/integration.rst).

## Using the repository

The installed `signoff` command is the project's sign-off and is needed, together with the
synthesis, place-and-route, simulation and equivalence tools of tools/README.rst, Verilator,
OpenROAD and KLayout. The test command, which CI runs through `.ci/run`, is

    make ci

It runs, three jobs at a time: the lock, design and bench checks of both levels, their mutants and
coverage; the flow of both levels through detailed routing and the ECO stage to GDS, with their route
checks, every layout stage on 8 threads; the floorplan and scan check of both levels; equivalence of each
level's final netlist with the RTL; the early sign-off on each placed DEF; and each of the project's own
checks on its bad cases. On a clean clone of commit 4fd40da with an empty HOME it passed in 39 minutes,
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
