Pewee-SFD interface
===================

This is what is seen at the ports and registers of ``pewee_sfd`` and ``sfd_lane``. Formats of words,
headers, layouts and records are given in the specification (Pewee-SFD specification, Function). All
transfers happen at a rising edge of the named clock. Reset values are given for the synchronized reset of
the register's own domain.

Top level pewee_sfd
-------------------

Ports
~~~~~

=================== ===== ====== =========== ============================================================
Port                Dir   Width  Clock       Function
=================== ===== ====== =========== ============================================================
rxN_data            in    64     rx_wclkN    SerDes word of lane N (N = 0 to 3)
rxN_valid           in    1      rx_wclkN    ``rxN_data`` carries a word
rx_wclkN            in    1                  recovered word clock of lane N
pat_valid           in    1      core_clk    a beat is offered
pat_lane            in    2      core_clk    lane of the offered beat
pat_data            in    512    core_clk    four expected entries, entry k in bits [128k+127:128k]
pat_ready           out   4      core_clk    registered, cleared at once by a loop reset; bit L: a beat
                                             for lane L is taken if offered
fail_valid          out   1      core_clk    registered; ``fail_data`` holds a record
fail_ready          in    1      core_clk    the receiver takes the record
fail_data           out   128    core_clk    [91:0] record, [93:92] lane, [127:94] zero
psel                in    1      pclk        APB select
penable             in    1      pclk        APB access phase
pwrite              in    1      pclk        APB write
paddr               in    12     pclk        APB byte address; bits [1:0] are ignored
pwdata              in    32     pclk        APB write data
prdata              out   32     pclk        APB read data, valid with ``pready``
pready              out   1      pclk        APB ready
pslverr             out   1      pclk        APB error, valid with ``pready``
irq                 out   1      pclk        registered OR of the unmasked interrupt status bits
core_clk            in    1                  core clock, 677.9 ps
rate_a              in    1                  lane clock at rate A, 1000 ps
rate_b              in    1                  lane clock at rate B, 1600 ps
pclk                in    1                  APB clock, 10 ns
scan_clk            in    1                  scan shift clock, 10 ns
core_rst_n          in    1      async       core reset, active low
lane_rst_n          in    1      async       lane reset, active low
presetn             in    1      async       APB reset, active low
scan_mode           in    1      static      1 in test: ``scan_clk`` replaces every clock
scan_en             in    1      scan_clk    1 while shifting
scan_in             in    40     scan_clk    chain inputs: 8L to 8L+7 partition L, 32 to 39 top
scan_out            out   40     scan_clk    chain outputs, same numbering; sampled in shift only
=================== ===== ====== =========== ============================================================

Pattern stream
~~~~~~~~~~~~~~

A beat moves when ``pat_valid`` is high and ``pat_ready[pat_lane]`` is high. ``pat_ready`` is registered, so
the source may decide on the value it sees. The one exception is a reset: ``pat_ready`` is the register ANDed
with the synchronized loop reset, so it falls as soon as ``core_rst_n`` or ``lane_rst_n`` is asserted and no
beat moves at an edge at which the loop is in reset. A beat offered on an earlier high value is then refused.
The source may offer a beat for any lane in any cycle, and may change ``pat_lane`` or drop ``pat_valid``
without a transfer. The beats of one lane carry that lane's entries in order, four a beat, starting with entry
0 after a reset or flush of the lane. ``pat_ready[L]`` is low while ``core_rst_n`` or ``lane_rst_n`` is in
reset in ``core_clk``. It is also low from the completion of the APB write that sets lane L's FLUSH until
``pready`` rises for the write that clears it, and it can rise again from the third ``core_clk`` edge after
that, before the write completes.

Fail stream
~~~~~~~~~~~

A record moves when ``fail_valid`` and ``fail_ready`` are high. While ``fail_valid`` is high and
``fail_ready`` low, ``fail_valid`` and ``fail_data`` hold. With ``fail_ready`` held high and the fail logs
full, one distinct record moves each cycle. While the logs have room the stream may pause in cycles in
which the collector writes both logs, or writes the log that the drain is reading. Records of one lane leave
in the order in which they left that lane. Between lanes the order is free.

APB
~~~

