Pewee-SFD specification
=======================

Pewee-SFD is the four-lane packetized-scan fail demultiplexer of the scan-test channel chip. Each lane
receives 64-bit words from a SerDes, splits the payload of each packet among up to K core slots, compares
every bit with expected data under a mask, and reports fail records. The top level stores the expected data
in eight banks, feeds the lanes through one arbiter and a two-stage crossbar, collects fail records in two
fail logs and holds the APB registers. The block is built in ASAP7 as one hardened partition, ``sfd_lane``,
used four times (``u_lane0`` to ``u_lane3``) under the top level ``pewee_sfd``.

Ports and registers of both levels are listed in the interface description (Pewee-SFD interface). The
review of the plan and the test of each finding are in the design review table (Pewee-SFD design review).

Levels and sizing
-----------------

========== ============== =========== ========================= =====================
Level      Module         Instances   Cells (plan)              Macros
========== ============== =========== ========================= =====================
partition  ``sfd_lane``   4           64,000 each               5 each
top        ``pewee_sfd``   1          30,000 own                10
========== ============== =========== ========================= =====================

The number of core slots in a lane is the parameter ``CORE_SLOTS`` (K) of ``sfd_lane``. It is set as the
module's default and never overridden at the top. The accepted range is 4 to 10 and the planned value is 8.
The first synthesis gave 15,006 cells at K = 4, 21,248 at 8 and 25,958 at 10, all far below the 64,000
planned, so K is 10, the value that comes nearest (runs R01 and R06).

Function
--------

Lane word stream
~~~~~~~~~~~~~~~~

A lane receives one 64-bit word on each rising edge of its recovered clock ``rx_wclk`` at which ``rx_valid``
is high. A cycle with ``rx_valid`` low carries no word. ``rx_valid`` may be low between patterns. Inside a
pattern the SerDes keeps it high, and a gap there that empties the elastic buffer is framing error cause 6.
Three kinds of word exist:

========= ================================================ ===============================================
Kind      Encoding                                          Where it may appear
========= ================================================ ===============================================
idle      ``64'h0707_0707_0707_0707``                       between patterns
header    bits [63:56] equal to ``8'hFB``                   between patterns; starts a pattern
payload   any value                                         the W words that follow a header
========= ================================================ ===============================================

A pattern is one header word followed by exactly W payload words. Between patterns only idle words and
headers are legal. Inside a pattern every word is payload, whatever its value.

Header format
~~~~~~~~~~~~~

======= ============= ===========================================================================
Bits    Field         Meaning
======= ============= ===========================================================================
63:56   code          ``8'hFB``
55:46   pattern       pattern number, one more (modulo 1024) than the previous pattern's
45:32   words         W, the payload length in words: a multiple of 4, from 16 to 8192
31:22   packet_bits   P, the packet length in bits, from 64 to 640
21:8    packets       C, the number of packets (shift cycles) in the pattern, at least 1, C x P <= 64 x W
7:6     reserved      0
5:0     next_layout   first table row of the layout of the next pattern
======= ============= ===========================================================================

The first header after a lane reset, a core reset or a flush may carry any pattern number. Every later
header must carry the previous number plus one.

Payload bits are numbered from bit 0 of the first payload word upwards: payload bit ``64 t + i`` is bit
``i`` of payload word ``t``. Packet ``c`` (shift cycle ``c``, from 0) occupies payload bits ``c P`` to
``c P + P - 1``. Packets follow each other without gaps. The bits after packet ``C - 1`` up to the end of
the last payload word are filler and are never compared. The source makes W a multiple of four so that a
pattern uses whole beats of expected data (see Expected data), and fills the rest with filler words whose
mask is zero.

Schedule table and layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~

The schedule table is a 64-row by 28-bit memory (``fakeram7_64x28``). A layout is K consecutive rows,
starting at any row r and wrapping from row 63 to row 0. Row ``r + s`` describes slot s:

======= ============ ================================================================
Bits    Field        Meaning
======= ============ ================================================================
27      enable       1: slot s compares a field in this layout
26:23   core         core number written into the slot's fail records
22:17   width_m1     field width in bits, minus one (width 1 to 64)
16:7    offset       bit offset of the field's first bit within the packet
6:0     reserved     0
======= ============ ================================================================

Chain i of the slot's core is bit ``offset + i`` of every packet, for i from 0 to width - 1. A field must
lie inside the packet (offset + width <= P); fields of different slots may overlap or leave gaps, and bits
outside all enabled fields are not compared. A layout that breaks the first rule gives records that are
not specified.

The layout of a pattern is named ahead of its header. The first pattern after a lane reset, a core reset or
a flush uses the layout that starts at lane register ``CTRL.FIRST_LAYOUT``. Every later pattern uses the
layout named by ``next_layout`` in the previous pattern's header. The schedule engine reads the named layout,
one row each lane cycle, into a shadow set of slot fields while the current pattern runs or while the lane
is idle, and copies the shadow set to the slots in one cycle when the header arrives. While the lane is
between patterns the engine reads the named layout again and again, so that table writes made while a lane
is idle take effect within K + 4 lane cycles after the lane acknowledges the write (before the APB write
completes).

A header must arrive no earlier than K + 4 lane cycles after the previous header. Because W is at least 16,
every legal pattern keeps this spacing, and the elastic buffer never removes a payload word. A header that
arrives before the shadow set is complete is a framing error.

Comparison
~~~~~~~~~~

Every payload word t of a lane has one expected entry: the next entry of the lane's expected stream. An
entry is 128 bits: ``[63:0]`` expected data and ``[127:64]`` mask, where a mask bit of 1 means that the
payload bit is compared. The fail bit of payload bit ``64 t + i`` is
``(payload[i] ^ expected[i]) & mask[i]``.

