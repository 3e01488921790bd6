..
   ===========================================================================
   interface.rst   Gamelan-IOR ports, registers and interface timing
   ===========================================================================

###################################
Gamelan-IOR Interface Specification
###################################

1 Top ports
===========

The ports of ior_top are listed in the following table, where N is the lane number
(0 to 3). Each output is driven straight from a register, which is reset to the
value shown by the reset of its clock domain. Active-low resets are asynchronous
inputs.

=================  ====  =====  =============  =====  ====================================================
Port               Dir   Width  Clock          Reset  Description
=================  ====  =====  =============  =====  ====================================================
laneN_rx_clk       in    1                     none   receive clock of lane N, 100 MHz +/- 300 ppm
laneN_rx_rst_n     in    1      async          none   receive reset of lane N
laneN_rx_data      in    20     laneN_rx_clk   none   two 8b/10b code groups per cycle, bit 0 first
laneN_credit       out   1      core_clk       0      one-cycle pulse, one credit granted
laneN_ack          out   1      core_clk       0      one-cycle pulse, one packet accepted (high with credit, a restart request)
a_ready            in    1      core_clk       none   side A can take a beat two cycles later
a_marker           in    32     core_clk       none   epoch marker of side A
a_marker_valid     in    1      core_clk       none   a_marker is valid
a_marker_ready     out   1      core_clk       0      one-cycle pulse, marker taken
a_valid            out   1      core_clk       0      a beat is transferred in this cycle
a_data             out   64     core_clk       0      beat data
a_addr             out   40     core_clk       0      beat address
a_kind             out   2      core_clk       0      0 DMA, 1 interrupt, 2 closing (3 does not occur)
b_*                                                   side B, the same ports as side A
core_clk           in    1                     none   core clock, 115 MHz
core_rst_n         in    1      async          none   core reset
ring_clk           in    1                     none   ring clock, 25 MHz
ring_rst_n         in    1      async          none   ring reset
ring_in_data       in    8      ring_clk       none   ring byte in
ring_in_frame      in    1      ring_clk       none   ring_in_data belongs to a frame
ring_out_data      out   8      ring_clk       0      ring byte out
ring_out_frame     out   1      ring_clk       0      ring_out_data belongs to a frame
scan_clk           in    1                     none   scan shift clock, 25 MHz
scan_mode          in    1      static         none   0 functional, 1 scan
scan_enable        in    1      static         none   1 during shift
scan_in            in    14     scan_clk       none   chain inputs, numbered as in the Specification, section 11
scan_out           out   14     scan_clk       0      chain outputs (tied to 0 before chain insertion)
=================  ====  =====  =============  =====  ====================================================

2 Partition ports
=================

The ports of ior_lane are listed in the following table. All outputs are
registered. Inputs from the top are registered at the partition pins before use,
except the clocks, the resets, the scan controls, time_gray, which feeds the
receive synchronizer and, separately, one core register, and three that pass
through logic first: ring_in_data and ring_in_frame feed the ring station's frame
decode and hop count, head_pop passes one gate to the head_valid register, and
time_high feeds the compare that enables its own pin register.

