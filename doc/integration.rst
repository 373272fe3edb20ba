Pewee-SFD integration
=====================

Pewee-SFD is the four-lane fail demultiplexer of the scan-test channel chip, which places it four times.
Each copy is one hard block, ``pewee_sfd``, in ASAP7. It holds four copies of the hardened partition
``sfd_lane`` and ten 256x128 memories, takes SerDes words on its north edge, expected data and the fail
stream on its south edge, and clocks, resets, APB and scan on its west edge. Function, ports and registers
are given in the specification (Pewee-SFD specification) and the interface description (Pewee-SFD
interface). This manual gives what the chip needs to place, supply, clock, reset and test the block.

The hand-off is run R20 (runs/r20_drop_count.rst). The partition gives SIGNOFF PASS under the
sign-off's release bars on commit 5aed466. The top's release run on commit 545b1fc passed every check
but one: the slew at one pin came to 325.9 ps at SS against 320 ps, so the top is not signed off. The
flow of commit 9f6aab5 repairs the top's slew to 300 ps in the ECO stage and builds layout R20b, which has
had no whole sign-off run; the figures below are R20's. R20 mended the count of a record dropped as a
core reset takes effect, and its ECO stage repairs slew in up to three
rounds. Release 1.0 (runs R15 to R17) is the design before the repairs of R18 to R20. The outlines are
release 1.0's (R20's sign-off reads 810.000 x 162.000 um and 192.078 x 54.540 um). Figures below that
name R13, R14 or R15 come from release 1.0's layouts and were not measured again on R20's;
the items still open are in section Estimates and open items. Figures that rest on the memories' typical-only timing views
or on power estimates are estimates.

Outline
-------

======================= ================================== ================================== ===================
Level                   Outline                            Core                               Source
======================= ================================== ================================== ===================
``pewee_sfd``           810.000 x 162.000 um (131,220 um2) 805.680 x 157.680 um, 2.160 um in  final DEF, R14
``sfd_lane``            192.078 x 54.540 um (10,475.9 um2) 187.758 x 50.220 um, 2.160 um in   LEF view, R13
======================= ================================== ================================== ===================

The block is a rectangle of 5:1 with its origin at the lower left corner. The block uses M1 to M7, so M8
and the layers above it are free over the block and carry the chip's connection to its supply pins. The
block's own LEF and Liberty views are built by ``make pewee_sfd-views`` and collected for the chip with the
rest of the hand-off by ``make handoff``. Both levels' views were built from R17's routed databases, which
equal R15's, and the loading check of the hand-off is given in section Estimates and open items.

Inside the block the partitions stand in lane order along the north edge and the memories stand flush
with the south core edge in facing pairs. Positions are lower left corners in the block's coordinates,
from the floorplan report of R14.

=============================== ===================== ================= ============
Instance                        Size (um)             Position (um)     Orientation
=============================== ===================== ================= ============
``u_lane0``                     192.078 x 54.540      6.912, 101.520    R0
``u_lane1``                     192.078 x 54.540      207.360, 101.520  R0
``u_lane2``                     192.078 x 54.540      407.808, 101.520  R0
``u_lane3``                     192.078 x 54.540      608.256, 101.520  R0
banks B0, B1                    16.720 x 84.000 each  58.968, 89.694    MY, R0
banks B2, B3                    16.720 x 84.000 each  220.104, 250.830  MY, R0
fail logs F0, F1                16.720 x 84.000 each  381.240, 411.966  MY, R0
banks B4, B5                    16.720 x 84.000 each  542.376, 573.102  MY, R0
banks B6, B7                    16.720 x 84.000 each  703.512, 734.238  MY, R0
=============================== ===================== ================= ============

The memories stand at y = 2.160 um. Keep-outs and channels of R14:

=================================== ============================= ==========================================
Keep-out or channel                 Size                          Contents
=================================== ============================= ==========================================
core margin at every die edge       2.160 um                      pins only, no rows or supply straps
halo around each memory             1.080 um                      no rows
halo around each partition          1.080 um                      no rows of the top
channel between two partitions      8.370 um (three channels)     top-level wires only, no rows, from
                                                                  y = 100.44 um to the partitions' top