For each packet c and each enabled slot s, the fail vector is the slot's field of fail bits:
bit i of the vector is the fail bit of payload bit ``c P + offset + i``, for i below the width, and bits at
and above the width are zero. A field may cross a word boundary; no field crosses more than one. If the
fail vector is not zero, the slot makes a fail record and ORs the vector into its sticky fail register
(lane registers ``SLOT_FAILS``).

Fail record format
~~~~~~~~~~~~~~~~~~

A record is 92 bits:

======= =========== ==========================================
Bits    Field       Meaning
======= =========== ==========================================
91:88   core        core number from the slot's layout row
87:78   pattern     pattern number from the header
77:64   cycle       packet index c within the pattern
63:0    fails       fail vector
======= =========== ==========================================

At the top level a record leaves on the fail stream as ``fail_data[91:0]``, with the lane number in
``fail_data[93:92]`` and zeros in ``fail_data[127:94]``.

Records of one slot leave the lane in the order of their shift cycles. The order between slots and between
lanes is free. A slot can make one record per lane cycle and holds two in its queue. The record merge takes
one record per lane cycle from the slot queues in round-robin order and writes it into the record FIFO. A
record that finds its slot's queue full is dropped, counted in lane register ``DROPS`` and signalled on the
lane's DROP interrupt source.

Framing errors
~~~~~~~~~~~~~~

A lane that meets any of the following stops comparing and stops reading expected entries, records the
first cause in ``STATUS.ERR_CAUSE`` and raises its FRAME_ERR interrupt source. It then ignores every word
until it is flushed or reset, because it can no longer tell which expected entries belong to which pattern.

===== =========================================================================================
Cause Condition
===== =========================================================================================
1     a word outside a pattern is neither idle nor a header
2     a header's pattern number is not the previous number plus one
3     a header field is out of range (code aside): W not a multiple of 4, W < 16, W > 8192,
      P < 64, P > 640, C = 0 or C x P > 64 x W
4     a header arrives before the shadow set of its layout is complete
5     the expected FIFO is empty when a payload word needs its entry (expected-data underrun)
6     the elastic buffer overflows, or runs empty inside a pattern
===== =========================================================================================

When two causes meet in one word, the lower number is recorded.

An expected-data underrun is a framing error because a word that cannot be compared cannot be stalled, and
the entry that arrives late would otherwise be compared with the next word and every later one.

Recovery is by the lane's ``CTRL.FLUSH`` bit, at a pattern boundary of the source (see Flush).

Partition sfd_lane
------------------

================== =============== ===================================================================
Unit               Clock           Function
================== =============== ===================================================================
sfd_rx_elastic     rx_wclk, lane   16-word elastic buffer with Gray pointers; drops idle words on the
                                   write side and inserts idle words on the read side between patterns
sfd_framer         lane            finds headers, checks them, counts payload words, packets and bit
                                   position, detects framing errors
sfd_schedule       lane            loads the next layout into the shadow set, copies it at the header,
                                   gives each slot the start of its field in the current word and the
                                   packet index of that field
sfd_slot (K)       lane            extracts its field from a two-word window of fail bits, keeps sticky
                                   fails, queues two records
sfd_fail_merge     lane            round-robin of the slot queues into the record FIFO, drop counting
sfd_exp_fifo       core, lane      expected FIFO: two fakeregfile_64x64 (data, mask), Gray pointers,
                                   credit return
sfd_rec_fifo       lane, core      record FIFO: two fakeregfile_32x46, one record per entry
sfd_lane_cfg       lane            configuration target, lane registers, counters, table writes
sfd_lane_irq       lane            request side of the interrupt synchronizers
sfd_lane_clocks                    test muxes, glitch-free lane clock mux, reset synchronizers
================== =============== ===================================================================

Elastic buffer
~~~~~~~~~~~~~~

The write side writes each valid word into a 16-entry buffer in the ``rx_wclk`` domain, unless the word
is idle, lies between patterns, and the buffer holds 10 or more words as seen through the synchronized read
pointer, in which case the idle word is dropped. The write side tracks pattern boundaries itself: a header
word between patterns starts a pattern of W payload words, taken from the header's ``words`` field, so that
a payload word that happens to equal the idle code is never dropped. A header whose ``words`` field is out of
range is a framing error of the lane, which then ignores the words that follow until it is flushed. The
read side reads one word each lane cycle. Between patterns it inserts an idle word, by not reading, when the
buffer holds 6 or fewer words as seen through the synchronized write pointer. Inside a pattern it always
reads.

The write side is held while either reset is in effect in ``rx_wclk``, and while ``CTRL.FLUSH``, seen
through a two-flop synchronizer in ``rx_wclk``, is set. In a hold it takes no word and its pointers are 0,
so words that arrive then are dropped. The read side is held empty in the same way while its loop clear
(either reset in the lane clock, or FLUSH) is in effect, and until the write side's view of FLUSH, returned
through a two-flop synchronizer in the lane clock, is 0 again. After a reset or a flush the read side starts
reading once it sees 8 words.

The recovered clock may differ from the lane clock by at most 200 ppm. A pattern is at most 8193 words, so
the buffer level moves by at most 1.7 words within one pattern. With a level kept between 6 and 10 and
about three words of synchronizer lag, the buffer neither overflows nor runs empty within a pattern. The
source must send at least 4 idle words between patterns, so that the buffer can move back to its centre.
Overflow, and an empty buffer when a payload word is due, are framing errors (cause 6).