================  ====  =====  ========  =====  =====  ===================================================
Port              Dir   Width  Clock     Side   Reset  Description
================  ====  =====  ========  =====  =====  ===================================================
rx_clk            in    1                south  none   receive clock
rx_rst_n          in    1      async     south  none   receive reset, synchronized inside
rx_data           in    20     rx_clk    south  none   two code groups per cycle
credit            out   1      core_clk  south  0      credit pulse
ack               out   1      core_clk  south  0      ack pulse
core_clk          in    1                north  none   core clock, already muxed at the top
core_rst_n        in    1      core_clk  north  none   core reset, synchronized at the top
time_gray         in    32     core_clk  north  none   Gray code of time count bits 31:0
time_high         in    24     core_clk  north  none   time count bits 55:32, same register stage as time_gray
head_valid        out   1      core_clk  north  0      a head is shown
head_time         out   56     core_clk  north  0      extended stamp of the head
head_desc         out   64     core_clk  north  0      descriptor of the head
head_floor        out   56     core_clk  north  0      timestamp floor of the lane
head_floor_valid  out   1      core_clk  north  0      the lane is online and head_floor holds
head_floor_idle   out   1      core_clk  north  0      the lane sleeps, and the top bounds it from its count
head_pop          in    1      core_clk  north  none   remove the head
pay_rd_en         in    1      core_clk  north  none   payload read request
pay_rd_addr       in    9      core_clk  north  none   payload bank beat address
pay_rd_valid      out   1      core_clk  north  0      pay_rd_data holds a requested beat
pay_rd_data       out   64     core_clk  north  0      payload beat
pay_free          in    1      core_clk  north  none   release payload beats
pay_free_beats    in    6      core_clk  north  none   number of beats released, 1 to 32
ring_clk          in    1                north  none   ring clock, already muxed at the top
ring_rst_n        in    1      ring_clk  north  none   ring reset, synchronized at the top
ring_in_data      in    8      ring_clk  north  none   ring byte in
ring_in_frame     in    1      ring_clk  north  none   ring frame in
ring_out_data     out   8      ring_clk  north  0      ring byte out
ring_out_frame    out   1      ring_clk  north  0      ring frame out
scan_clk          in    1                north  none   scan shift clock
scan_mode         in    1      static    north  none   0 functional, 1 scan
scan_enable       in    1      static    north  none   1 during shift
scan_in           in    3      scan_clk  north  none   chains 0 rx, 1 core, 2 ring
scan_out          out   3      scan_clk  north  0      chains 0 rx, 1 core, 2 ring
================  ====  =====  ========  =====  =====  ===================================================

The partition has one parameter, shown in the following table.

==========  =======  ========  ========================================
Parameter   Default  Range     Meaning
==========  =======  ========  ========================================
DESC_DEPTH  8        8 to 24   entries of the descriptor queue
==========  =======  ========  ========================================

3 Lane interface
================

3.1 Receive data
----------------

laneN_rx_data is sampled at the rising edge of laneN_rx_clk. It carries two code
groups per cycle at any bit offset, with bit 0 received first. The symbols, the
alignment rule, the packet layout and the CRC are given in the Specification,
section 5. While the lane's receive reset is asserted, and in the restart wait that
follows, all symbols are dropped except a K28.3 after the guard (Specification,
section 7.2).

3.2 Credit and ack
------------------

laneN_credit and laneN_ack are one-cycle pulses on core_clk, as shown in the
following table.

======  ======  ==================================================================
credit  ack     Meaning
======  ======  ==================================================================
1       0       one credit granted
0       1       one packet accepted and delivered to the descriptor queue
1       1       restart request
======  ======  ==================================================================

The pulses follow these rules:

- At most one credit is granted every second cycle, and an ack that is owed goes out
  before a grant (an ack is owed from the cycle after its descriptor is pushed).
- An ack is pulsed for each packet pushed into the descriptor queue, in packet order.
- A restart request is sent at the end of every flush, after every consumed
  FRAMING, ORPHAN, ABORT or RESTART record and, outside a restart wait, after every
  consumed record that drops its packet (CODE, OVERFLOW, or GOOD failing the CRC,
  header or length check), but never while a flush runs. A flush follows every core
  reset, receive reset and watchdog expiry. The request is repeated 4097 core cycles
  after the last one until a K28.3 received after the guard of 72 receive cycles
  completes the restart.
- No credit is granted from the cycle in which the lane sees a receive reset, a
  watchdog expiry or the start of a flush, until the restart has completed. After a
  core reset no credit is granted before the first restart has completed.
- Acks owed for packets whose records were consumed before a restart request are
  pulsed before the request. A packet whose record is consumed after the request
  and before the restart has completed gets no ack and is not delivered.