channel west of lane 0              4.752 um of core              as between partitions
channel east of lane 3              7.506 um of core              as between partitions
band above the partitions           3.780 um                      rows for the SerDes input buffers
channel between a memory pair       14.0 um                       the pair's output registers (fenced)
strip below the partitions          101.0 um tall                 top logic and the ten memories
=================================== ============================= ==========================================

The project sets no keep-out around the block at the chip level. The chip's wires must reach the pins at
the die edge on the pins' own layers.

Pins
----

Pins stand on the die edge. Their groups and edges are fixed by the floorplan. Their order and exact
positions come from pin placement and may move between runs, so the chip takes them from the block's
final DEF or LEF of the sign-off run. The spans below are those of R14, measured along the edge.

=================================================== ====== ========== ============================ =====
Pins                                                Edge   Layers     Span (um)                    Count
=================================================== ====== ========== ============================ =====
``rx0_data``, ``rx0_valid``                         north  M5, M7     x 14.028 to 39.276           65
``rx_wclk0``                                        north  M7         x 90.640                     1
``rx1_data``, ``rx1_valid``                         north  M5, M7     x 214.476 to 239.724         65
``rx_wclk1``                                        north  M7         x 291.088                    1
``rx2_data``, ``rx2_valid``                         north  M5, M7     x 414.924 to 440.172         65
``rx_wclk2``                                        north  M7         x 491.536                    1
``rx3_data``, ``rx3_valid``                         north  M5, M7     x 615.372 to 640.620         65
``rx_wclk3``                                        north  M7         x 691.984                    1
``pat_valid``, ``pat_lane``, ``pat_data``,          south  M5, M7     x 360.684 to 445.932         519
``pat_ready``
``fail_valid``, ``fail_ready``, ``fail_data``       south  M5, M7     x 485.004 to 511.248         130
``core_clk``, ``rate_a``, ``rate_b``, ``pclk``,     west   M4, M6     y 99.564 to 101.580          5
``scan_clk``
``core_rst_n``, ``lane_rst_n``, ``presetn``         west   M4, M6     y 89.772 to 94.480           3
APB ports and ``irq``                               west   M4, M6     y 84.108 to 159.504          82
``scan_in``, ``scan_out``, ``scan_en``,             west   M4, M6     y 2.028 to 103.568           82
``scan_mode``
``VDD``, ``VSS``                                    core   M7         straps over the whole core   2
=================================================== ====== ========== ============================ =====

Each lane's SerDes pins stand above its partition (``u_laneN`` spans x 6.912 to 198.990 um for lane 0 and
so on), and its ``rx_wclkN`` runs straight down to the partition's pin. The single clock and reset pins
are:

=============== ====== ====== ================
Pin             Edge   Layer  Position (um)
=============== ====== ====== ================
``core_clk``    west   M4     y 101.580
``rate_a``      west   M6     y 101.520
``rate_b``      west   M4     y 101.484
``pclk``        west   M4     y 99.564
``scan_clk``    west   M4     y 99.756
``core_rst_n``  west   M6     y 94.480
``lane_rst_n``  west   M6     y 92.560
``presetn``     west   M4     y 89.772
``scan_mode``   west   M6     y 99.728
``scan_en``     west   M6     y 101.392
=============== ====== ====== ================

The partition's pins, which the chip does not see, follow the same plan: SerDes pins on its north edge,
every other pin on its south edge with the clocks in the middle, on M3 and M5, and its supply pins on
M5.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, timed at 0.63 V (SS, 100 C), 0.70 V (TT, 25 C) and 0.77 V
(FF, 0 C). Its supply pins are its M7 straps, which run north and south over the whole core height.

=============================== ===================================================================
Item                            R14
=============================== ===================================================================
layer, width                    M7, 0.544 um
pitch on each rail              10.8 um, each VSS strap 0.128 um west of its VDD strap
VDD straps                      75 from y = 2.151 to 159.849 um, at x = 6.560 um and every 10.8 um
                                after it, and one from y = 90.416 um near the west edge (76 shapes)
VSS straps                      75 at x = 5.888 um and every 10.8 um after it, and two from
                                y = 90.416 um (77 shapes)
below M7                        M6 straps 10.8 um apart in the strip and 5.4 um apart over the
                                partitions, M5 straps in the strip, and the partitions' M5 pins
=============================== ===================================================================