Framer and schedule pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The framer keeps, for each payload word t, the packet index and the bit position of the word's bit 0
within that packet. From these and the active slot fields, the schedule engine tells each slot whether its
field starts in word t, at which bit, and in which packet. The slot extracts the field from the window made
of words t and t + 1 of fail bits. Because P is at least 64, a field starts at most once in a word. A field
that starts in the last payload word of a pattern ends in that word (the fields lie inside packets and
packets end within the pattern), so the window needs no word beyond the pattern. The pipeline depth is
chosen for 1000 ps at the slow corner.

Expected-data FIFO and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The expected FIFO holds 64 entries in two fakeregfile_64x64 macros, written in ``core_clk`` and read in
the lane clock. ``exp_valid`` and ``exp_data`` are registered at the partition's south edge and written into
the macros one core cycle later. The lane reads one entry for each payload word it compares. The read
pointer crosses to ``core_clk`` in Gray code through two flops; the core side counts the entries read since
its last count and drives that number on the registered ``exp_credit[1:0]`` (0 to 3 a cycle). The top
starts each lane with 64 credits, spends one for each request it issues and gets back the number on
``exp_credit``. The FIFO therefore never overflows. An entry is never written while its slot is unread,
because the top holds no credit for it. The write side takes entries from the first ``core_clk`` cycle
after its loop reset ends, the third edge after the release. Its synchronizer of ``CTRL.FLUSH`` is reset
only by the lane reset, which also clears FLUSH, so it runs on through a core reset.

Record FIFO
~~~~~~~~~~~

The record FIFO holds 32 records in two fakeregfile_32x46 macros (bits [91:46] and [45:0]), written in the
lane clock and read in ``core_clk``, and its core side holds two more (the read stage and the output
register), 34 records in all with ``rec_ready`` low. The core side presents the oldest record on the
registered ``rec_valid`` and ``rec_data``, and a record moves when ``rec_valid`` and ``rec_ready`` are high
at a rising edge of ``core_clk``.

Top pewee_sfd
-------------

================== =========== ===========================================================================
Unit               Clock       Function
================== =========== ===========================================================================
sfd_pat_in         core_clk    512-bit pattern input register, per-lane ``pat_ready``, a write queue at
                               each bank
sfd_bank (8)       core_clk    256x128 bank with an output register; the macro's address capture is the
                               first stage of the read path
sfd_bank_arb       core_clk    one arbiter for all eight banks, beside the lane feeds
sfd_lane_feed (4)  core_clk    read pointer, written-entry count and credit counter of a lane
sfd_xbar           core_clk    two-stage 8-to-4 crossbar of 128-bit read data
sfd_fail_collect   core_clk    records of four lanes into the two fail logs, up to two writes a cycle
sfd_fail_log (2)   core_clk    256x128 fail log
sfd_fail_out       core_clk    128-bit fail stream output
sfd_apb_regs       pclk        APB slave, global registers, lane access through the handshake
sfd_irq            pclk        sticky write-one-to-clear interrupt sources behind a mask
================== =========== ===========================================================================

Pattern stream and banks
~~~~~~~~~~~~~~~~~~~~~~~~

A beat moves at a rising edge of ``core_clk`` when ``pat_valid`` is high and bit ``pat_lane`` of the
registered ``pat_ready`` is high. A beat carries four consecutive entries of lane ``pat_lane``: entry k of
the beat in ``pat_data[128k+127:128k]``. The first beat for a lane after a reset or a flush of that lane
carries its entries 0 to 3. Entry n of lane L is stored in bank ``n mod 8`` at row
``64 L + ((n div 8) mod 64)``, so each lane owns 512 entries, and a beat fills banks 0 to 3 or banks 4 to 7.

Each bank has a write queue of four entries. The pattern input register passes a beat to the four queues
of its banks in the cycle after it was taken. A queue writes its oldest entry in any cycle in which no lane
reads that bank. ``pat_ready[L]`` is high when lane L's loop is out of reset and flush, at least 4 of the
lane's 512 bank entries are free counting beats already taken, and every bank queue can take one more entry
after the beat that may be taken in the current cycle. A lane feed counts an entry as written, and may read
it, only when no older entry of that lane for the same bank is still in the input register or a queue.

The beat that holds a pattern's entries 0 to 3 must be taken at least 5 core cycles before the rising
``rx_wclkN`` edge that takes the pattern's header, also after a reset or a flush. The figure is derived
under Bank arbiter and read path.

The queues replace a shared two-beat write buffer. With four lanes reading two banks every three cycles,
a shared buffer that writes its oldest beat first completes only 7 beats in 12 cycles while the lanes read
8, so it underruns after a few thousand words. Queues at each bank write whenever their own bank is free.

Bank arbiter and read path
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane feed requests its next entry when it holds a credit and the entry has been written. The arbiter
grants each bank to one access a cycle. Lane reads win over the bank's write queue, and among lanes that
ask for the same bank the priority rotates. A lane learns of its grant in the same cycle, issues its next
entry only after the previous one was granted, and asks for the same entry again after a loss, so the
entries of a lane are read in order.

A granted request is registered in the arbiter (edge 0) and captured by the macro (edge 1). The bank's
output register takes the data (edge 2), the first crossbar stage selects one of four banks in each half
(edge 3), the second stage selects the half and registers the entry below partition L (edge 4), the
partition's input register takes it (edge 5) and the FIFO macro writes it (edge 6). Every entry reaches
the expected FIFO exactly six core cycles after its registered request.

Entry 0 of a pattern is needed when the framer checks the pattern's first payload word for an empty
expected FIFO (cause 5). The lead of the pattern stream follows from the two paths to that check, with all
four lanes running. Counted in ``core_clk`` edges from the edge that takes the beat (edge 0), with cycle k
between edges k and k + 1, entry 0 goes as follows:

- The input register holds the beat at edge 0, and the write queue of entry 0's bank (bank 0 or 4) takes
  it at edge 1.
- The queue writes in cycles in which no lane asks for its bank. A bank that is asked for is granted to one
  lane in that cycle, and each lane is granted a given bank at most once in any eight cycles, because it
  reads its entries in bank order. With at most three entries ahead of entry 0 and three other lanes, entry
  0 is written in cycle 7 at the latest (cycle 1 without contention).
- The lane feed counts the entry as written at the edge that ends that cycle and asks for it from the next
  edge. Under the rotating priority at most three other lanes win the bank first, so the request is
  registered at edge 13 at the latest (edge 4 without contention).
- The FIFO's write pointer changes six cycles later, at edge 19 (edge 10). The lane sees the change after
  the pointer's two synchronizer flops and the register of the seen pointer, at the third lane edge after
  it, or at the fourth when the first flop misses it.

The header is counted in edges from the ``rx_wclk`` edge that takes it (rx edge 0). The write side writes
it at rx edge 1 and payload word k at rx edge k + 2. Between patterns the read side reads only while it
sees 7 or more words, so it reads the header once payload word 5, written at rx edge 7, has passed the
write pointer's synchronizer and the seen pointer's register, at the fourth lane edge after rx edge 7.
Payload word 0 follows one lane edge later and is checked after the seventh lane edge after rx edge 7.
After a reset or a flush the read side starts only when it sees 8 words, so the check comes after the
eighth lane edge after rx edge 8.

Entry 0 is in time if core edge 19 comes no later than three lane periods after rx edge 7, or four after
rx edge 8 after a reset or a flush. The beat must therefore lead the header by
19 x 677.9 - 7 x 999.8 - 3 x 1000 = 2,881.5 ps (4.25 core cycles) at rate A, and by 881.7 ps after a reset
or a flush. At rate B the lead comes out negative (-3,117.7 ps). Without contention entry 0 would
be in time with a beat taken 3.2 ns after the header, so the lead of 5 core cycles (3,389.5 ps) is set by
the contention at the bank. The derivation assumes that the lane's earlier entries have all been requested
and that it holds a credit, as it does when its expected FIFO runs low, that ``rx_wclk`` is at most
200 ppm fast (999.8 ps), that payload word 0 follows the header in the next ``rx_wclk`` cycle, and that the
write pointer of the elastic buffer reaches the lane clock's first flop with no delay.

Fail collection and fail stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The collector takes up to two records a cycle from the four lanes, with rotating priority, adds the lane
number, and writes them to the two fail logs, which together form one queue of 512 records: record q goes
to log ``q mod 2`` at row ``(q div 2) mod 256``. Writes win over reads, and a read that meets a write to
its log waits a cycle. ``rec_ready[L]`` is a registered output of the collector. The drain reads records in
queue order into a small prefetch queue, and the fail output register loads the next record in every cycle
in which ``fail_ready`` is high and a record is waiting. ``fail_ready`` reaches that load enable through a
few gates only. Records are never dropped at the top: when the logs are full the collector stops taking
records and the lanes' record FIFOs fill.

The collector counts a row as free one cycle after the drain reports its read, so that with full logs each
write lands three cycles after the read that freed its row, beside a read of the other log. The stream
then moves one record every cycle while the logs are full and ``fail_ready`` is high. While the logs have
room, a collector write can meet the drain's read of the same log, as it does in every cycle in which the
collector writes both logs, and the stream may then pause for a cycle.

Bandwidth at rate A
~~~~~~~~~~~~~~~~~~~

A lane needs one entry per nanosecond, 68% of the core cycles. The pattern stream brings four entries a
beat and is busy 68% of the time when all four lanes run. The banks see four reads and four writes per
nanosecond against 11.8 accesses available (68%). Reads of one lane spread evenly over the banks, and
every bank queue drains in the cycles that its bank is not read, so no lane underruns in steady state.

Clocks and modes
----------------

========== ======================== ========= ==================================================== =============
Clock      Source                   Period    Reaches                                              Modes
========== ======================== ========= ==================================================== =============
core_clk   chip PLL, 1.475 GHz      677.9 ps  top logic, banks, fail logs, partition FIFO sides    func_a, func_b
rate_a     timing PLL A             1000 ps   lane clock mux of each partition                     func_a, func_b
rate_b     timing PLL B             1600 ps   lane clock mux of each partition                     func_a, func_b
rx_wclkN   SerDes of lane N         1000 ps   elastic buffer write side (``rx_wclk`` in the        func_a
                                    1600 ps   partition)                                           func_b
pclk       APB                      10 ns     APB registers and interrupt logic at the top          func_a, func_b
scan_clk   tester                   10 ns     every register                                        shift
========== ======================== ========= ==================================================== =============

All clocks are asynchronous to each other. In func_a every lane runs from rate A, in func_b from rate B. In
shift, ``scan_mode`` and ``scan_en`` are 1 and ``scan_clk`` replaces every clock. Capture is not a timed
mode of this block. Setup uncertainty is 3% of each period (20.4, 30, 48 and 300 ps) and hold uncertainty
is 8 ps. Timing is closed at SS (0.63 V, 100 C) with 5% OCV on cells and nets, and hold also at FF.