The restart and its guard are specified in the Specification, section 7.2, and the
obligations of the adapter in the Integration Notes, section 10.

4 Side ports
============

4.1 Markers
-----------

Each side presents its epoch marker on a_marker with a_marker_valid high (b_marker
and b_marker_valid for side B). The side must hold both unchanged up to and
including the cycle in which its marker_ready is high. From the next cycle it may
drop marker_valid or present the next marker. Marker values presented up to and
including the marker_ready cycle are not used for a further release.

A marker pair is released when both markers are valid and equal and the drain has
issued the closing token of the previous epoch (Specification, section 8.2).
a_marker_ready and b_marker_ready are then high for one cycle, in the same cycle on
both sides. Counting the edge that first samples both markers valid and equal as
edge 0, marker_ready is high in the cycle after edge 2 if no earlier epoch holds the
drain. If the markers are both valid but differ, the
mismatch status is set (top register 0, bit 0), and no marker is taken until they are
equal.

4.2 Beats
---------

The side ports have a ready latency of two cycles. In the rules below, t counts core
cycles.

- a_valid is high in cycle t+2 only if a_ready and b_ready were both high in cycle t.
- A beat is transferred on both sides in each cycle in which valid is high. A side
  that held ready high in cycle t must take a beat presented in cycle t+2.
- a_valid, a_data, a_addr and a_kind equal b_valid, b_data, b_addr and b_kind in
  every cycle.
- While valid is low, data, addr and kind hold the last beat.
- During a core reset and until the first release, valid is low.
- From the first beat of an epoch to its closing beat, valid is high in every cycle
  t+2 for which both readies were high in cycle t.

A side that drops ready for one cycle therefore stops both sides for one cycle, two
cycles later. ready may change in any cycle. The delay from the markers to the first
beat of an epoch is given in the Specification, section 8.5.

4.3 Beat formats
----------------

The beats take the formats shown in the following table. For a DMA entry, k runs
from 0 to beats - 1.

=====  ===========  ==================================  ======================================================
kind   Beat         addr[39:0]                          data[63:0]
=====  ===========  ==================================  ======================================================
0      DMA beat k   address + 8k                        payload beat k of the packet
1      interrupt    address                             data[7:0] vector, data[9:8] lane, data[63:10] zero
2      closing      number of entries in the epoch      data[31:0] marker, data[63:32] beats of the epoch
                                                        before the closing beat
=====  ===========  ==================================  ======================================================

The address of a DMA beat is computed in 40 bits and wraps at 2^40. An empty epoch
gives a closing beat with addr = 0 and data[63:32] = 0.

4.4 Epoch contents and order
----------------------------

An epoch holds the descriptors written into the filling bank before its release,
including a write in the release cycle itself, and at most 256 of them. The first
epoch after a core reset holds the descriptors merged since the reset. Within an
epoch the beats appear in entry order, each DMA entry's beats in the order of k, and
then the closing beat. Epochs follow each other in release order.

While all lanes are online, the entries are in order of stamp, with ties going to
the lower lane. An offline lane's remaining entries are never placed ahead of an
older entry of an online lane, but their order against newer entries of other lanes
is not guaranteed (Specification, section 9.2). A bad packet is not delivered.

The stamp is taken by the lane's receive side from its synchronized time count. An
SOP is at the pins at the receive edge that samples the last bit of its K27.7 group.
The delay from an SOP at the pins to its stamp is the same in all lanes to within 4
core cycles while the receive clocks run, given by the bit offset of alignment, the
symbol position in the word and the synchronizer. Packets whose SOPs reach the pins
of different lanes more than 8 core cycles (70 ns) apart are therefore delivered in
the order of their SOPs, and closer ones may be delivered in either order. A receive
clock that pauses within 6 receive cycles after an SOP delays that stamp by the
pause.

5 Partition interfaces to the top
=================================

5.1 Head port
-------------

head_valid, head_time, head_desc, head_floor, head_floor_valid and head_floor_idle
are registers. The
fields of head_desc are given in the following table.