The chip's grid must connect on M8 to every M7 strap of both rails. The block's figures count the drop
from the M7 straps, held at the supply along their length, so each strap needs its own connection. The
spacing of the chip's straps and vias over the block is the chip's to choose.

The specification sizes the grid for about 450 mA on each rail (315 mW, run R12: 50 mW a partition,
3 mW a memory, about 85 mW for the top's own cells and clock trees). The sign-off's estimate of run R20
is 315.4 mW for the block on the workload run at TT, the four partitions counted with 49.83 mW each and
the memories with their stated power. The chip budgets its supply for that figure, four times over.

The static drop is shared between the levels, because their drops add (Pewee-SFD specification,
section Power grid):

============================= ============ =============== =============== ===========================
Share                         Limit        VDD             VSS             Run
============================= ============ =============== =============== ===========================
inside a partition            0.6%         0.35%           0.36%           R20 sign-off
top, from the M7 pins         1.4%         0.98%           0.99%           R20 sign-off
whole block (sum)             2.0%         1.33%           1.35%           sum of the two rows
============================= ============ =============== =============== ===========================

The block's 2% starts at its M7 pins. What the chip's own grid drops from its bumps to those pins is the
chip's share and comes on top. The specification gives no total for the chip, so the chip sets its share
against its own total. The figures are estimates, since they rest on estimated power.

Clocks
------

All clocks are asynchronous to each other (Pewee-SFD specification, section Clocks and modes).

=============== ======================== =========== ============== ========================================
Clock           Pin                      Period      Modes          Reaches
=============== ======================== =========== ============== ========================================
``core_clk``    west, M4                 677.9 ps    func_a, func_b top logic, banks, fail logs, partition
                                                                    FIFO core sides
``rate_a``      west, M6                 1000 ps     func_a, func_b lane clock mux of each partition
``rate_b``      west, M4                 1600 ps     func_a, func_b lane clock mux of each partition
``rx_wclkN``    north, M7, above lane N  1000 ps     func_a         elastic buffer write side of lane N
                                         1600 ps     func_b
``pclk``        west, M4                 10 ns       func_a, func_b APB registers and interrupt logic
``scan_clk``    west, M4                 10 ns       shift          every register
=============== ======================== =========== ============== ========================================

Every lane runs from ``rate_a`` in func_a and from ``rate_b`` in func_b, and both rates must run in both
modes, because the lane clock mux keeps a select synchronizer on each. The block's timing takes a setup
uncertainty of 3% of each period and 8 ps of hold uncertainty, and jitter beyond that is not covered.

Insertion delay
~~~~~~~~~~~~~~~

The figures below are the earliest and latest arrival of the rising edge at any register or memory
clock pin, from the block's clock pin, for the chip's clock balancing. They come from the flow's
extraction of run R14, read by the timer with the kit's Liberty of each corner and the partition's
timing views of run R13, without on-chip variation. func_a and func_b give the same figures. They are
estimates, since the memories' views are typical only, and the flow's extraction reads the long clock
trunks faster than sign-off's: with sign-off's parasitics ``scan_clk`` reaches the partitions' pins 30 to
34 ps later at FF (run R15 record). The project's clock insertion check, on sign-off's parasitics of R20,
gives ``scan_clk`` 606.3 ps at SS from the block pin to the latest register (309.2 ps of it inside a
partition) and ``core_clk`` 583.9 ps, against the 640 ps budget; the table's R14 figures are of release
1.0's trees.

=============== ======== ================= ================= =================
Clock           Mode     SS (ps)           TT (ps)           FF (ps)
=============== ======== ================= ================= =================
``core_clk``    func     429.5 to 505.0    338.1 to 396.7    288.1 to 342.9
``rate_a``      func     458.6 to 514.2    366.5 to 410.3    318.3 to 355.8
``rate_b``      func     462.6 to 516.0    370.3 to 413.0    321.9 to 359.3
``rx_wclk0``    func     167.5 to 183.2    129.9 to 141.1    109.0 to 118.2
``rx_wclk1``    func     168.0 to 183.7    130.2 to 141.4    109.3 to 118.5
``rx_wclk2``    func     168.0 to 183.7    130.2 to 141.4    109.3 to 118.4
``rx_wclk3``    func     167.4 to 183.1    129.8 to 141.0    109.0 to 118.2
``pclk``        func     470.7 to 508.4    370.0 to 407.0    316.4 to 353.2
``scan_clk``    shift    439.7 to 545.5    345.5 to 436.8    294.5 to 379.4
=============== ======== ================= ================= =================

The lane clocks reach their registers through the partition's clock tree, whose share comes from the
partition's view:

=============== ========================= ================= ================= =================
Clock           Part                      SS (ps)           TT (ps)           FF (ps)
=============== ========================= ================= ================= =================
``core_clk``    block pin to partition    252.5 to 271.2    207.7 to 223.9    184.6 to 199.5
``rate_a``      block pin to partition    258.9 to 270.4    212.5 to 222.4    188.6 to 197.7
``rate_a``      inside the partition      199.7 to 243.8    154.0 to 187.9    129.7 to 158.1
``rate_b``      block pin to partition    263.8 to 278.1    216.8 to 229.1    192.6 to 203.8
``rate_b``      inside the partition      198.8 to 237.9    153.5 to 183.8    129.4 to 155.4
``rx_wclkN``    block pin to partition    8.2 to 10.0       6.2 to 7.3        4.8 to 5.6
``rx_wclkN``    inside the partition      159.2 to 173.7    123.7 to 134.1    104.2 to 112.9
``scan_clk``    block pin to partition    273.8 to 286.5    225.5 to 237.3    200.6 to 211.6
=============== ========================= ================= ================= =================

The port budgets of ``core_clk``, ``pclk`` and ``scan_clk`` count from the mean arrival at the block's
registers (section Port budgets). From the same data, that mean, midway between early and late, is:

=============== ============ ============ ============
Clock           SS (ps)      TT (ps)      FF (ps)
=============== ============ ============ ============
``core_clk``    459.0        363.0        312.2
``pclk``        488.8        384.2        328.8
``scan_clk``    468.7        370.9        318.9
=============== ============ ============ ============

Every clock meets the specification's budget of 640 ps at SS from the block pin to any register
(Pewee-SFD specification, section Insertion delay and skew budgets).

Lane clock muxes
~~~~~~~~~~~~~~~~

Each partition has a test mux in front of each clock root that selects ``scan_clk`` when ``scan_mode`` is
1, and a glitch-free mux behind the ``rate_a`` and ``rate_b`` test muxes that makes the lane clock. Each
side of the glitch-free mux has a two-flop select synchronizer on its own clock and an AND gate, and an OR
gate joins the two sides. The select is ``CTRL.RATE_SEL_B`` (global register at 0x004), forced to rate A by
``scan_mode``. After the select changes, the lane clock stops for at most three cycles of the old clock and
three of the new one and restarts with full pulses (Pewee-SFD specification, section Clock structure of a
partition).

A rate change is allowed only while every lane is idle, and a change with a lane receiving gives results
that are not specified. The chip changes the rate as follows:

1. Stop the SerDes source of every lane at a pattern boundary, so that only idle words arrive, and let the
   pattern stream deliver the entries of the patterns already sent.
2. Wait until every lane is between patterns, with ``STATUS.IN_PATTERN`` reading 0 in every lane.
3. Write ``CTRL.RATE_SEL_B`` (1 for rate B, 0 for rate A).
4. Move each ``rx_wclkN`` to the new rate, 1000 ps for rate A or 1600 ps for rate B, within 200 ppm of the
   lane clock.
5. Wait before the first header. The testbench's runs switch and reset_apb wait 100 ns, which passes at
   seeds 1 and 2 on the RTL (Verification checks of the project, section The top testbench on the RTL).

``lane_rst_n`` returns ``CTRL.RATE_SEL_B`` to 0, so a chip that runs at rate B sets it again, with the lanes
idle, after every lane reset. ``presetn`` leaves it unchanged.

Resets
------

The three resets are active low and asynchronous. Each is asserted at once and released through a
two-flop synchronizer in every domain that it reaches, so it may rise at any time, and each domain leaves
reset two edges of its own clock after it rises. A reset must be held low for at least four cycles of the
slowest clock it reaches, 40 ns for each of the three, because each reaches ``pclk`` (``core_rst_n``
through the synchronizer behind ``LANE_STATE`` bit 1). The chip's reset net must be free of glitches. The
block bounds its own paths from the reset pins, but the chip's path to the pin is not timed by the block.

What each reset does alone (Pewee-SFD specification, section Resets):

=============== =======================================================================================
Reset alone     Effect
=============== =======================================================================================
``core_rst_n``  Resets the top's core logic, the banks' and fail logs' pointers and the partitions'
                FIFO core sides. Each lane drops its pattern and waits for a header, as after a flush.
                Fail records in the record FIFOs and fail logs are lost. Lane registers, counters,
                sticky fails, APB registers and interrupt status are kept. ``pat_ready`` is low until
                the reset has been released in ``core_clk``.
``lane_rst_n``  Resets all four lanes: lane registers, counters and sticky fails return to their reset
                values (the schedule table keeps its contents), each lane feed returns to 64 credits and
                the lanes' bank entries are discarded, a pending lane access ends with ``pslverr``, and
                ``CTRL.RATE_SEL_B`` returns to 0. Interrupt status at the top is kept, and requests
                in flight are lost.
``presetn``     Resets the global APB registers, interrupt status and mask, except
                ``CTRL.RATE_SEL_B``. Lanes keep running. A lane access in flight is abandoned, and it
                lands only if its request had reached the lane.
=============== =======================================================================================

The chip may assert and release the resets in any order and any combination. At power-on the testbench
holds all three low for 60 ns with every clock running and releases them together. Software configures
the lanes and the rate select only once ``LANE_STATE`` bit 0 reads 0, since ``CTRL.RATE_SEL_B`` is held
by the lane reset as seen in ``pclk`` and lane accesses are refused until then. After ``core_rst_n`` or
``lane_rst_n`` the sources restart every lane: the pattern stream with entry 0 of each lane, and the
SerDes with a new pattern, whose header may carry any pattern number. The SerDes may send that header from
the first cycle after the reset has ended in the lane clock and ``rx_wclkN``, two edges of each after the
release, as long as the pattern stream leads it as section Port budgets gives.

The APB registers leave ``presetn`` two ``pclk`` edges after it rises. An APB access whose setup phase
meets the first or second rising ``pclk`` edge after the release is held with ``pready`` low for two or one
wait cycles and then lands, and one that meets the third edge has none. Such an access therefore takes up
to two wait cycles, which the chip's APB master must accept. The run reset_apb_first of the top testbench
shows this on the RTL of commit 82ae462 and passes at seeds 1 and 2 (Verification checks of the project,
section Resets alone in mid-traffic).

The APB logic sees ``lane_rst_n`` through a two-flop synchronizer. After ``lane_rst_n`` rises, a lane
access whose setup phase meets the first or second rising ``pclk`` edge therefore ends at once with
``pslverr`` and does not land, and one at the third edge lands (Pewee-SFD interface, section APB, and run
reset_lane_first, on the RTL of commit fe4ff27 and on the routed netlists of R13b). ``LANE_STATE`` bit 0
reads 0 from that third edge on. After ``core_rst_n`` an access in the first cycle works (run
reset_core_first).

After an APB reset, software does two things:

1. It rewrites ``IRQ_MASK``, which returned to 0. ``IRQ_STATUS`` starts clear, and a request that was in
   flight may set its bit once.
2. It writes ``CTRL`` of every lane again with the value it last wrote there. An APB reset can abandon a
   write of ``CTRL`` after its request reached the lane, which then holds the new ``FLUSH`` while the top's
   copy keeps the old one, and the two agree again only on the next write (Pewee-SFD specification,
   section Flush; design review D1).

Port budgets
------------

Every input is taken as driven by a ``BUFx2_ASAP7_75t_L`` and every output as loaded by 10 fF, in every
mode. A weaker driver or a larger load at the chip voids the budgets below.

A budget is the share of the period that the chip's side of a path may take. For an input of 0 to X ps, the
chip's path from its launching clock edge to the block pin takes at most X ps, and its data may change as
early as the edge, since the block covers the hold. For an output of 0 to Y ps, the chip's path from the
block pin to its capturing register takes at most Y ps with the register's setup. The block's output may
change as early as the edge, so the chip's path covers its register's hold by itself. For
``core_clk``, ``pclk`` and ``scan_clk`` the edge is the clock's mean arrival at the block's registers
(section Insertion delay), so the chip balances its registers at these ports to that arrival. For the
SerDes ports it is the ``rx_wclkN`` edge at the block pin.

================================= ====== ============== ============================= =====================
Ports                             Dir    Clock          Budget (chip side)            Modes
================================= ====== ============== ============================= =====================
``rxN_data``, ``rxN_valid``       in     ``rx_wclkN``   0 to 450 ps                   func_a
                                                        0 to 720 ps                   func_b
``pat_valid``, ``pat_lane``,      in     ``core_clk``   0 to 270 ps                   func_a, func_b
``pat_data``
``pat_ready``                     out    ``core_clk``   0 to 340 ps                   func_a, func_b
``fail_valid``, ``fail_data``     out    ``core_clk``   0 to 340 ps                   func_a, func_b
``fail_ready``                    in     ``core_clk``   0 to 250 ps                   func_a, func_b
``psel``, ``penable``,            in     ``pclk``       0 to 5 ns                     func_a, func_b
``pwrite``, ``paddr``, ``pwdata``
``prdata``, ``pready``,           out    ``pclk``       0 to 5 ns                     func_a, func_b
``pslverr``, ``irq``
``scan_in``, ``scan_en``          in     ``scan_clk``   0 to 5 ns                     shift
``scan_out``                      out    ``scan_clk``   0 to 5 ns                     shift
every other port in shift         both   ``scan_clk``   0 to 5 ns                     shift
resets, ``scan_mode``             in     none           asynchronous, static          all
================================= ====== ============== ============================= =====================

The SerDes of lane N launches each word on ``rx_wclkN`` and has it at the block pins no later than 450 ps
(func_a) or 720 ps (func_b) after the clock edge at the pin, and keeps it until that edge at least. It
also keeps to the specification's operating limits: at most 200 ppm between ``rx_wclkN`` and the lane
clock, 16 to 8192 payload words a pattern in multiples of 4, and at least 4 idle words between patterns
(Pewee-SFD specification, section Operating limits).

The pattern source and the fail sink, the chip's memory controllers, meet the ``core_clk`` budgets above.
``pat_ready`` is registered, so the source may decide on the value it sees, but a reset clears it at once,
and a beat offered on an earlier high value is then refused. ``fail_ready`` gets less than the pattern
inputs because it reaches the load enable of the 129-bit output register through a few gates. The
sign-off limits the spread of the clock at the registers of the ``core_clk`` ports to 5% of the period
about the mean (33.9 ps). The ECO stage brings a port register that lies more than 24 ps from the mean
at SS near it, by moving its leaf's buffer to another net of the tree or the register to a nearby leaf
(Pewee-SFD specification, section Insertion delay and skew budgets). With
sign-off's parasitics of R20 the farthest of the 667 port registers lies 21.7 ps from the mean at SS, 19.4 ps at
TT and 19.9 ps at FF, and the slew at register clock pins is at most 34.0 ps at TT, against 60 ps. The protocols of
both streams are given in the interface description (Pewee-SFD interface, sections Pattern stream and
Fail stream).

The beat that holds a pattern's entries 0 to 3 must be taken at least 5 ``core_clk`` cycles before the
rising ``rx_wclkN`` edge that takes the pattern's header, also after a reset or a flush (Pewee-SFD
specification, section Bank arbiter and read path). After a reset ``pat_ready`` rises at the fourth
``core_clk`` edge after the release, so the first beat is taken at the fifth edge at the earliest, and the
SerDes holds its first header back until the lead is met.

