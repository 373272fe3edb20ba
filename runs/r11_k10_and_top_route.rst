R11: CORE_SLOTS = 10, the partition's sign-off, and the top's first routes
==========================================================================

Both benches passed every run at K = 10, so the partition was rebuilt at the value that the sizing rule
gives, with the outline sized for 62% once routed, LVT flops only, a 40 ps slew bound on the tree and
four buffers ahead of the core_clk test mux. The top was then taken through its clock trunks and
routed in several attempts, each judged at the clock tree or the global route. Commits 0fb1dcd to
6cfa95b hold the steps; the partition's database that was signed off is that of commit 91c8f3c.

Partition
---------

========================= ============================ ===========================================
Figure                    Value                        Source
========================= ============================ ===========================================
cells                     25,630 synthesized, 31,654   synthesis, sign-off placement
                          routed (4,986.2 um2)
outline                   192.078 x 54.540 um, core    floorplan report, sign-off
                          61.5% utilized
setup, hold               +37.0 ps (SS), +6.3 ps (FF)  sign-off slack, every mode
clock                     latency 228 ps, skew 28 ps,  sign-off clocks
                          slew 51.6 ps at TT
power                     49.8 mW, 35.1 mW of it in    sign-off power, estimate (typical-only
                          the five macros              macro views)
static IR drop            2.51% VDD, 1.57% VSS         sign-off ir: FAIL against 0.6%
========================= ============================ ===========================================

The whole sign-off of the partition gave SIGNOFF FAIL with 26 checks passed and ir failed::

    PASS  slack        81 of 81 items passed
    PASS  clocks       27 of 27 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed   (90% and 95%)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.5137 % (at most 0.6), 17.6 mV at u_rec_fifo.u_high.u_macro

The cells stay under 0.52% of drop; the macros draw most of the partition's power and reach the M5
straps, 5.4 um apart, only through the vias where those straps cross their M4 supply bars. An earlier
whole run on the K = 8 partition had also failed the gate-level runs, because the bench required
scan_out to stay 0, which holds only before the chains are stitched, the chain-end budget of
scan_out[7] in func_a (-18 ps, now repaired against func_a as well) and the clock slew at TT (63 ps).

Top
---

============================================ ============== ============== ===================================
Attempt                                      After tree     Global route   Outcome
============================================ ============== ============== ===================================
wires priced as M6, rows in the channels     +12.6 ps       overflow 353   cells filled the 8.6 um channel
                                                                           between lanes 1 and 2
channels cleared, SerDes buffer band         +12.6 ps       -94 ps, -81    repair on the global routes only
                                                            after repair   resized cells
wires priced as M4                           -135.6 ps      -177 ps        repair strung and sized the bank
                                                                           write paths; 26.7% SLVT
repeaters every 150 um, slew repair on the   +7.5 ps        hold -194 ps   20 minutes in slew repair
global routes
repeaters every 150 um, timing repair only   +7.5 ps        -207 ps, -55   detailed route stopped: no access
                                                            after repair   point for seven SerDes pins on M7
============================================ ============== ============== ===================================

Global route has no overflow since the channels lost their rows. The core_clk misses on the global
routes are on the bank write data (write queue to wd_in), the crossbar's first stage, the partitions'
rec_ready and the configuration data to lane 3, all nets of 300 to 450 um that the placement estimate
priced too cheaply. The detailed route stopped without an access point for rx0_data[22] and six more SerDes
inputs whose pins lie on M7 at the north edge; the top therefore has no routed database and no GDS in
this run. Not run at the top: detailed route, fill, GDS, the sign-off groups that need routed wires.

The whole sign-off of the top ran on its globally routed DEF, with no GDS, and gave::

    SIGNOFF FAIL pewee_sfd (not signed off): 10 passed; failed: gatesim, structure, crossings,
    placement, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
    constrained, exceptions, levels, record; open: mutants
    FAIL  placement    3 of 4 items passed
            fail legal: check_placement: region placement (2275): clock_delay_045748, ...
    FAIL  routing      2 of 5 items passed
            fail shorts: 32 shorts: VSS to prdata[4] on M6 at 0.016 112.024 um, ...
    FAIL  gatesim      20 of 22 items passed
            fail final/test=idle_lane: fails from seed1, seed3: BENCH FAIL 8804.6 ns: lane 1 unexpected record

Bench, coverage, design, equivalence of the netlist with the synthesized one, RTL, grid, macros and
size passed. The 34 zero bits of the fail stream failed structure and are now allowed with their
reason (structure passes on its own run). Two faults of the floorplan show here for the first time:
the west-edge pins on M6 touch the M6 supply straps that run to the die edge, and the clock delay
cells and repair buffers break the fences. Each miss is listed in signoff/pending.

CI
--

``.ci/run`` ran on clean clones with an empty HOME. On commit 2589dc9 every step passed in 31 minutes
but the top's early sign-off, which failed constrained: the group that kept scan_clk apart from the
functional clocks in the top's shift constraints left the crossings into the partition pins unbounded.
They are now bounded by half the scan period (constrained 26 of 26). A clone of commit fe3e749 then
stopped at once on a pending row whose reason had two words. The last clone is commit 092c158:
every step passed (exit 0) in about 29 minutes, the top's early sign-off included (constrained 26 of 26).