Clock structure of a partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A standard-cell test mux in front of each clock root (``core_clk``, ``rx_wclk``, ``rate_a`` and ``rate_b``)
selects ``scan_clk`` when ``scan_mode`` is 1. The lane clock comes from a glitch-free mux behind the
``rate_a`` and ``rate_b`` test muxes. Each side has a two-flop select synchronizer on its own clock, the
first flop on the rising edge and the second on the falling edge, whose input is that side's request
ANDed with the inverse of the other side's enable. An AND gate passes each side's clock while its enable is
high, and an OR gate combines the two. The select is ``rate_sel_b`` from the top, forced to side A by
``scan_mode``, so that shift always sees a running lane clock. The mux uses no clock gate cell, because an
integrated clock gate whose enable is held by case analysis passes no rising edge in the timer.

Rates change only while the lanes are idle. After ``rate_sel_b`` changes, the lane clock stops for at most
three cycles of the old clock plus three of the new one and restarts with full-width pulses.

The lane clock is not a generated clock. ``rate_a`` and ``rate_b`` propagate through the mux, and each mode
holds the unused side's AND gate input at 0 by case analysis. The flow's constraints leave ``scan_en`` and
``scan_mode`` free, so that shift paths get hold repair; the sign-off modes hold them.

Clock cells (test muxes, glitch-free mux gates, tree buffers) are SLVT and flip-flops are LVT.

The top's own ``core_clk`` registers hang further behind the trunk than the partition's sinks, so
``core_clk`` enters the partition's test mux through four SLVT buffers. They sit ahead of the mux, so
``scan_clk`` keeps its own balance with the lane tree.

Top clock trunks
~~~~~~~~~~~~~~~~

The top builds trunks for ``core_clk``, ``rate_a``, ``rate_b``, ``scan_clk`` and ``pclk`` from their
west-edge pins. Each runs along one row just below the partitions to the middle of the partition clock
pins and branches there as an H to the four pins, so that every partition pin sees the same buffers and
wire lengths. The repeaters are SLVT BUFx12f, about every 125 um up to the middle and every 94 um after
it. Trunk nets carry a rule of double width and spacing on M6 and M7; M7 runs north and south in the kit,
so the east-west runs lie on M6. The top's test muxes sit at the middle of their trunks, and the top's own
trees grow from their outputs. The SRAM clock pins hang on the register tree, each through a buffer
beside the nearest leaf. Delay cells after a test mux raise a top tree to the partition's sink latency
where it comes out earlier. ``rx_wclkN`` enters on the north edge directly above partition N and runs
straight to its partition pin.

Insertion delay and skew budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================================== ============ =============================
Budget                                                     Limit (SS)   Share
========================================================== ============ =============================
insertion delay, block pin to any register or macro clock  640 ps       top trunk to partition pin at
pin, through the mux for lane clocks                                    most 270 ps; partition pin to
                                                                        sink at most 370 ps
skew within a partition, each clock                        60 ps
skew across partitions and the top, same clock             120 ps       top sinks balanced to the
                                                                        partition sink latency
registers at the ports of a clock, from its mean arrival   5% of the
                                                           period
                                                           (33.9 ps for
                                                           core_clk)
========================================================== ============ =============================

The tree is built to a 30 ps skew aim for all of its sinks, which bounds the port registers only as an
estimate. On the routed wires the ECO stage brings each port register more than 24 ps from its clock's
mean arrival at SS near the mean. A late leaf of port registers first takes its buffer's input from the
nearest other net of the tree within 80 um whose arrival brings the leaf's port registers within 6 ps
of the mean, so that the leaf's own wires, and the slew at its registers, stay as they are; a net of the
tree takes at most two such leaves. A register still late then moves to the nearest leaf within 80 um
that lies within 6 ps of the mean, which keeps the new wire short enough for the 60 ps slew limit at
the register's clock pin.

The longest trunk branch is about 830 um. SLVT BUFx12f repeaters about every 150 um cost about 260 ps
there, against 35 to 38 ps per 100 um in LVT. The 270 + 370 ps split leaves about 10 ps of the 640 ps.
As built (run R15, the project's clock insertion check on sign-off's parasitics at SS), ``scan_clk`` takes
624.2 ps to its latest register, 310.8 ps of it inside the partition, so its trunk takes about 313 ps,
more than its 270 ps share; ``core_clk`` takes 548.0 ps. The 640 ps budget binds, and both meet it.

Resets
------

============== ======================= ====================================================================
Reset          Domain                  Scope
============== ======================= ====================================================================
``core_rst_n`` core_clk, lane clock,   top core logic, banks, fail logs, partition FIFO core sides, the
               rx_wclk                 expected-data loop and the elastic buffer of each lane
``lane_rst_n`` lane clock, rx_wclk,    all four lanes, and the rate select
               core_clk, pclk
``presetn``    pclk                    APB registers and interrupt status
============== ======================= ====================================================================

Each reset is asserted asynchronously and released through a two-flop synchronizer in each domain that it
reaches. Functional registers use the synchronized reset synchronously, because ASAP7 scan flip-flops have
no asynchronous reset. A reset must be held low for at least four cycles of the slowest clock it reaches
(40 ns for ``lane_rst_n`` and ``presetn``, which reach ``pclk``).

Loops that span two domains are reset as one unit, by either reset:

- The expected-data loop of a lane (lane feed, the lane's bank entries, crossbar valids, expected FIFO,
  framer, schedule and slots) is reset by ``core_rst_n`` or ``lane_rst_n``. The top synchronizes
  ``lane_rst_n`` into ``core_clk``, returns every lane feed to 64 credits with zero pointers, and holds
  ``pat_ready`` low. The partition synchronizes ``core_rst_n`` into the lane clock and ``rx_wclk``. The
  lane drops its current pattern and the words in its elastic buffer, clears its framing error and waits
  for a header with any pattern number.