The APB slave follows the two-phase protocol. Global registers answer in the first access cycle, except
just after ``presetn`` (section Resets), and lane registers a few lane and ``pclk`` cycles later.

Scan
----

The block has 40 chains, numbered by their ``scan_in`` and ``scan_out`` bits. Chains never mix clock
domains, and the chain lengths come from the scan chain reports of the flow (partition R13, top R14).

============================== ============ ======================== ====================================
Chains                         Level        Domain                   Length (flops)
============================== ============ ======================== ====================================
8L to 8L + 5 (L = 0 to 3)      partition L  lane clock               887, 887, 887, 887, 887, 888
8L + 6                         partition L  ``rx_wclkL``             1119
8L + 7                         partition L  ``core_clk``             261
32 to 38                       top          ``core_clk``             1423, 1423, 1424, 1423, 1424, 1423,
                                                                     1424
39                             top          ``pclk``                 126
============================== ============ ======================== ====================================

That is 36,902 scan flops, 6,703 in each partition and 10,090 in the top. The longest chain has 1,424
flops, 14.24 us of shift at the 10 ns ``scan_clk``. Synchronizers and the glitch-free mux select flops are
not in the chains. A chain of an odd number of flops delivers its data inverted, because the kit's scan
flop has an inverted output only.

=============================================== =========================== ===========================
Signal                                          Shift                       Functional modes
=============================================== =========================== ===========================
``scan_mode``                                   1, static                   0
``scan_en``                                     1 while shifting            0
``scan_clk``                                    10 ns                       held low
``core_clk``, ``rate_a``, ``rate_b``,           held low                    running
``rx_wclkN``, ``pclk``
``scan_in``                                     chain data                  held low
``scan_out``                                    sampled                     not sampled
=============================================== =========================== ===========================