=======  ==============================================================
Bits     Field
=======  ==============================================================
39:0     address
40       type, 0 DMA write, 1 interrupt
46:41    beats (DMA 1 to 32, interrupt 0)
55:47    payload start beat in the lane's payload bank (DMA)
63:56    vector (interrupt, 0 for DMA)
=======  ==============================================================

head_pop high in cycle t while head_valid is high removes the head. The removed head
is still shown in cycle t, head_valid is low in cycle t+1, and the next head, if
there is one, is shown from cycle t+2. head_pop while head_valid is low is ignored.
head_floor never decreases while head_floor_valid is high.

head_floor_idle is high while the lane is online and its core root gate is closed,
one core cycle late: it rises in the cycle after the gate closes and is still high
in the first cycle in which the gate is open again. The lane then holds no record and no descriptor, and its receive stages have been
quiet for at least 8 receive cycles, so no stamp it takes later is older than 16
cycles before the top's time count. head_floor is not updated while
head_floor_idle is high and may be stale when it falls, which only delays the
merge. While a lane's receive root gate is closed and its core root gate open
(payload still in the bank), the snapshots carry a frozen count and head_floor does
not advance, so newer heads of other lanes wait until that payload has been
released.

5.2 Payload read port
---------------------

pay_rd_en high in cycle t with pay_rd_addr = A gives pay_rd_valid high in cycle t+3
with the beat at address A on pay_rd_data. Reads may be requested in each cycle and
are answered in order, with the same latency. pay_rd_data has no meaning while
pay_rd_valid is low. Beat k of a DMA descriptor with payload start S is at address
(S + k) mod 512.

5.3 Payload release
-------------------

pay_free high in cycle t with pay_free_beats = n releases the oldest n beats of the
bank. The top releases the beats of each DMA descriptor in the lane's descriptor
order, with n equal to the descriptor's beats, once the last beat has returned. At
the partition pins pay_free is therefore high 4 cycles after the descriptor's last
pay_rd_en, and never in the cycle of a read of the same beats.

5.4 Time count
--------------

time_gray and time_high change together once per core cycle. time_gray is the Gray
code of bits 31:0 of the 56-bit time count, and time_high is bits 55:32 in binary.
The count starts from 0 after a core reset.

6 Register ring
===============

6.1 Frame format
----------------

The ring carries frames byte by byte on ring_clk. A frame is 6 consecutive bytes with
ring_in_frame high, laid out as shown in the following table.

=====  ====================================================================
Byte   Content
=====  ====================================================================
0      hop count
1      bit 7 write, bits 6:0 register address
2      data bits 7:0
3      data bits 15:8
4      data bits 23:16
5      data bits 31:24
=====  ====================================================================

The stations are in ring order top, lane 0, lane 1, lane 2 and lane 3, then
ring_out. A station's position is 0 for the top and N+1 for lane N, and the master
addresses a station by sending its position as the hop count.

6.2 Station behaviour
---------------------

Each station delays the ring by one ring cycle. It decrements a hop count other than
0, 0xFE and 0xFF and forwards the frame, and it forwards 0xFE and 0xFF unchanged. A
station that receives hop count 0 takes the frame and performs the access in the
register's own clock domain. It then sends the frame on with hop count 0xFF, the
command byte unchanged and the data replaced by the read data (a write returns the
written data). While busy it forwards nothing and drops whole any frame that starts
in that time. A frame addressed beyond position 4 leaves the ring with its hop count
reduced by 5.

If the register's domain does not answer within 64 ring cycles, counted from the
frame's last byte at the station, the station sends the frame on with hop count 0xFE
and data 0. The first byte of that reply is launched at the 66th ring edge after the
edge that samples the frame's last byte. This happens, for example, for lane
registers 8 and 9 while the lane's receive clock is stopped. The station is idle
again within 16 ring cycles of the reply's last byte, whether or not the domain
answers later, so a domain whose clock has stopped never holds up frames for other
stations.