The APB slave follows the usual two-phase protocol. Global registers answer with ``pready`` in the first
access cycle, except that a setup phase at the first or second rising ``pclk`` edge after ``presetn`` rises
waits two or one cycles. Lane registers answer when the lane has acknowledged, a few lane and APB cycles
later. An access to a lane whose lane domain is in reset ends at once with ``pslverr``. The APB logic sees
``lane_rst_n`` through a two-flop synchronizer, so a lane access whose setup phase meets the first or second
rising ``pclk`` edge after ``lane_rst_n`` rises also ends at once with ``pslverr`` and does not land. A lane
access that ``lane_rst_n`` cuts ends with ``pslverr`` by the fourth rising ``pclk`` edge after the
assertion, and one that the lane acknowledged before the APB logic saw the reset ends normally. Accesses to
an unmapped address end at once with ``pslverr``. A write there changes nothing and a read returns 0.

============== ====================================================
Address        Region
============== ====================================================
0x000 - 0x013  global registers
0x014 - 0x3FF  unmapped
0x400 - 0x7FF  lane registers: lane ``paddr[9:8]``, offset ``paddr[7:0]``
0x800 - 0xFFF  unmapped
============== ====================================================

Global registers
~~~~~~~~~~~~~~~~

====== ============ ====== ======= ========== ============================================================
Offset Name         Bits   Access  Reset      Function
====== ============ ====== ======= ========== ============================================================
0x000  ID           31:0   RO      0x53464401 block identity and version
0x004  CTRL         0      RW      0          RATE_SEL_B: 1 runs every lane from rate B. Reset only by
                                              ``lane_rst_n``
0x008  IRQ_STATUS   11:0   W1C     0          sticky sources, bit 3L + n: n = 0 FRAME_ERR, 1 FAIL, 2 DROP
                                              of lane L. Writing 1 clears a bit. FAIL: a slot made a fail
                                              record (written or dropped)
0x00C  IRQ_MASK     11:0   RW      0          1 enables the source's bit onto ``irq``
0x010  LANE_STATE   0      RO      none       ``lane_rst_n`` in reset, as seen in ``pclk``
                    1      RO      none       ``core_rst_n`` in reset, as seen in ``pclk``
                    7:4    RO      0          the top's copy of each lane's ``CTRL.FLUSH``. Reset only by
                                              ``lane_rst_n``, kept over ``presetn``
====== ============ ====== ======= ========== ============================================================

Unlisted bits read 0 and ignore writes. If an interrupt event of a source and a write of 1 to its bit meet
in the same ``pclk`` cycle, the event wins and the bit stays set.

Lane registers
~~~~~~~~~~~~~~

A lane register is reached at ``0x400 + 0x100 L + offset`` from APB, and at ``cfg_addr = offset`` at the
partition. All lane registers are in the lane clock domain and reset by ``lane_rst_n``.

====== ============== ====== ======= ====== =============================================================
Offset Name           Bits   Access  Reset  Function
====== ============== ====== ======= ====== =============================================================
0x00   CTRL           0      RW      0      FLUSH: 1 holds the lane's expected-data loop flushed
                      13:8   RW      0      FIRST_LAYOUT: first table row of the layout of the first
                                            pattern after a reset or flush
0x04   STATUS         0      RO      0      IN_PATTERN: 1 from a header until its W payload words have
                                            been read, 0 while the lane is stopped and after a reset or
                                            flush
                      1      RO      0      STOPPED: a framing error has stopped the lane
                      4:2    RO      0      ERR_CAUSE: cause of the first framing error since the last
                                            reset or flush (1 to 6), 0 if none
                      5      RO      0      LAYOUT_READY: the shadow set holds the named layout
                      25:16  RO      0      LAST_PATTERN: number of the last accepted header
0x08   TABLE_ADDR     5:0    RW      0      row of the next table write; adds one after each write
0x0C   TABLE_DATA     27:0   WO      none   writes the row at TABLE_ADDR; reads return 0
0x10   PATTERNS       31:0   RO      0      patterns whose last payload word was received
0x14   WORDS_RECEIVED 31:0   RO      0      payload words received
0x18   WORDS_COMPARED 31:0   RO      0      payload words compared with an expected entry
0x1C   RECORDS        31:0   RO      0      records written into the record FIFO
0x20   DROPS          31:0   RO      0      records dropped at a full slot queue
0x40   SLOT_FAILS     31:0   W1C     0      at ``0x40 + 8 s``: sticky fails of chains 31:0 of slot s;
                                            at ``0x44 + 8 s``: chains 63:32. Writing 1 clears a bit
====== ============== ====== ======= ====== =============================================================