In shift ``scan_clk`` replaces every clock through the test muxes, and the lane clock mux is held on
rate A. The lane chains shift only once the mux's select synchronizers have seen two ``scan_clk`` edges
after ``scan_mode`` rises, so the block's scan shift check lets eight ``scan_clk`` cycles pass before its
first bit (Verification checks of the project, section Scan shift through every chain). Capture is not a
timed mode of the block, so a capture cycle is not covered by its timing.

The functional modes take ``scan_in`` and ``scan_clk`` as held low and ``scan_en`` and ``scan_mode`` as 0,
and sample no chain end, so they time no path to ``scan_out``. Shift takes every functional clock pin as
held low. The chip must hold these pins so, because a pin that floats or toggles drives paths that the
block's constraints do not time. ``scan_en`` gets a buffer tree inside the block.

Scan shift through every chain passed on the routed netlists of run R20, both levels.

The block's constraints check no hold on the paths through the partitions' configuration and interrupt
pins, which in shift lie inside ``scan_clk``. The project's proof from the structure (Verification checks
of the project, section Hold exceptions in shift) shows on the R20 netlists that in shift such a path
reaches only scan flops whose scan enable is at 1 and storage outside the chains that feeds only such
flops, so a hold miss there spoils no shifted bit.

Estimates and open items
------------------------