The request of a timed-out frame stays posted to its domain with its own command
until the domain answers it. That late answer is discarded and never completes
another frame, and a write that timed out may therefore still take effect when the
domain runs again. A domain takes a new request only once it has answered the
posted one and lowered its acknowledge. A frame for a domain that is still busy
waits for it within the same 64 ring cycles and is answered with 0xFE if the
domain stays busy, in which case it is not performed. A lane station keeps one
request for its core domain and one for its receive domain, so the lane's core
registers stay readable while its receive domain is busy. A ring reset withdraws
the posted requests. The command and write data of each domain are not cleared by
the ring reset, because they are read only with the request, so an access whose
request the register bridge had already seen may still be performed once, unchanged,
after a ring reset. An access that a stopped domain had already started before the
ring reset may then answer the first request to that domain after it.

With the register's domain clocked and out of reset, the reply starts within 16 ring
cycles of the frame's last byte, and the station is idle again within 16 ring cycles
of the reply's last byte. An access to a core register during a core reset is
answered after the reset ends or by the time-out, whichever comes first. A reset of
the register's domain after the domain has answered leaves the answer unchanged, so
the frame carries the value read before the reset.

The ring master sends one frame at a time, waits for it to return with hop count
0xFF or 0xFE, and leaves at least 2 idle ring cycles (ring_in_frame low) between
frames. A register read or write does not block traffic. Unused bits read 0. A read
of an address beyond the registers below returns 0, and a write to it is ignored.

6.3 Top registers
-----------------

The top's registers (position 0) are listed in the following table. Writes to a
counter clear it, whatever the data, and counters wrap at their width.

====  ================  ======  ======  =====  ============  ==============================================
Addr  Name              Bits    Domain  Reset  Access        Description
====  ================  ======  ======  =====  ============  ==============================================
0     status            0       core    0      R, W1C        marker mismatch, sticky
0                       1       core    0      R             an epoch is draining, from the release of an
                                                             epoch until the drain has issued its closing
                                                             token
1     epochs_released   31:0    core    0      R, W clears   releases since reset
2     beats_delivered   31:0    core    0      R, W clears   beats transferred on side A, closing beats
                                                             included
3     last_marker       31:0    core    0      R             marker of the last release
====  ================  ======  ======  =====  ============  ==============================================

A mismatch seen in the cycle of a clearing write keeps bit 0 set.

6.4 Lane registers
------------------

Each lane's registers (position N+1) are listed in the following table. An address
with bit 3 set is answered by the lane's receive domain, and any other address by
its core domain.

====  ================  ======  ======  =====  ============  ==============================================
Addr  Name              Bits    Domain  Reset  Access        Description
====  ================  ======  ======  =====  ============  ==============================================
0     core_status       0       core    0      R             reads 0
0                       1       core    0      R             online
0                       2       core    1      R             restart wait, from a restart trigger or flush
                                                             until the restart has completed
0                       15:8    core    0      R             credits reserved (R, 0 to 16)
1     packets           31:0    core    0      R, W clears   packets delivered to the descriptor queue,
                                                             wraps
2     crc_errors        15:0    core    0      R, W clears   GOOD records with a CRC mismatch, saturates
3     framing_drops     15:0    core    0      R, W clears   CODE, FRAMING, ORPHAN, ABORT and OVERFLOW
                                                             records, and GOOD records with a correct CRC
                                                             that fail the header or length check,
                                                             saturates
8     rx_status         0       rx      0      R             aligned
8                       1       rx      1      R             receive side in its restart wait
9     code_errors       15:0    rx      0      R, W clears   code errors while aligned (Specification,
                                                             section 5.1), saturates
====  ================  ======  ======  =====  ============  ==============================================

GOOD records dropped during a restart wait count in neither crc_errors nor
framing_drops. Each register is reset by the reset of its own domain, and the ring
reset clears none of them.

7 Port timing
=============