Counters wrap at 2\ :sup:`32`. Offsets from ``0x40 + 8 K`` upwards and all others not listed read 0 and
ignore writes. ``WORDS_RECEIVED`` counts the payload words of accepted patterns, up to and including the word
at which a framing error stops the lane; a stopped or flushed lane counts nothing until its next header.
``WORDS_COMPARED`` differs from it only by the words that could not be compared, so the share
``100 x WORDS_COMPARED / WORDS_RECEIVED`` over a window is the lane rate figure of the workload, and an
expected-data underrun lowers it.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================================ ===========================================================
Case                                             Outcome
================================================ ===========================================================
lanes and the write queue ask for one bank       lane reads win; among lanes the priority rotates, the
                                                 last granted lane of that bank going last
several lanes' records ready at the collector    up to two are taken a cycle, with rotating priority
fail-log write and drain read on one log         the write wins; the read waits a cycle
W1C write and a new event on one status bit      the event wins; the bit stays set
W1C write and a slot fail on one SLOT_FAILS bit  the fail wins; the bit stays set
APB access and ``lane_rst_n`` on that lane       ``pslverr``; a write does not land
APB access during that lane's flush              carried out normally
APB reset during a lane access                   the access is abandoned; it lands only if its request had
                                                 reached the lane before the reset
table write while the lane runs                  the write takes the table port in that lane cycle and the
                                                 engine's read waits one cycle; the active slot fields of
                                                 the running pattern do not change; a row read into the
                                                 shadow set before the write keeps its old value until
                                                 the engine reads it again. Software changes only layouts
                                                 that are not named by the running or next pattern
``core_rst_n`` meets a drop at a full slot queue a record dropped in the last lane cycle before the reset
                                                 takes effect is counted in ``DROPS`` and signalled on DROP;
                                                 a later one is lost with the slot queues, neither counted
                                                 nor signalled
CTRL.FLUSH set while words arrive                the words are dropped; the lane waits for a header after
                                                 FLUSH returns to 0
rate change with a lane receiving                not allowed; the result is not specified
================================================ ===========================================================

Partition sfd_lane
------------------

=============== ===== ====== =========== ===============================================================
Port            Dir   Width  Clock       Function
=============== ===== ====== =========== ===============================================================
rx_wclk         in    1                  recovered word clock
rx_data         in    64     rx_wclk     SerDes word
rx_valid        in    1      rx_wclk     ``rx_data`` carries a word
core_clk        in    1                  core clock
rate_a          in    1                  rate A clock
rate_b          in    1                  rate B clock
scan_clk        in    1                  scan shift clock
core_rst_n      in    1      async       core reset
lane_rst_n      in    1      async       lane reset
scan_mode       in    1      static      test mode
scan_en         in    1      scan_clk    shift enable
scan_in         in    8      scan_clk    chain inputs: 0 to 5 lane, 6 rx_wclk, 7 core_clk
scan_out        out   8      scan_clk    chain outputs; sampled in shift only
exp_valid       in    1      core_clk    ``exp_data`` carries an expected entry
exp_data        in    128    core_clk    expected entry: [63:0] data, [127:64] mask
exp_credit      out   2      core_clk    registered; entries read by the lane since the last cycle
rec_valid       out   1      core_clk    registered; ``rec_data`` holds a record
rec_ready       in    1      core_clk    the top takes the record
rec_data        out   92     core_clk    registered fail record
cfg_req         in    1      pclk        lane access request (four-phase)
cfg_write       in    1      pclk        held with ``cfg_req``: 1 write, 0 read
cfg_addr        in    8      pclk        held with ``cfg_req``: register offset, bits [1:0] at 0
cfg_wdata       in    32     pclk        held with ``cfg_req``: write data
cfg_ack         out   1      lane        access done (four-phase)
cfg_rdata       out   32     lane        read data, stable while ``cfg_ack`` is high
rate_sel_b      in    1      pclk        1 selects rate B for the lane clock
irq_req         out   3      lane        interrupt requests: 0 FRAME_ERR, 1 FAIL, 2 DROP
irq_ack         in    3      pclk        interrupt acknowledges
=============== ===== ====== =========== ===============================================================

The top drives ``exp_valid`` at most once a cycle and never more entries than the credits it holds.
``exp_credit`` counts 0 to 3 entries a cycle. The partition holds ``rec_valid`` low while either reset is in
effect in ``core_clk`` and ``exp_credit`` at 0 while the loop is in reset or flush.