============================================ ======== ==================================================
Figure                                       Run      Basis
============================================ ======== ==================================================
outline, pins, supply straps, chains         R14,     final DEF, LEF view and flow reports (R15 kept
                                             R13      R14's floorplan and trees)
insertion delay and mean register arrival    R14      the flow's extraction and the partition views of
                                                      R13, without variation, estimate (typical-only
                                                      memory views); sign-off's parasitics read the
                                                      trunks later (section Insertion delay)
static drop                                  R20      sign-off, estimate (estimated power)
power                                        R20      sign-off, estimate
timing                                       R20      sign-off: setup +3.3 ps (SS), hold +9.2 ps (FF),
                                                      every mode; the memories' delays are typical with
                                                      10% either way
port skew of ``core_clk``                    R20      sign-off: 21.7 ps (SS) of 33.9 ps
flat timing of the whole hierarchy           R20      the project's check on sign-off's netlists and
                                                      parasitics: setup +3.3 ps (SS), hold +8.9 ps (FF)
hand-off loading                             R20      partition 46 of 46 within 0.0 ps of sign-off;
                                                      top 46 of 46 within 0.1 ps
first access after ``presetn``               RTL of   four-state simulator, seeds 1 and 2
                                             82ae462
first access after the lane and core resets  RTL of   four-state simulator, seeds 1 and 2, and the
                                             fe4ff27, routed netlists at seed 1
                                             R13b
============================================ ======== ==================================================

Not run or open:

- The top is not signed off: R20's release run missed the slew limit at one pin (325.9 ps at SS against
  320 ps), and layout R20b, which repairs it, has had no whole sign-off run.
- SerDes words in the first ``rx_wclkN`` cycles after a reset ends are tested in the partition alone; no
  run of the block sends words that early (Verification checks of the project, section Not covered).
- No run reaches framing cause 4 or an elastic-buffer overflow (same section).
- The lead of 5 ``core_clk`` cycles of the pattern stream over the SerDes (section Port budgets) is
  derived from the RTL's read path in the specification and has not been measured by a run.