The top's port budgets are given in the following table as the external delays of
the constraints. Inputs are driven by an sg13g2_buf_4 and outputs carry 20 fF.

=======================  ============  =====  ================  ============  ====================
Ports                    Clock         Mode   Input delay       Output delay  Reference
=======================  ============  =====  ================  ============  ====================
laneN_rx_data            laneN_rx_clk  func   4.0 max, 1.0 min                clock at the pin
laneN_credit, laneN_ack  core_clk      func                     3.5 ns        mean clock arrival
a_*, b_*                 core_clk      func   4.4 ns            4.7 ns        mean clock arrival
ring_in_*, ring_out_*    ring_clk      func   16 ns             16 ns         mean clock arrival
all ports                scan_clk      shift  10 ns             10 ns         mean clock arrival
=======================  ============  =====  ================  ============  ====================

The shift budget of 10 ns is a quarter of the 40 ns period, left to the tester. The
budgets of the partition's ports are derived in the Specification, section 14.9.

8 Access after a reset
======================

Each reset input is synchronized before it is released inside the block. Counting as
edge 1 the first clock edge of the domain at which the reset input is sampled high,
the logic leaves reset after edge 2, and the first access after that is accepted.
The core reset is also asserted at a core edge. Counting as edge 1 the first core
edge at which core_rst_n is sampled low, the core registers reset after edge 2, and
a_valid, b_valid, a_marker_ready and b_marker_ready are low from that cycle on. A
beat presented before then is a normal transfer. core_rst_n must stay low for at
least 4 core cycles. The first transfers after each reset are given in the
following table.

================  =========================================================================================
Reset             First transfer
================  =========================================================================================
core_rst_n        a_ready, b_ready and the markers are first sampled at edge 3. A marker held from the reset
                  onward is taken normally. The lanes start in their restart wait and send a restart request.
laneN_rx_rst_n    symbols are dropped until the lane's restart has completed with K28.3 after the guard. The
                  first packet is sent with the first credit granted after that.
ring_rst_n        a frame whose first byte is sampled at edge 3 or later is taken. The tail of a frame cut by
                  the reset performs no access and may leave the ring as a frame of fewer than 6 bytes, which
                  the master discards. The master retries the frame after its own time-out.
================  =========================================================================================

9 Order where requests meet
===========================

The outcome where two requests meet on one resource in the same cycle is given in
the following table.

======================================  ==========================================================================
Requests                                Outcome
======================================  ==========================================================================
packer write against payload read       the read wins and the packer waits a cycle. pay_rd_valid keeps its latency
                                        of three cycles.
pay_free against payload read           pay_free is sent 4 cycles after the last read of the descriptor, so it
                                        never meets a read of the same beats
merge write against epoch bank swap     the write goes to the bank that was filling and belongs to the released
                                        epoch, and it is counted in that epoch's closing beat
drain read against swap-cycle write     the write is made at the swap edge and the read one edge later, so they
                                        never meet on the bank port
marker pair against a draining epoch    the pair is not released until the drain has issued the closing token of
                                        the previous epoch. marker_ready stays low and the markers wait. The
                                        closing beat may still be in the drain FIFO at the release.
marker compare against a release        compares in the swap cycle and the 2 cycles after it are ignored
ring access against traffic             the order is free. A counter read returns its value from some cycle
                                        during the access, and a counter cleared in the cycle of an increment
                                        reads 0 or 1 afterwards.
queue pop against push                  both take effect. A push into an empty queue shows as the head two cycles
                                        later at the earliest.
credit against ack                      an owed ack goes first, and the credit follows in a later cycle. An ack
                                        is owed from the cycle after its descriptor is pushed.
restart request against ack             acks owed for consumed packets go first, then the request
restart request against flush           the request waits for the end of the flush, which sends one
mismatch clear against new mismatch     the status bit stays set
two lanes eligible in the merge         possible only with an offline lane, and the order is free (section 4.4)
======================================  ==========================================================================