- The record FIFO is reset on both sides by either reset. Records in it are lost.
- The configuration handshake and each interrupt handshake are reset on both sides by ``presetn`` or
  ``lane_rst_n``. The partition has no ``presetn`` pin: while the top's APB domain is in reset it holds
  ``cfg_req`` low and every ``irq_ack`` high, which returns the lane's ends to idle and clears pending
  interrupt requests.

What a reset of one domain alone does to the others:

============== ===========================================================================================
Reset alone    Effect elsewhere
============== ===========================================================================================
``core_rst_n`` Lane registers, counters and sticky fails are kept. Each lane drops its pattern and waits for
               a header, as after a flush. Fail records in the record FIFOs and fail logs are lost.
               APB registers and interrupt status are kept. ``pat_ready`` and ``rec_ready`` are low until
               the reset has been released in ``core_clk``.
``lane_rst_n`` Lane registers, counters and sticky fails return to their reset values; the schedule
               table memory keeps its contents. The top
               resets every lane feed to 64 credits, discards the lanes' bank entries and aborts a pending
               lane access with ``pslverr``. ``CTRL.RATE_SEL_B`` returns to 0. Interrupt status at the top
               is kept; requests in flight are lost.
``presetn``    Global APB registers and interrupt status and mask return to reset values, except
               ``CTRL.RATE_SEL_B``, which only ``lane_rst_n`` resets, so that an APB reset never changes the
               rate of a running lane. Lanes keep running. A lane access in flight is abandoned; if its
               request had reached the lane it completes there, otherwise it never lands.
============== ===========================================================================================

No port accepts a transfer while the logic behind it is in reset: ``pat_ready`` and ``rec_ready`` are low,
and an APB access to a lane completes at once with ``pslverr`` while ``lane_rst_n`` is in effect in
``pclk``. An access in the first cycle after a reset ends behaves as in any later cycle. After a reset the
SerDes may send a header from the first cycle after the reset has ended in the lane clock and ``rx_wclk``
(two edges of each after the release). Words that arrive while the reset is in effect in ``rx_wclk`` are
dropped.

Flush
~~~~~

``CTRL.FLUSH`` of a lane is a level. While it is 1, that lane's expected-data loop is held as in a reset on
both sides: the lane drops its pattern, clears its framing error, empties its elastic buffer and expected FIFO
and returns no credits; the top holds the lane feed at 64 credits with zero pointers and ``pat_ready[L]`` low.
Other lanes are not touched. The top learns of the flush from the lane write itself: ``sfd_apb_regs`` keeps a
copy of each lane's FLUSH bit, updated when the lane acknowledges any write to ``CTRL``, and passes it to the
lane feed through a two-flop synchronizer. Only the lane reset, which also clears the copy, resets that
synchronizer, so ``pat_ready[L]`` stays low through a core reset while lane L's FLUSH is set. When FLUSH
returns to 0 the partition releases its FIFO first, because the top's copy changes only after the acknowledge
has crossed back into ``pclk``. The lane then waits for a header with any pattern number, using
``CTRL.FIRST_LAYOUT``. The source must restart that lane's pattern stream and its SerDes words from a new
pattern after the flush.

An APB reset can abandon a write to a lane's ``CTRL`` after its request has reached the lane. The lane then
takes the new FLUSH, but the top's copy keeps the old one, because it changes only on the acknowledge, and
the lane feed and the lane disagree until that ``CTRL`` is written again. Software therefore writes ``CTRL``
of every lane again after an APB reset, with the value it last wrote there.

Configuration and interrupt crossings
-------------------------------------

Lane accesses use a four-phase handshake. The top drives ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and
then raises ``cfg_req``; they are held until ``cfg_ack`` is seen high. The lane synchronizes ``cfg_req``
with two flops, performs the access once, places read data on ``cfg_rdata`` and raises ``cfg_ack``. The top
synchronizes ``cfg_ack`` with two flops, completes the APB access with ``prdata`` taken from ``cfg_rdata``,
and drops ``cfg_req``; the lane drops ``cfg_ack`` when it sees ``cfg_req`` low. A new lane access starts only
after ``cfg_ack`` has been seen low. ``cfg_rdata`` is stable while ``cfg_ack`` is high.

Interrupts follow the pattern of the MAC register map and interrupt synchronizer reference (section on
interrupt generation): a lane event sets a request flop in the lane clock; the top synchronizes it into
``pclk`` with two flops and a third for the edge, sets the sticky write-one-to-clear bit on the rising
edge, and returns the synchronized level on ``irq_ack``; the lane synchronizes the acknowledge with two flops
and clears the request on its rising edge. An event that arrives while its request is high is merged with
it. An event that arrives while the acknowledge is still high is held and raises the request once the
acknowledge has fallen, so that every event after a clear of the sticky bit sets it again. The sticky bits
sit behind a mask, and ``irq`` is the registered OR of the unmasked bits.

================ ======= ===================================================== ===========================
Crossing         Stages  Scheme                                                  Bound
================ ======= ===================================================== ===========================
rx_wclk to lane  2       elastic buffer, Gray pointers and ``CTRL.FLUSH``,       one lane period
                         both ways
core to lane     2       expected FIFO write pointer and record FIFO read        one core period
                         pointer, Gray
lane to core     2       expected FIFO read pointer (credits), record FIFO       one core period
                         write pointer, Gray, and ``CTRL.FLUSH``
pclk to lane     2       ``cfg_req``; address and data held until acknowledge    one lane period
lane to pclk     2       ``cfg_ack`` and ``irq_req``; ``cfg_rdata`` held         one pclk period
pclk to lane     2       ``irq_ack``                                             one lane period
pclk to rate     2       glitch-free mux select (``rate_sel_b``)                 one lane period
resets           2       two-flop reset synchronizers in every domain            one period of the domain
================ ======= ===================================================== ===========================

Every crossing is bounded in the constraints by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``, with the bound of the table. The two Gray pointers from ``core_clk`` can change at
every core edge, so the spread of delay among their bits must stay below the core period, and their crossing
into the lane clock is bounded by it in every mode. Where a crossing passes a partition pin, the bound is
split between the levels. The partition keeps 500 ps of the lane period for the ``pclk`` signals and 150 ps of
the core period for the raw resets. The top bounds the path to the pin through the setup arc of the pin in the
partition's timing view. That arc is the path inside less the partition's clock latency, which a bound with
``-ignore_clock_latency`` leaves out, so the view reads a bound looser than it is by that latency. For the
``pclk`` signals the top's bound is therefore the lane period less 250 ps, the lane clock's latency inside the
partition at SS being 190 to 250 ps (the clock tree paths of its view). Under the full lane period the view
passed these paths by about 180 ps while the whole path missed by 17.5 ps (run R13b). The raw resets keep the
other 527.9 ps of the core period, since their repeater line leaves the whole path about 90 ps to spare. The
flat timing check times each such path from end to end against the bound of the table. The raw resets reach
the partitions on a line of repeaters under them, at most 130 um apart.

Port budgets
------------

Top level
~~~~~~~~~

============================== ======================================== ================================
Ports                          Budget                                   Reference
============================== ======================================== ================================
rxN_data, rxN_valid            input 0 to 45% of the lane period        rx_wclkN at the block pin
                               (450 ps func_a, 720 ps func_b)
pat_valid, pat_lane, pat_data  input 0 to 270 ps                        core_clk, mean register arrival
pat_ready                      output 0 to 340 ps (registered output)   core_clk, mean register arrival
fail_valid, fail_data          output 0 to 340 ps                       core_clk, mean register arrival
fail_ready                     input 0 to 250 ps                        core_clk, mean register arrival
APB ports and irq              input and output 0 to 5 ns               pclk, mean register arrival
resets, scan_mode              asynchronous, bounded by set_max_delay   each reset's synchronizers
scan_in, scan_out, scan_en     input and output 0 to 5 ns (shift)       scan_clk
other ports in shift           input and output 0 to 5 ns               scan_clk
============================== ======================================== ================================

``fail_ready`` gets 250 ps, less than the pattern inputs, because it passes through a few gates and then
fans out to the load enable of the 129-bit output register (about 100 ps of buffering at SS).

Partition
~~~~~~~~~

A partition port is driven or taken by a top register beside it (crossbar stage 2, collector input, feed
credit register), so its budget is the top's clock-to-output or setup, plus the top's wire and the
partition-to-top skew allowance of the clock plan:

=============================== ============================= ==========================================
Ports                           Budget                        Derivation
=============================== ============================= ==========================================
exp_valid, exp_data, rec_ready  input 0 to 200 ps, core_clk   top clock-to-output 60 ps, up to 150 um of
                                                              repeated wire 50 ps, 60 ps skew, 30 ps margin
exp_credit, rec_valid, rec_data output 0 to 250 ps, core_clk  top wire 50 ps, top buffering to the
                                                              register 70 ps, setup 20 ps, 60 ps skew,
                                                              50 ps margin
rx_data, rx_valid               input 0 to 45% of the lane    the top's budget plus 20 ps of top wire
                                period plus 20 ps, rx_wclk    (470 ps func_a, 740 ps func_b)
cfg_*, rate_sel_b, irq_ack      asynchronous, max delay       500 ps from the pin, the other 500 ps
                                                              of the lane period being the top's
cfg_ack, cfg_rdata, irq_req     asynchronous, max delay       500 ps to the pin; the top has the rest
                                                              of the pclk period
core_rst_n, lane_rst_n          asynchronous, max delay       150 ps from the pin in every domain, the
                                                              other 527.9 ps of the core period being
                                                              the top's
scan_in, scan_out, scan_en      input and output 0 to 5 ns    scan_clk, shift only
=============================== ============================= ==========================================

Drivers and loads: inputs are driven by BUFx2 of the LVT library and outputs see 10 fF at both levels,
except the partition's north SerDes pins and the top's partition-facing nets, which see the same.

Floorplan
---------

The outline is 5:1, with the SerDes row to the north and the memory controllers to the south. The four
partitions stand in lane order along the north edge, lane 0 at the west end, with channels of at most
10 um between them. Below them a strip holds the top logic and the ten 256x128 macros, placed flush with
the south core edge in pairs that face each other across a channel (pins on facing edges), in the order
B0 B1 B2 B3 F0 F1 B4 B5 B6 B7 from west to east. The macros are never turned by 90 degrees, so the strip is
about 100 um tall. The pattern pins are on the south edge in the middle, the fail pins beside them, and the
clocks, resets, APB and scan pins on the west edge. ``rxN_*`` and ``rx_wclkN`` are on the north edge above
partition N.

A partition has its SerDes pins on its north edge and every other pin on its south edge, clocks in the
middle of the south edge. Its five macros sit along the south edge, near the core-clock pins, with their pin
edges facing the logic. Partition utilization is about 62%: cells, taps and macros of the routed partition
over its core, 61.1% as built (the project's utilization check on the partition that run R15 signed
off). The floorplan sizes the core from the area after scan synthesis times the growth that the tree,
the port buffers, repair and taps add (1.14, measured on the routed partition of run R09).

The channels beside the partitions carry only top-level wires and have no rows. A band of rows 2.16 um
tall between the partitions and the north core edge holds the input buffers of the SerDes ports.

The top's registers on the read and write paths are fenced where the timing plan puts them. Each bank's
output registers stand in its pair's channel. The arbiter, the lane feeds, the crossbar's request registers
and the APB's lane access registers stand in the middle of the strip. Crossbar stage 2 takes the upper rows
under its partition, and stage 1 of each lane and half stands in the rows below, halfway between the half's
banks and that stage 2. The data entries of each bank's write queue stand halfway between the pattern input
register and the bank, beside the nearest macro pair on the bank's side. Fences do not overlap, and cells
added after the floorplan (clock and repair buffers) join the fence in which they stand.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at CORE_SLOTS = 10. Run R11 measured the partition and derived the outline:

=========================================== ====================================================
Figure                                      Value
=========================================== ====================================================
partition cells, synthesized                25,630 (4,460.8 um2 after scan)
partition cells, routed                     31,654 (4,986.2 um2), taps 49.2 um2, macros 760.2 um2
partition core                              187.758 x 50.220 um (9,429.2 um2), 61.5% utilized
partition outline                           192.078 x 54.540 um (10,475.9 um2)
channels between partitions                 8.64 um
top outline (5:1)                           810.0 x 162.0 um, die area 131,220 um2
=========================================== ====================================================

Power grid
----------

Partitions route signals on M1 to M5 and carry their supply pins on M5 straps. The top routes signals on M1
to M7; its M6 and M7 straps cross the partitions and connect to their M5 pins, and stop at the core edge,
clear of the block's pins. Inside a partition the M5 straps (0.12 um) stand 4.32 um apart, and wide straps
(0.312 um, 1.08 um apart) cross each macro's M4 supply bars, because the five macros draw most of the
partition's power. The rows beside a macro end at its halo, and a pair of M5 straps stands on each such
row end unless a regular pair is within half a pitch: a clock buffer at a row end drew its current over
up to 4 um of rail and dropped 0.75% without them (run R13). The static IR-drop limit of
2% on each rail is shared: 0.6% inside a partition and 1.4% at the top, because the drops of the levels
add. The analysis counts 3 mW for each 256x128 macro and 1 mW for each lane macro.

The top's grid carries about 450 mA on each rail: 50 mW for each partition, 3 mW for each 256x128 macro
and about 85 mW for the top's own cells and clock trees (315 mW in all in run R12, and 315.8 mW by
run R15's sign-off, an estimate on the memories' typical-only views). Its straps are sized
for the two places where that current gathers.

- Over a partition, 70 mA leaves the M6 straps for the partition's M5 pins. A 0.288 um M6 strap has about
  1.3 ohm per um, and with straps 10.8 um apart fed from M7 straps 21.6 um apart it alone drops about
  0.8%. Over the partitions the M6 straps therefore stand 5.4 um apart, and the M7 straps (0.544 um),
  which are the top's supply pins, stand 10.8 um apart on each rail everywhere. Both halve the length
  and the current of a strap, so that this part falls below 0.1%.
- In the strip, the clock buffers at the row ends beside the macros draw their current through the
  18 nm rails to the nearest M5 strap and its via stack. With M5 straps of 0.12 um 5.4 um apart they
  dropped 3.0% (run R12). The strip's M5 straps are 0.216 um wide and 2.7 um apart, so that no cell is
  more than 1.35 um of rail from one.

The strip's M5 straps take 16% of M5, and the M6 straps 5% of M6 in the strip, which the global routes
of the crossbar and bank channels leave without overflow.

Scan
----

Scan replaces every functional flip-flop except synchronizers and the glitch-free mux select flops. Chains
never mix clock domains. A partition has 8 chains (6 lane, 1 rx_wclk, 1 core_clk) and the top has 8
(7 core_clk, 1 pclk). The top ports ``scan_in[39:0]`` and ``scan_out[39:0]`` carry chains 8L to 8L + 7 of
partition L and 32 to 39 of the top. Scan ports are declared in the RTL of both levels, with the scan
outputs tied low until the chains are stitched. Clock gates take ``scan_en`` on their test enable. No chain
ends on a synchronizer's first stage. ``scan_en`` gets a buffer tree.

Each chain is stitched by location after global placement, in columns about 10 um wide that it runs up
and down, and it ends in the column nearest its ``scan_out`` pin, at the end nearest to it. The chain
outputs carry data in shift only. Outside it ``scan_en`` is 0, ``scan_in`` is held low by the tester,
and no chain end is sampled, so the functional modes time no path to ``scan_out``.

Memories
--------

================== ========================= ========= =====================
Macro              Use                       Count     Wrapper
================== ========================= ========= =====================
fakeram_256x128    banks B0-B7, logs F0-F1   10, top   ``sfd_sram_256x128``
fakeregfile_64x64  expected FIFO             2 a lane  ``sfd_rf_64x64``
fakeregfile_32x46  record FIFO               2 a lane  ``sfd_rf_32x46``
fakeram7_64x28     schedule table            1 a lane  ``sfd_sram_64x28``
================== ========================= ========= =====================

That is 30 macros. Their Liberty views are typical only, so sign-off derates them by 10%, and every figure
that rests on them is an estimate. The project's own simulation models of all four are in model/macros.
Clock gates (``sfd_icg``), synchronizers (``sfd_sync2``) and clock mux gates are wrappers too.

Operating limits
----------------

===================================================== ==============================================
Limit                                                 Value
===================================================== ==============================================
frequency offset between ``rx_wclkN`` and lane clock  at most 200 ppm
payload words a pattern                               16 to 8192, a multiple of 4
idle words between patterns                           at least 4
header spacing                                        at least K + 4 lane cycles (met by W >= 16)
rate change                                           only with all lanes idle
reset pulse                                           at least 4 cycles of the slowest clock reached
===================================================== ==============================================
