..
   ===========================================================================
   specification.rst   Gamelan-IOR block specification
   ===========================================================================

#########################
Gamelan-IOR Specification
#########################

1 Overview
==========

Gamelan-IOR is the inbound I/O replicator of a dual-lockstep rail-interlocking
computer. It receives four 8b/10b serial lanes from I/O adapters, checks and
stamps each packet, orders the descriptors of the four lanes by timestamp into
epochs and delivers each epoch to the two processor sides, A and B. Both sides
receive identical beats in the same order and in the same cycle, and a stall on
either side holds both. An epoch is released when both sides present the same
epoch marker, which is their instruction-count boundary.

The block is built in IHP SG13G2 for a core clock of 115 MHz. It is made of four
copies of one hardened lane partition and a top, planned at about 62,000 standard
cells and 10 SRAM macros in all. The timing targets apply at the slow corner
(1.08 V, 125 C) with 5% OCV, and hold is also checked at the fast corner. Where this
specification and the requirements differ, the requirements apply.

The ports, registers and the timing seen at the pins are given in the Gamelan-IOR
Interface Specification. Chip-level obligations are given in the Gamelan-IOR
Integration Notes, and the model checking of the epoch protocol and the drain in
the Gamelan-IOR protocol models.

2 Levels and instances
======================

The design has the two levels shown in the following table. Their names are used
unchanged in the RTL, the constraints, the flow and the sign-off configuration.

==============  ========  ==================  ============  ==============
Level           Module    Instances           Sign-off      Planned cells
==============  ========  ==================  ============  ==============
lane partition  ior_lane  u_lane0 to u_lane3  ior_lane      13,000 each
top             ior_top   (top)               ior_top       10,000
==============  ========  ==================  ============  ==============

The partition is hardened once and placed four times. The copies are identical and
carry no strap, and the register ring addresses them by position. Instance u_laneN
receives lane N. The partition has one parameter, DESC_DEPTH, the depth of its
descriptor queue. It is 8 in the RTL, and any value from 8 to 24 is supported
(section 14.3). Partition units are named ``lane_*``, top units ``top_*``, and the
wrappers that hold kit cells, synchronizers and SRAMs ``ior_*``. The measured sizes
are given in section 14.10.

3 Clocks and modes
==================

The block has the clocks listed in the following table. The SDC clock names are
the port names, and all functional clocks are asynchronous to each other.

=============  ==========  ===============  ===========  ==========================================================
Clock          Pin         Period           Setup unc.   Sinks
=============  ==========  ===============  ===========  ==========================================================
core_clk       top, north  8.696 ns         0.26 ns      top and the core side of each partition, all SRAM ports but the elastic buffer write ports
laneN_rx_clk   top, south  9.997 ns         0.30 ns      receive front end and elastic buffer write port of lane N (partition port rx_clk)
ring_clk       top, north  40 ns            0.8 ns       ring stations of the top and of each partition
scan_clk       top, north  40 ns            0.8 ns       all clock roots, in shift mode only
=============  ==========  ===============  ===========  ==========================================================

The receive clock is 100 MHz with a tolerance of 300 ppm, and its period is
constrained at the fast end. Hold uncertainty is 50 ps for all clocks.

Two timing modes are defined, as shown in the following table.

=====  =========  ===========  ===================================================================
Mode   scan_mode  scan_enable  Clocks
=====  =========  ===========  ===================================================================
func   0          0            core_clk, laneN_rx_clk, ring_clk, all asynchronous
shift  1          1            scan_clk at 25 MHz on all roots, reset synchronizers bypassed
=====  =========  ===========  ===================================================================

Each clock root is switched to scan_clk by a clock mux beside its pin. The core
and ring muxes (u_core_clock_mux, u_ring_clock_mux) sit in the top next to their
pins. The receive mux (u_rx_clock_mux) sits in each partition next to its rx_clk
pin and counts in the partition's receive insertion delay. The top drives each
partition's scan_clk pin from the core clock after u_core_clock_mux, through a
clock gate that only scan_mode opens. The gate takes its clock from the input of
the buffer that drives the partition's core_clk pin, so both pins are one cell
after the same net. In scan mode the receive tree then starts where the
partition's core tree does, as the partition's shift constraints assume.

4 Data flow
===========

4.1 Lane partition
------------------

A packet passes through the partition units in the order of the following table.

===============  ==========  ===============================================================================
Unit             Clock       Function
===============  ==========  ===============================================================================
lane_align       rx          finds the comma in the 20-bit word and aligns two 10-bit symbols per cycle
lane_decode      rx          two 8b/10b decoders with running disparity and code-error flags
lane_time_sync   rx          two-flop synchronizer on time_gray, then Gray to binary
lane_rx_frame    rx          drops skips, frames packets, packs four data bytes per word, writes one record per
                             packet, keeps the restart wait and its guard
lane_elastic     rx / core   256x32 two-port SRAM and 16-entry record queue with Gray pointers, floor snapshot,
                             flush handshake and watchdog
lane_parse       core        stamp extension, CRC-32 at 32 bits per cycle, header and length check, lane floor
lane_desc_queue  core        DESC_DEPTH descriptors, each a 56-bit stamp and a 64-bit descriptor, in flops
lane_payload     core        packs payload into 64-bit beats, 512x64 single-port bank used as a ring buffer
lane_credit      core        credit, ack and restart request, registered beside the south pins
ring_station     ring        register access for the lane, with bridges into the core and receive domains
===============  ==========  ===============================================================================

The receive side aligns and decodes the symbols, drops skips and writes the data
bytes of a packet into the elastic buffer as they arrive, four bytes per word. At
the end of each packet it writes one record (stamp, word count, status) into the
record queue. The stamp is the low 32 bits of the synchronized time count at the
start of packet.

The core side reads a record once all its words are readable, then reads the
words at up to one per core cycle. It checks the CRC, the header and the length,
packs the payload words in pairs into 64-bit beats for the payload bank and, for a
good packet, pushes one descriptor into the queue and pulses ack. The payload of a
bad packet is discarded by rolling the payload write pointer back. The head of the
queue, the lane floor and the payload read port face the top on the partition's
north edge.

The payload bank has a single port. Reads from the top always take it, and the
packer writes only in cycles without a read. While the packer waits, its input
collects in the elastic buffer, which is sized for the longest run of reads
(section 14.1).

4.2 Top
-------

The top units are listed in the following table.

====================  ======================================================================================
Unit                  Function
====================  ======================================================================================
top_time_count        56-bit time count, one step per core cycle, with a Gray copy of bits 31:0
top_time_tap          one register stage of the time count beside each partition's pins (four copies)
top_merge             pops the oldest eligible lane head and writes one entry into the filling epoch bank
top_epoch             two 256x64 single-port banks, one filling and one draining, swapped at release
top_boundary          captures both markers, releases the closed epoch, flags a marker mismatch
top_drain             reads entries ahead, issues one token per cycle, fetches payload from any lane, keeps the
                      drain FIFO and the beat register at the centre
top_side              ready register, two-entry skid and output registers of one side, placed twice (A west,
                      B east)
ring_station          register access for the top, first station on the ring
====================  ======================================================================================

The merge writes descriptors into the filling bank in timestamp order. At a
release the banks swap, and the drain turns the entries of the closed epoch into
beats, fetching DMA payload from the lanes' payload banks. After the last entry of
an epoch the drain adds one closing beat. The beats pass through the drain FIFO to
the output registers of both sides, which load together under one enable.

5 Lane link format
==================

5.1 Symbols
-----------

Each receive clock cycle carries two 10-bit 8b/10b code groups on rx_data[19:0],
bit 0 being the earliest received bit. The code is that of IEEE 802.3 clause 36,
and the running disparity starts negative and is checked. A code group is received
in the order a, b, c, d, e, i, f, g, h, j. After alignment a symbol is held as
sym[9:0] with sym[0] = a to sym[4] = e, sym[5] = i, sym[6] = f, sym[7] = g,
sym[8] = h and sym[9] = j.

The symbols used on the link are listed in the following table.

===========  =================================================================
Symbol       Meaning
===========  =================================================================
K28.5        skip, used for idle and alignment (carries the comma)
K27.7        start of packet (SOP)
K29.7        end of packet (EOP)
K28.3        credit restart acknowledge from the adapter
Dxx.y        data byte
other        code error (invalid code group, disparity error, or a K symbol with
             no meaning on the link)
===========  =================================================================

The word boundary may sit at any bit offset. The lane is aligned at an offset when
three consecutive words that contain a comma (abcdeif = 0011111 or 1100000) have it
at that offset (mod 10) and no comma is found at another offset. Alignment is lost
when a comma is found at another offset, or when three consecutive words each hold
a code error. A loss of alignment forces a credit restart (section 7.2).

The code error counter (lane register 9) counts code errors while the lane is
aligned. A known K symbol in the wrong place is not a code error. It marks the
packet's record instead, as listed below.

- K28.3 inside a packet makes the packet a CODE record.
- SOP inside a packet ends the first packet as a FRAMING record, or as a CODE record
  if it also holds a code error (section 5.3), and starts the next.
- EOP or K28.3 outside a packet ends an orphan run, and is otherwise dropped.

Skips may appear between packets and inside a packet. A skip inside a packet is
dropped and does not end it.

5.2 Packet
----------

A packet is the byte sequence between SOP and EOP. Multi-byte fields are
little-endian. The packet is laid out as shown in the following table.

===============  ============  ==============================================================
Bytes            Field         Content
===============  ============  ==============================================================
0 to 7           header H      H[7:0] type, H[15:8] beats, H[23:16] vector, H[63:24] address
8 to 7+8*beats   payload       beat k in bytes 8+8k to 15+8k, as a 64-bit word
last 4           CRC-32        over header and payload
===============  ============  ==============================================================

The header fields take the values in the following table. Any other value is a
header error.

=======  ==============  ===========  ===========  ====================
Type     Meaning         beats        vector       address
=======  ==============  ===========  ===========  ====================
0x01     DMA write       1 to 32      0            target of beat 0
0x02     interrupt       0            0 to 255     target of the beat
=======  ==============  ===========  ===========  ====================

The CRC is the IEEE 802.3 CRC-32 (reflected, polynomial 0x04C11DB7, initial value
0xFFFFFFFF, final XOR 0xFFFFFFFF), sent little-endian. A packet therefore has
12 + 8 x beats bytes, which is 3 + 2 x beats words of 32 bits. The longest packet
is 268 bytes (67 words), and with its SOP and EOP it takes 135 receive cycles.

The adapter sends a packet only while it holds a credit and spends one credit per
packet.

5.3 Receive records
-------------------

Records pass from the receive side to the core side through the record queue in
the order written. A packet's record is written after its last data word. The
record holds the fields in the following table.

=======  ====  ================================================================
Field    Bits  Content
=======  ====  ================================================================
stamp    32    binary synchronized time count at the SOP
words    7     words written to the elastic buffer for this record (0 to 127)
status   3     one of the codes below
=======  ====  ================================================================

The status codes are given in the following table, with what the core side does
when the parser consumes each record. A restart marked "outside a wait" is started
only when the record is consumed while no credit restart is under way (section 7.2).

====  ===========  ====================================================================  =========================================
Code  Status       Cause                                                                 Core side
====  ===========  ====================================================================  =========================================
0     GOOD         SOP to EOP without code error, a whole number of words, at most 268   check header, length and CRC, then
                   bytes                                                                 deliver, or drop, then credit restart
                                                                                         outside a wait
1     CODE         code or disparity error, unknown K symbol or K28.3 inside the         drop, then credit restart outside a wait
                   packet, or a packet cut by a restart request
2     FRAMING      EOP not on a word boundary, SOP inside a packet (ends the first       drop, then credit restart
                   packet, the new SOP starts the next), or an empty packet (SOP
                   followed at once by EOP or SOP)
3     ORPHAN       run of data symbols outside a packet, ended by the next SOP, EOP or   drop, counts as one packet, then credit
                   K28.3 (words = 0, nothing written)                                    restart
4     ABORT        packet longer than 268 bytes, or not ended by its 384th symbol        drop, then credit restart
                   (section 14.2)
5     RESTART      alignment lost, or a record lost because the record queue was full    credit restart
                   (no packet)
6     RESTART_ACK  K28.3 received after the guard of the restart wait                    restart complete if fresh (section 7.2)
7     OVERFLOW     elastic buffer or record queue full during the packet                 drop, then credit restart outside a wait
====  ===========  ====================================================================  =========================================

Skips and code errors inside an orphan run are dropped and do not end it. One
packet with a damaged SOP thus yields exactly one ORPHAN record. A packet in progress
with at least one data byte when the receive side sees a restart request is cut
with a CODE record. An orphan run cut in the same way writes nothing.

A packet that holds both a code error and an SOP inside it ends as a CODE record,
because the code check comes first. Both records start a credit restart, so the
adapter's count stays right either way.

6 Timestamps and the floor
==========================

6.1 Time count and stamps
-------------------------

top_time_count holds a 56-bit binary count that steps once per core cycle and
starts from 0 after a core reset. Bits 31:0 are converted to Gray code and, with
bits 55:32 in binary, registered once more beside each partition's pins. These
registers drive time_gray and time_high. The receive side synchronizes time_gray
in two flops, converts it to binary and stamps packets with it. The core side of
the partition registers time_gray and time_high together, which gives its 56-bit
count ``now``.

The receive side keeps only 32 bits. A 32-bit count wraps every 37.3 s, and a
comparison modulo 2^32 is valid only within half of that (18.7 s). To avoid this,
the core side extends each 32-bit stamp to 56 bits as

   ext = now - ((now[31:0] - stamp) mod 2^32)

The result is exact while a stamp is less than 2^32 cycles old when it is extended,
which holds because stamps and snapshots are extended within microseconds of being
taken. Everything the merge sees (head_time, head_floor) is 56 bits wide and is
compared as a plain unsigned number. The 56-bit count wraps after 19.8 years of
operation.

After a core reset the count restarts from 0, which is not a Gray step. The
receive side therefore ignores SOPs for 8 receive cycles after a flush, and in
practice the restart wait that follows covers this.

6.2 Floor
---------

The merge needs, for each lane, a floor below which no new descriptor can appear at
that lane's head. head_floor is the first of the following that exists:

- the stamp of the head, while head_valid is high
- the stamp of the oldest descriptor being written or packet being parsed
- the stamp of the oldest visible record
- the extended receive floor rx_floor

The receive side offers rx_floor continuously. It is the stamp of the packet in
progress if there is one, else its synchronized time count. A snapshot crosses to
the core side by a four-phase request and acknowledge, together with the record
write pointer taken at the same receive edge. A record written after that edge
belongs to the packet then in progress, whose stamp is the floor, or to a later
packet with a larger stamp. A record written before it can be older than the floor.

The core side therefore applies a snapshot only once its synchronized record write
pointer has reached or passed the carried pointer. The pointers count modulo 64 for
the 16 entries, so the test is a difference below 32. An equality test would miss
the pointer whenever records keep arriving during the handshake, and the floor would
then stall until the watchdog takes the lane offline. The reasoning is given in the
Gamelan-IOR protocol models, section 6.

head_floor never decreases while the lane is online, so a delayed copy is always
safe and only delays the merge.

A lane whose core root gate is closed (section 12) holds no record and no
descriptor, and its receive stages have been quiet for at least 8 receive cycles.
It raises head_floor_idle, and the merge then bounds it by the top's time count
less IDLE_LAG (16 cycles) in place of head_floor. A packet that starts at the pins
is stamped with a count that lags the top's count by about 5.5 core cycles (the
Gray register, the time tap, two synchronizer flops and the binary register) and
taken 6 receive edges after its first word enters the input register. The
first word changes the input register's window, which opens the receive root gate
and sets rx_awake_q. That level crosses to the core side in two flops and drops
head_floor_idle one cycle later, about 5.2 core cycles after the word. The stamp
is therefore at least count - 1 of the cycle in which the merge last sees the lane
idle, which IDLE_LAG covers with 10 cycles of margin. The floor pipeline then
restarts from its held values, and its floor is stale until the next snapshot
applies, which again only delays the merge. head_floor_valid is low while the lane is offline
(section 9.2). After a core reset head_floor starts from the extended rx_floor once
that is valid.

7 Credits
=========

7.1 Grant rule
--------------

A credit stands for one descriptor queue entry and 32 beats of payload space.
lane_credit keeps R, the number of credits granted and not yet consumed. A record
consumed by the parser ends one credit, whatever its status, except RESTART and
RESTART_ACK. R does not go below zero. A credit is granted, as a one-cycle pulse on
``credit``, when no restart is pending and

   used_entries + R < DESC_DEPTH   and   used_beats + 32 x (R + 1) <= 512

with at most one grant every second cycle. used_entries counts descriptors in the
queue and used_beats counts payload beats from their write until their release by
pay_free. ``ack`` pulses once for each descriptor pushed. credit and ack are high
together only for a restart request. A pending ack goes out before a grant.

No credit is granted from the cycle in which the core side sees a receive reset, a
watchdog expiry or the start of any flush, until the restart that follows has
completed.

Because a packet's unused reservation returns when its record is consumed, all
queue entries can be used at any DESC_DEPTH from 8 to 24 (section 14.3).

7.2 Credit restart
------------------

A credit restart clears the credit count at both ends of the link. It is started by
the following events:

- the end of the flush that follows a receive reset, a core reset or a watchdog
  expiry
- a consumed FRAMING, ORPHAN, ABORT or RESTART record
- outside a restart wait, a consumed record that drops its packet: CODE and
  OVERFLOW records, and GOOD records that fail the CRC, header or length check

A data symbol corrupted into an SOP, or a lost SOP or EOP, would otherwise leave the
adapter's packet count one off in either direction, and FRAMING, ORPHAN, ABORT and
RESTART records are the ones such faults produce. The adapter counts each ack against
its oldest packet not yet acknowledged, so a packet dropped without an ack would leave
its count one off. A CODE, OVERFLOW or failed GOOD record consumed during a restart
wait starts no new restart, because the restart under way already voids its packet.

On a trigger the lane stops granting and sends a restart request, one cycle with
credit and ack both high. Acks still owed for pushed descriptors are pulsed before
it. No request is sent while a flush runs, because the end of the flush sends one.
The request is repeated 4097 core cycles (35.6 us) after the last one until the restart has
completed, and each request, repeats included, toggles a signal toward the receive
side.

On each toggle the receive side cuts the packet in progress (section 5.3), enters
the restart wait again and ignores K28.3 for 72 receive cycles. The guard covers the
adapter's round trip of less than 64 receive cycles at the pins, the six-cycle
symbol pipeline ahead of the framing stage and 2 cycles of margin. Only a K28.3 seen
while aligned after the guard writes a RESTART_ACK record and ends the wait. The
core side accepts a RESTART_ACK record only if its stamp is at least 32 core cycles
later than the latest request. An acknowledge of an older request is stamped within
a few cycles of the newer request and is dropped. The receive side's guard of 72
receive cycles is 83 core cycles, so a fresh acknowledge always passes. When a
RESTART_ACK is accepted, R is set to zero and granting resumes.

From a request to the RESTART_ACK that completes it, every record the parser
consumes is dropped, good packets included. A good packet dropped in this way gets
no ack, is not delivered and is not counted in the lane registers. A restart therefore voids
exactly the credits the adapter held and the packets it sent without an ack before
the request. The adapter's obligations are listed in the Gamelan-IOR Integration
Notes, section 10.

Because a core reset and a receive reset both end in a flush, any reset of a
lane's logic ends in a credit restart. The adapter's count is therefore cleared by
the same handshake whichever domain was reset, and a credit can no longer be
granted twice (DR-4). A lane leaves reset in its restart wait, and the guard makes
start-up training about 78 receive cycles longer.

8 Epoch protocol
================

8.1 Merge
---------

Each core cycle top_merge may pop lane i when all of the following hold:

- head_valid of lane i is high and lane i was not popped in the last 2 cycles
- no lane was popped in the last cycle
- for each other lane j that has a bound, head_time of lane i is at most the
  bound of lane j, and strictly below it for j < i (ties go to the lower lane)
- the filling epoch bank holds fewer than 256 entries

A lane's bound is the top's time count less IDLE_LAG while head_floor_idle is high
(section 6.2), else its head_floor while head_floor_valid is high. A lane whose
floor is invalid but which still shows a valid head bounds the other lanes by that
head_time. The idle bound is registered in the merge while it runs, so a value
left from an earlier spell is older and only delays a pop. A lane's next head and floor show two cycles after its pop, and until
then its stale floor holds the other lanes back. While all lanes are online the
merge therefore pops at most once every 3 core cycles, and at most one lane is
eligible, so the order is fixed by the rule. The rate is derived in section 14.4.

The popped descriptor is written into the filling bank one cycle after the pop, as
one 64-bit entry laid out as in the following table.

=======  ================================================================
Bits     Content
=======  ================================================================
39:0     address
40       type (0 DMA write, 1 interrupt)
46:41    beats (DMA 1 to 32, interrupt 0)
55:47    payload start beat (DMA), or {0, vector} (interrupt)
57:56    lane
63:58    0
=======  ================================================================

Because each lane stamps its packets from its own synchronized count, the order is
exact only for packets whose SOPs are far enough apart, as given in the Gamelan-IOR
Interface Specification, section 4.4.

8.2 Markers and release
-----------------------

top_boundary registers each side's marker and marker_valid at its own edge and
compares them at the centre in the next cycle. The closed epoch is released when
both markers are valid and equal and the draining bank is empty, which means the
drain has issued the closing token of the previous epoch. The closing beat itself
may still be in the drain FIFO. At the release the banks swap. A merge write in the
swap cycle goes to the bank that was filling and belongs to the released epoch.
marker_ready pulses for one cycle on both sides together.

The registered markers are stale for the cycles in which the sides have not yet
seen marker_ready, and the compare is ignored then. busy rises only at the edge
that ends the swap cycle, so without this window the compare in the swap cycle would
release the same marker again. The compare is ignored in the swap cycle and the 2
cycles after it, which are the compares of the markers captured at edges 1 to 3 of
section 8.5. Marker values presented up to and including the marker_ready cycle are
therefore never used for a further release.

Two valid markers that differ set the sticky mismatch status (top register 0), and
no marker is accepted until they are equal.

8.3 Drain
---------

top_drain turns the entries of the draining bank into tokens, one for each DMA
beat, one for each interrupt and one closing token for the epoch. At most one token
is issued per core cycle, in entry order, whatever the lanes of the entries. The
drain is built as follows.

- At the swap it reads entry 0 before the entry count is known, and drops the
  result when the epoch is empty. Further entries are read while the reads in
  flight and the entries held number fewer than 4, counted from registers. The read
  loop takes 4 cycles from decision to a usable entry, so a read-ahead of 4 sustains
  one single-beat entry per cycle.
- A token is issued only when the registered count of full and reserved slots of
  the drain FIFO is below 8, and it takes its slot at issue. The FIFO has 8 slots.
- A DMA token raises pay_rd_en of the entry's lane with pay_rd_addr = (start + k)
  mod 512. Each lane returns payload 3 cycles after the request is at its pin, so
  returns arrive in issue order and at most one per cycle, with up to 4 requests in
  flight over any lanes. A tag pipeline beside the requests carries the slot, the
  lane and a DMA flag.
- Every token completes 4 cycles after issue, whatever its kind. DMA data are
  written into the slot then. Interrupt and closing slots are written at issue and
  marked complete at the same stage, so an interrupt never overtakes the payload of
  the entry behind it.
- The closing token takes the marker, the beat count and the entry count of its
  epoch into its slot at issue, because the closing tokens of two back-to-back empty
  epochs can be in flight together.
- The FIFO pops in order, and only a complete head slot.
- pay_free with the entry's beat count goes to the lane when the entry's last beat
  has returned to the top, 4 cycles after the entry's last pay_rd_en.
- done is a registered one-cycle pulse in the cycle after the closing token was
  issued. busy in top_epoch falls at the edge after done, so the next epoch can be
  released while the closing beat is in the FIFO, and its tokens queue behind it.

A DMA entry of n beats gives n beats of kind 0, an interrupt entry one beat of kind
1 and the closing token one beat of kind 2, which carries the marker, the number of
entries and the number of beats of the epoch. An empty epoch drains as its closing
beat alone. The beat formats are given in the Gamelan-IOR Interface Specification,
section 4.3.

8.4 Side ports and the common stall
-----------------------------------

Both side ports have a ready latency of two cycles. Each side's ready is registered
at its own edge. The enable of the output registers is the AND of both registered
readies, computed twice, once beside each edge, from its own registered ready and
the other side's registered ready carried across the die. The valid register loads
every cycle with the enable ANDed with beat availability, while data, address and
kind load only with a beat and hold otherwise. valid in cycle t+2 is therefore high
only if both readies were high in cycle t, and a side accepts a beat exactly when
valid is high. Both sides show identical valid, data, addr and kind in every cycle.

Every signal between the centre and an edge has a register at each end, so the
centre sees the enable of cycle t in cycle t+1. At the onset of a stall two beats
are already on their way to the edges, one in the centre's beat register L and one
that L loads in the first stall cycle. Each edge therefore has a two-entry skid. An
edge loads its output register from the skid first and from L otherwise, and while
the enable is low it places the beat from L in the skid.

The centre does not pop the FIFO on its delayed enable, because that leaves a
one-cycle bubble inside an epoch after a stall (Gamelan-IOR protocol models, section
5). It keeps a copy of the skid count of the edges, updated from the delayed enable
as

   skid(t) = skid(t-1) + L(t-1) - (en(t-1) and skid(t-1) + L(t-1) > 0)

and loads L when skid + L < 2 and the FIFO head is complete. With a one-entry skid
this rule gives half rate.

Each copy of the enable stays local and drives the load enables of its edge's output
registers. The crossing of the other side's ready is budgeted in section 14.8. The
cycle-level rules at the ports are in the Gamelan-IOR Interface Specification,
section 4.2.

8.5 Marker to first beat
------------------------

The requirements allow at most 12 core cycles from the epoch marker to the first
beat, without contention. The following table counts core edges from edge 0, at
which both markers are first captured valid and equal, for an epoch whose first
entry is a DMA write, with both readies held high and no older epoch in the drain.

====  ================================================================================
Edge  Register loaded
====  ================================================================================
0     markers captured at the west and east edges
1     compare and release at the centre (swap pulse)
2     marker_ready at both edges, epoch bank swap, drain read of entry 0 registered
      (speculative)
3     epoch bank samples the address
4     bank data registered in the entry buffer (about 5.2 ns access)
5     first token issued, payload request (pay_rd_en, pay_rd_addr) registered toward
      the lane and a drain FIFO slot reserved
6     partition pin register
7     payload bank read (about 6.4 ns access)
8     partition data register (pay_rd_valid, pay_rd_data)
9     data in the drain FIFO slot, a full cycle for up to 2 mm of wire to the centre
10    centre beat register L
11    output registers of both sides, a_valid and b_valid high
====  ================================================================================

The first beat is presented after edge 11, one cycle inside the limit of 12. An
epoch whose first entry is an interrupt takes the same 11 edges, because every token
completes 4 cycles after issue. An empty epoch issues its closing token at edge 3,
and its closing beat is presented after edge 9.

The read of entry 0 at edge 2 cannot meet the swap-cycle merge write on the single
bank port, because that write is made at edge 2 and the bank samples the read at
edge 3.

9 Resets
========

9.1 Reset of one domain
-----------------------

Each clock domain has its own reset, released through a synchronizer in that domain.
The core reset is synchronized once at the top by u_core_reset_sync, which asserts
and releases its output at a core clock edge. The output drives the core_rst_n
input of each partition and reaches every core register, timed as recovery and
removal. Both side edges therefore drop valid and marker_ready in the same cycle
(DR-7). The ring reset is synchronized once at the top and passed to the
partitions. The receive reset of each lane is synchronized inside the partition
(u_rx_reset_sync) on the muxed receive clock. The ring and receive synchronizers
assert at once and release at a clock edge.

A reset ends when its synchronizer releases the logic, as given in the following
table. Edges are counted on the domain's own clock.

==========  ===================================================  ===================================================
Reset       Takes effect                                         Ends
==========  ===================================================  ===================================================
core_rst_n  two core edges after core_rst_n falls                two core edges after core_rst_n rises
ring_rst_n  when ring_rst_n falls                                two ring edges after ring_rst_n rises
rx_rst_n    when rx_rst_n falls                                  two receive edges after rx_rst_n rises
==========  ===================================================  ===================================================

The first access after a reset ends is accepted. core_rst_n must be held low for at
least 4 core cycles.

The following table states what a reset of one domain alone does, and what the
lane watchdog does.

====================  ===========================================================================================
Reset                 Effect
====================  ===========================================================================================
laneN_rx_rst_n        Lane N loses alignment and drops the packet in progress. Its receive pointers go to zero, and
                      its receive side enters the restart wait and waits for the flush. The core side sees the
                      synchronized reset, stops granting, takes the lane offline and flushes the elastic buffer.
                      Complete descriptors and payload already in the lane are kept and delivered. After the flush
                      the lane sends a restart request, and it returns online at the first floor snapshot applied
                      after the flush. Lane registers 8 and 9 reset.
core_rst_n            All core registers reset: lane queues, payload pointers, credit state, parser, merge, epoch
                      banks, boundary, drain, side registers and the time count. Descriptors and payload held in
                      the block are lost. a_valid, b_valid, a_marker_ready and b_marker_ready drop in the same
                      cycle. Each lane leaves reset in its restart wait, and its flush handshake starts in the
                      request state, so all receive sides drop their packets in progress and enter the restart
                      wait. Each lane then sends a restart request, which voids the credits the adapter still
                      holds. Core-domain counters and the mismatch status clear.
ring_rst_n            Only frames on the ring are lost. Registers and counters live in the domain that uses them
                      and keep their values. A station takes a frame from the first ring cycle after its reset
                      ends. The tail of a frame cut by the reset is taken as a short frame and performs no access.
                      The reset withdraws the posted requests, but the station's command and data registers have
                      no reset, so an access whose request a register bridge had already seen may still be
                      performed once after it.
watchdog              No reset. After 256 core cycles without a floor snapshot, lane N goes offline and flushes as
                      after its receive reset, but its receive side keeps its alignment (section 9.2).
====================  ===========================================================================================

No port accepts a transfer while the logic behind it is in reset. During a core reset
the side ports show valid and marker_ready low and ignore the markers, and credit and
ack stay low. During a receive reset rx_data is ignored. During a ring reset
ring_out_frame is low and frames on ring_in are dropped. In shift mode the reset
synchronizers pass their raw inputs, controlled by scan_mode.

9.2 Offline lane
----------------

The core side counts core cycles since the last floor snapshot it received. When 256
cycles pass, or when the synchronized receive reset is asserted, the lane goes
offline. head_floor_valid drops and a flush is requested. The lane then no longer
holds back the merge by its floor. Descriptors and payload already complete in the
lane are kept and delivered, and the records left in the elastic buffer are
discarded by the flush. If the receive clock has stopped, the flush waits for it to
run again. The lane comes back online at the first floor snapshot applied after the
flush.

While all lanes are online, descriptors enter the epoch banks in stamp order with
ties to the lower lane. An offline lane that still shows a head bounds the other
lanes by that head's stamp, so its remaining descriptors are never written ahead of
an older descriptor of an online lane. In the cycle between two heads of an offline
lane that lane gives no bound, so another lane may pass with a newer descriptor, and
the order of an offline lane's descriptors against newer ones of other lanes is not
guaranteed.

A ring access to lane register 8 or 9 of a lane whose receive clock has stopped is
answered by the station's time-out (Gamelan-IOR Interface Specification, section
6.2), and the other registers of the lane stay readable. This holds whatever point
of the access the clock stopped at, with the acknowledge high or low. The other
stations keep answering, and the first access after the clock runs again gets its
own answer, never the late one.

10 Clock-domain crossings
=========================

Each crossing uses a synchronizer wrapper. Multi-bit values cross only as Gray
counts or behind a request and acknowledge handshake that holds the data stable. The
crossings are listed in the following table.

===============================  ============  ==================================================
Signal                           Direction     Method
===============================  ============  ==================================================
time_gray[31:0]                  core to rx    Gray count, two-flop synchronizer in lane_time_sync
elastic buffer write pointer     rx to core    Gray count, two-flop synchronizer
elastic buffer read pointer      core to rx    Gray count, two-flop synchronizer
record queue pointers            both ways     Gray counts modulo 64, two-flop synchronizers
record array                     rx to core    read after the synchronized pointer shows the entry
rx_floor and record pointer      rx to core    four-phase handshake, data held
flush_req, flush_ack             both ways     single bits, two-flop synchronizers
receive reset seen by the core   rx to core    single bit, two-flop synchronizer
restart request toggle           core to rx    single bit, two-flop synchronizer
ring register access             ring to core  four-phase handshake, data held (ior_reg_bridge)
ring access to registers 8, 9    ring to rx    four-phase handshake, data held (ior_reg_bridge)
reset release                    per domain    reset synchronizer in the destination domain
===============================  ============  ==================================================

Elastic buffer data cross through the two-port SRAM and are read only after the
write pointer that covers them has been synchronized. The ring station's command and
data registers have no reset. A ring reset withdraws a request but leaves its command
stable under a register bridge that has already seen it. Each crossing path is bounded
by set_max_delay 6.0 ns with -ignore_clock_latency and has its hold check removed.
The bits of a Gray bus must also arrive within 2.0 ns of each other, measured as
launch clock arrival plus data delay minus capture clock arrival, at the slow and
fast corners. The split of these budgets between the levels is derived in section
14.5.

11 Scan
=======

Scan ports are declared in the RTL, which ties the scan outputs to 0. Chains are
inserted after synthesis, one per clock tree in each partition, and no chain crosses
between trees. The chains are numbered as shown in the following table.

============  ==========================  =================================
Level         Index                       Chain
============  ==========================  =================================
partition     0, 1, 2                     rx, core, ring
top           3N, 3N+1, 3N+2              rx, core and ring chain of u_laneN
top           12                          top core chain
top           13                          top ring chain
============  ==========================  =================================

The top passes scan_in and scan_out of indices 0 to 11 to the partitions, and
scan_clk, scan_mode and scan_enable to all partitions. Clock gates take
SCE = scan_mode.

In shift mode every port of the top has 10.0 ns outside the block and must hold
0.0 ns after the mean scan clock arrival. Because that arrival is about 4.3 ns into
the cycle at the slow corner, the receive chains' scan outputs need about 1.5 ns of
hold delay at the top. The partition's timing view launches them from its rx_clk
pin, which the top's shift constraints clock at the lane clock ports, about 2 ns
ahead of the receive tree's real start at the partition's scan_clk pin (section 3).
Flat timing of the shift mode sees the real arrival. In the
functional mode nothing drives or samples the scan ports, and they keep 2.0 ns
outside the block only so that every port stays timed. With the partition's 5.2 ns
there, the receive chains' outputs missed setup by 1.6 ns once the shift mode's hold
delay was in.

12 Clock gating and idle power
==============================

Idle standard-cell power must be at most 15% of the power at full load. Idle means
trained lanes that send skips only, with both sides parked at a boundary. Because the
clock trees are most of what remains at that load, each unit that is idle then has a
clock gate at its root (ior_clock_gate, an sg13g2_slgcp_1 with SCE from scan_mode).
Synthesis adds a gate (sg13g2_slgcp_1, SCE on scan_mode) for every register enable
shared by at least 4 registers. The kit has no enable flop, and a gate costs less
area than the enable multiplexers of 4 registers. The root gates count in the
insertion budgets of section 14.6.

Each partition has two root gates, one behind the receive clock mux and one at the
core_clk pin. The gates of the units and of synthesis sit below them, so a closed
root gate stops the tree above the unit gates as well, which at idle was most of the
clock power (section 12.1).

The receive root gate leaves the input register, the reset and request
synchronizers, the flush answer and the floor snapshot requester on the free clock. At idle a trained link repeats the same pair of skip symbols, so the
window behind the input register stands still. A window that moves, a stage that has
not settled, a framing state other than the quiet one, a word or record on its way
into the buffer, a flush or a register access opens the gate in the same cycle, and
it closes 8 cycles after the last of them (rx_quiet_q). rx_awake_q registers the
gate's enable and crosses to the core side.

The core root gate leaves the elastic buffer's flush and snapshot synchronizers,
its flush sequence, floor handshake and watchdog, the online flag and the register
bridge on the free clock. The time count registers, the write pointers'
synchronizers, the floor pipeline, the packet path, the descriptor queue, the
payload bank, the credits and the elastic buffer's read side sit behind it. The
write pointers move only while the receive side is awake, and the gate stays open
for as long and 15 cycles more. Nothing extends a stamp in the first two cycles
after a wake-up, and a count still held from before it only gives an older floor
candidate. It opens in the same cycle as any unit enable, an occupied queue,
payload in the bank, a credit or acknowledge to send or repeat, a record or word to
read, a flush, a register access, rx_awake_q from the receive side, or a floor
pipeline that has not yet taken the online flag. It closes after 15 quiet cycles
(core_quiet_q), and the lane then raises head_floor_idle (section 6.2).

While the receive stages sleep, the snapshot requester sends a snapshot only every
32 receive cycles, which keeps the watchdog of section 9.2 fed. The time
synchronizer sleeps with the receive stages. A first word that enters the input
register at edge 0 opens the gate for edge 1, where the synchronizer samples the
count again, and its start symbol reaches the framing stage's stamp register at
edge 6, which takes time_now of edge 5, the sample of edge 3. That is the stamp a
synchronizer that never stopped would give. The time count's high half and its
copy load only on a carry, and the boundary loads each side's marker only while
it is valid.

Every gate is open while its domain's reset is asserted, so that the reset reaches
the registers behind it. The idle and full-load figures come from the idle and
workload runs of the top testbench.

12.1 Idle power of the frozen design
------------------------------------

Before the root gates, run top_skew measured 45.48 mW at idle against 87.18 mW at
full load (52.17%), typical corner, on the routed netlists with their parasitics.
The following table splits both figures by level, clock domain and group. Clock
tree cells are the buffers, inverters and delay cells on a clock net, and a cell or
register counts as toggling at idle when its idle power exceeds 0.1 uW.

=================================  ========  ========  ===========================
Group                              Idle, mW  Load, mW  Toggling at idle
=================================  ========  ========  ===========================
Partition core clock trees (4)     16.32     24.89     1,204 of 4,560 cells
Receive clock trees (4)            8.24      17.50     564 of 2,876 cells
Top core clock tree                7.97      11.37     529 of 1,458 cells
Partition core registers (4)       4.68      10.29     2,084 of 9,904 registers
Receive registers (4)              3.97      10.74     1,088 of 5,716 registers
Top core registers                 2.13      7.44      423 of 2,724 registers
Clock gates, all levels            0.81      1.59      437 of 604 gates
Ring clock trees and registers     0.77      0.77      415 of 761 cells
Other logic                        0.60      2.60
=================================  ========  ========  ===========================

The unit gates sat near their registers, so the trees above them (with 448 delay
buffers of the partitions' trees and 280 of the top's) ran at idle, as did the
floor pipeline, the time registers and the snapshot path of every lane (about 520
core and 270 receive registers a lane). The root gates of this section stop the
partitions' share of both.

12.2 Idle power with the root gates
-----------------------------------

With the root gates, the partition's final netlist (run lane_root) and the top's
routed netlist before its repair rounds (run top_root, stage 5_4_extract) measure
18.08 mW at idle against 93.91 mW at full load (19.25%), typical corner, with their
typical parasitics. The target of 15% is not met. The following table splits both
figures as in section 12.1.

=================================  ========  ==============  ===========================
Group                              Idle, mW  Load, mW        Toggling at idle
=================================  ========  ==============  ===========================
Top, all groups                    7.26      22.58
Each partition, all groups         2.70      17.57 to 18.05
Clock tree cells, all levels       14.18     52.61           1,294 of 9,805 cells
Registers, all levels              3.51      28.72           1,237 of 19,226 clocked
Clock gates, all levels            0.16      1.77            25 of 682 gates
Other logic                        0.22      10.82
=================================  ========  ==============  ===========================

Each partition now idles at about 15% of its own load, and the top at 32% of its
own. The top's core tree up to the four core_clk pins and to the registers that
must run (the time count, its Gray taps and the boundary compare) stays on the free
clock by design, and the top's time taps still load their high half in every
cycle, since Yosys's clockgate pass stops with an internal error on that enable.
The ring tree and its stations (0.80 mW) run at every load.

A split of the same idle run by cell shows where the clock tree's power goes. The
tree builder balances the registers that stay on the free clock (synchronizers,
watchdog, floor handshake, time count) against the gated branches with chains of
sg13g2_buf_8 delay buffers, and these chains lie ahead of the root gates, so they
run at idle. The following table gives the builder's delay buffers and the other
tree buffers, summed over the four partitions and the top.

===========================  =====  ==================  ========
Cells                        Level  Toggling at idle    Idle, mW
===========================  =====  ==================  ========
delay buffers, core_clk      top    198 of 248          2.14
delay buffers, core_clk      lanes  228 of 516          2.43
delay buffers, rx_clk        lanes  176 of 308          1.60
delay buffers, ring_clk      both   68 of 68            0.18
other tree buffers           top    121 of 891          3.11
other tree buffers           lanes  352 of 5,244        4.25
===========================  =====  ==================  ========

The delay buffers therefore take 6.35 of the 18.08 idle mW. At the top, 100 of
them (1.04 mW) sat in three chains with no load at all: the builder had padded the
scan gates' clock pins, and the tree stage then moves those pins to the partitions'
core_clk nets. The tree stage now removes clock buffers left without loads. The top's register
tree, which holds its root gate and its free registers, hangs behind a chain of 21
delay buffers from the core clock mux, and its longest chain has 51. In each
partition, the register tree of the core root gate and the free core registers
starts behind 20 delay buffers at the core_clk pin. In each partition, the slow
round after the last ECO now makes every buffer of a chain that no clock gate stops
an sg13g2_buf_2, its last buffer apart, and then trims the chain back to its
arrival before (section 14.6). In a chain an sg13g2_buf_2 takes 0.11 ns against
0.10 ns for an sg13g2_buf_8, for about a third of the power. The top's chains and
its free register tree are not changed. Delay cells of the same delay in place of the
chains, or chains moved behind the root gates with a short tree of their own for the
free registers, are not built.

The next build (runs lane_outline and top_outline, the top measured after its routed
slow round, stage 5_6_eco_slow) has those chains removed and gives 17.27 mW at idle
against 92.84 mW at full load (18.60%). The top idles at 6.23 mW (28.5% of its own
load) and each partition at 2.76 mW (15.4 to 15.8%). The clock tree cells take
13.37 of the 17.27 idle mW, and 1,220 of their 9,217 cells toggle at idle.
On the final netlists of both levels (runs lane_sinks and top_ring, whose top carries
48 more ring delay buffers, section 14.6) the figure is 17.21 mW at idle against
92.86 mW at full load (18.53%): the top 6.29 mW, each partition 2.73 mW, the clock
tree cells 13.31 mW with 1,268 of their 9,265 cells toggling at idle. On the final
netlists of runs lane_repeat and top_repeat (RTL of commit 850a88c with the ECO of
section 14.10, the partitions' free chains of sg13g2_buf_2) it is 14.48 mW at idle against 88.48 mW at full load
(16.37%), 10.72 mW of it in the clock group. The target of 15% is not met.

13 Floorplan
============

13.1 Die
--------

The die is a 2:1 rectangle, fixed at RTL freeze from the measured partition size.
The four partitions sit in a row along the south edge, lane 0 at the west, with
plain channels of 40 um between them, below the 60 um allowed. Three rows of
standard cells run along the south edge below the partitions and their 20 um halo,
and hold the buffers of the lane ports at their pins, so the row stands 34.02 um
above the core's south edge. The top's logic fills the band north of the
partitions. The final die is given in section 14.10.

The top's pins are placed on the edges shown in the following table.

======  ============================================================
Edge    Pins
======  ============================================================
south   laneN_* of each lane, below partition N
west    side A (a_*)
east    side B (b_*)
north   core_clk, core_rst_n, ring_*, scan_*
======  ============================================================

The two epoch banks (784.5 um by 118.8 um) sit either side of the die's north
centre in R0, with their pins facing south. The core clock pin and its mux sit in
the gap between them. The merge and the drain are at the centre, above the
partitions' north edges. The placer keeps each side's input and output registers
near the centre, beside the drain, and the side ports' nets run from the edge pins
to them (section 14.8).

13.2 Partition
--------------

The partition's core is 960 um wide. Its height was set at RTL freeze by a
standard-cell utilization of 52%, counted as standard-cell area over core area less
the macro footprints, and is held at 997.92 um since then, because the top is
planned around the partition's outline. Utilization therefore follows the netlist
(53.0% for the RTL of runs lane_mend and top_mend). The core was 880 um wide until the first routing, where
the payload bank's side channels (48 um) overflowed. At 960 um they are 88 um wide.
The plan's estimate of 900 um by 1,000 um assumed fewer flops than the RTL holds.
The measured outlines are given in section 14.10. Both SRAMs keep their unrotated
orientation, which lets Metal5 straps cross their Metal4 supply pins. Their pins lie
along one long edge, which is the south edge in R0. The partition is arranged from
south to north as follows:

- The elastic buffer (702.8 um by 137.0 um) is placed against the south edge,
  mirrored (MX) so its pins face north. Lane pins reach the logic through side
  columns of about 100 um.
- The main logic band holds the receive front end, the read side of the elastic
  buffer, the parser and the CRC.
- The payload bank (784.5 um by 191.3 um) lies above that band, mirrored (MX) so its
  pins face north. About 150 signals from the parser to the queue and packer pass
  it through side columns of about 58 um.
- The north band holds the descriptor queue, the packer, the payload read capture,
  the head registers, the ring station and the pins toward the top.

The lane pins (rx_clk, rx_rst_n, rx_data, credit, ack) are on the partition's south
edge and all other pins on its north edge.

13.3 Power grid
---------------

Partitions route Metal1 to Metal5, with their grid on Metal5 and TopMetal1 and their
supply pins on TopMetal1. The partition grid has the layers in the following table.

=========  ===========  ==============================================================
Layer      Direction    Use
=========  ===========  ==============================================================
Metal1     horizontal   standard-cell rails
Metal5     horizontal   straps 2 um wide, one net every 52.92 um, and the SRAM grids
                        over the macros' Metal4 supply pins
TopMetal1  vertical     straps in VDD and VSS pairs 77.86 um apart, also the supply pins
=========  ===========  ==============================================================

check_power_grid found the grid connected on VDD and VSS in the ior_lane placement
run of the second flow pass. The top routes up to TopMetal1 and adds TopMetal2 for
power, joining each partition's TopMetal1 pins. The static IR-drop limit of 3% per
rail is divided between the levels (section 14.7).

14 Sizes and margins
====================

14.1 Elastic buffer
-------------------

A lane receives 2 bytes per receive cycle, 200 MB/s (200.06 MB/s at +300 ppm). Drain
reads win the payload bank port, and no beat is written into a bank during a run of
reads. A run of reads on one bank therefore reads at most the 512 beats the bank
holds, and lasts at most 512 core cycles (4,452 ns). In that time the lane adds at
most 891 bytes. Outside such a run the parser keeps up with the line, and the buffer
holds only the few words in flight through the pointer synchronizers when a run
starts. The worst-case occupancy is therefore about 890 bytes of the 1,024, a margin
of 133 bytes (33 words).

The parser reads 4 bytes per core cycle (460 MB/s), 2.3 times the line rate. After
the longest run, the backlog shrinks by 2.26 bytes per core cycle and is gone after
about 394 core cycles (3.4 us). Interleaved reads and writes give a smaller peak,
because each write cycle removes 8 bytes.

14.2 Payload bank and record queue
----------------------------------

A packet carries at most 32 beats, so the 512-beat payload bank holds 16 packets. The
credit rule limits a lane to 16 credited packets in flight, which is also the depth
of the record queue.

The age of a packet is counted in symbols, its SOP being the first. A packet is not
aborted for its age when its EOP, or an SOP that ends it, is at most its 384th
symbol, at every symbol offset in the receive word. If nothing has ended it by then,
it is aborted (ABORT record) in the receive cycle that carries its 385th symbol. The
384 symbols are 192 receive cycles of line time, skips included. The longest packet
takes 135 cycles, which leaves 57 cycles for skips inside a packet.

The payload of an entry is released 4 cycles after its last read request (section
8.3), so a lane sees freed space 4 core cycles later than it would with a release at
the request.

14.3 Credits at DESC_DEPTH 8 to 24
----------------------------------

A grant needs used_entries + R < DESC_DEPTH and used_beats + 32 x (R + 1) <= 512, so
at each grant the new packet has one free entry and 32 free beats that no other
credit claims. Until its record ends its credit, the packet writes at most one entry
and 32 beats and uses no more than its reservation. No credited packet finds the
queue or the bank full, and the parser waits only for the packer's write cycles. The
following table gives the limits at the ends of the range.

==========  ======================  ===================  ========================  ==========================
DESC_DEPTH  Credits, lane empty     Limited by           1-beat packets queued     32-beat packets queued
==========  ======================  ===================  ========================  ==========================
8           8                       queue                8                         8
16          16                      queue and bank       16                        16
24          16                      bank                 24                        16
==========  ======================  ===================  ========================  ==========================

At depth 8, the case of DR-6, the ninth credit is not granted until an entry is free,
so the elastic buffer never holds a credited packet that has no queue entry.

14.4 Drain and merge rates
--------------------------

The drain sends one 64-bit beat per core cycle, 7.36 Gb/s. The four lanes carry
6.4 Gb/s of line data at 1.6 Gb/s each, so the drain has 15% in hand for closing beats,
interrupt beats and packet overhead. The target for the workload run of the top
testbench is a measured drain rate (FIGURE drain_mbps) of at least 6,400 Mb/s.

While all lanes are online, the merge pops at most one descriptor every 3 core
cycles (section 8.1); a pop from a lane that then goes offline can be followed by
another lane's pop two cycles later. The
shortest DMA packet (one beat) takes 22 symbols with its SOP and EOP, 11 receive
cycles or 12.65 core cycles, so four lanes of DMA writes of any length offer at most
one packet every 3.16 core cycles and pass at line rate. An interrupt packet takes 14
symbols, 7 receive cycles or 8.05 core cycles, so four lanes of back-to-back
interrupts offer one every 2.01 core cycles. The merge holds such a stream back
through the credits to about 2/3 of line rate, or 3/4 when the adapters leave one
receive cycle of skips between packets.

The rate run of the top testbench sends back-to-back packets on all four lanes and
measures the pops from the entry counts of the epochs. Back-to-back interrupts are
merged at 0.3333 descriptors per core cycle (38.33 million per second at 115 MHz).
This is 67% of the line rate, and the adapters wait for a credit 33% of the time.
With one receive cycle of skips between them the merge rate is the same, 77% of that
line rate. DMA writes of 1, 2 and 3 beats pass at 0.317, 0.233
and 0.183 descriptors per core cycle with no credit wait. Packets shorter than a
one-beat DMA write, which leaves only the interrupt, are therefore held back by
their credits.

14.5 Gray buses
---------------

Each Gray bit may take at most 6.0 ns to its first synchronizer flop, with a
bit-to-bit spread of at most 2.0 ns at both corners. The time count crosses both
levels, and its budget is split as shown in the following table.

==============================  ==========  ===============================================
Share                           Budget      Path
==============================  ==========  ===============================================
top                             4.0 ns      time tap register to the partition pin
partition                       2.0 ns      partition pin to the synchronizer in lane_time_sync
total                           6.0 ns      launch register to first synchronizer flop
spread                          2.0 ns      over the 32 bits, whole path, checked flat
==============================  ==========  ===============================================

The top's time tap sits beside the partition's north pins, but the synchronizer is
in the main logic band, about 700 um south. The elastic buffer and record queue
pointers stay inside the partition and take the whole 6.0 ns and 2.0 ns there.

14.6 Insertion delay
--------------------

The core tree is one balanced tree across the hierarchy, with at most 5.1 ns from the
core_clk pin to any sink, SRAM clock pins included, and skew within 0.8 ns. The top
delivers the clock to each partition's core_clk pin within 2.4 ns, and the partition
adds 2.2 ns to its sinks. The top balances its own sinks to the same total of about
4.6 ns, which leaves 0.5 ns of the limit. The receive tree of each partition has at
most 2.7 ns from rx_clk (2.2 ns planned, mux and root gate included) and skew within
0.5 ns. The ring tree spans all five stations with skew within 0.5 ns. In shift
mode every tree of the partition runs on scan_clk, and its port registers must sit
within the window of one mean arrival. The partition's ring tree, whose 78 sinks
arrive about 0.7 ns after its pin, therefore starts behind a chain of buffers that
brings them to the mean arrival of the core and receive sinks, and the top balances
its own ring sinks against that latency.

The top's trees are built against the partition's view written after its routed
slow round, before that chain exists (16 sg13g2_buf_4, 2.19 ns at the slow corner
in the view's ring clock-to-output). The top therefore puts the same chain, the
same cell the same number of times, ahead of each part of its ring tree that
reaches no partition, in a routed round of its own, and its later rounds read the
partition's final views. On the final netlists of runs lane_repeat and top_repeat the
ring sinks of all five stations lie within 4.746 to 5.012 ns at the slow corner
(0.265 ns, limit 0.5 ns); without the chain the top station's sinks stood 2.4 ns
ahead of the partitions' ones and the partitions' ring inputs missed hold by up
to 0.953 ns on the final views (run top_ring).

With the root gates of section 12, the routed partition of run lane_root has its
core sinks 2.51 to 3.09 ns after core_clk and its receive sinks 2.75 to 3.28 ns after
rx_clk (slow corner), against 2.32 to 2.98 ns and 2.34 ns at most before them. The
receive tree therefore misses its limit of 2.7 ns by 0.58 ns and its skew of 0.5 ns
by 0.03 ns. Its registers sit behind up to three gate levels (root, unit and
synthesis gates), each followed by a root buffer, and the mux and the root gate
stand at the middle of their 1,440 sinks, where the tree builder places them.
The partition's slow round after its last ECO keeps both trees within a window
behind the pins. Buffers on the path of a receive sink later than 3.20 ns whose
net reaches a load at more than 0.20 ns of slew become sg13g2_buf_16. The delay
chains are trimmed back to their arrival before the round, core chains to 3.05 ns
at most, and every core register and SRAM clock pin ahead of 2.65 ns goes behind
delay buffers. Routed, each partition's core sinks lie 2.630 to 3.252 ns behind
its core_clk pin, the payload bank's clock pin the earliest, and its receive
sinks 2.756 to 3.160 ns behind rx_clk (slow, the partition alone).

On the final netlists of runs lane_repeat and top_repeat, read across the hierarchy
by ``make clock-skew``, the core sinks of both levels, SRAM clock pins included,
lie 4.385 to 5.072 ns after core_clk at the slow corner (0.687 ns apart, within
5.1 ns and 0.8 ns) and 1.783 to 2.140 ns at the fast corner. The receive sinks lie
2.775 to 3.179 ns after rx_clk (slow), 0.479 ns over the insertion limit and
0.404 ns apart, and 1.104 to 1.301 ns at the fast corner.

Port budgets count from the mean clock arrival at the registers, so insertion does
not consume them, but each register on a port path must sit within the sign-off
window of that mean (DR-9). The lane inputs are the exception, because their budget
is held against the pin. Because data on rx_data is held only 1.0 ns after the clock
edge at the pin, its paths need a delay of about the fast-corner receive insertion less
0.95 ns.

14.7 IR drop
------------

The drops of the two levels add, because each partition's grid is fed from the top's
TopMetal2 through its TopMetal1 pins. The 3% static limit per rail is therefore
split as 1.5% inside the partition and 1.5% at the top.

14.8 Stall path
---------------

The enable of both sides' output registers is the AND of the two registered readies
(section 8.4). In run top_repeat the side logic, the two ready registers included, is
placed beside the drain near the die's centre and not at the edges given in section
13.1. The registered readies therefore reach both enables and the drain's copies
within about 250 um, and the die is crossed instead by each side's ready input, from
its edge pin to its register.

TopMetal1 runs north to south only and TopMetal2 carries power, so the crossings
were planned on Metal5 with a repeater about every millimetre (DR-8). The top's
global routing places sg13g2_buf_4 repeaters along each crossing and gives every
segment Metal5 guides, and hold repair has put a delay cell (sg13g2_dlygate4sd1_1)
in front of each register. In the final database only the segment nearest each
register still has Metal5 guides. The other segments have Metal3 guides and are
routed on Metal3, and the cause has not been found. The following table gives both
crossings of run top_repeat, with layers from make ready-trace and timing from make
flat-timing at the slow corner in functional mode, flat.

===============================  ==================  ==================
Figure                           a_ready             b_ready
===============================  ==================  ==================
Pin to register, Manhattan       2,029 um            1,810 um
Repeaters                        3                   2
Segments between repeaters       663, 677, 670 um    887, 919 um
Wire on Metal3                   1,295 um            879 um
Wire on Metal5                   636 um              883 um
Setup slack                      +1.860 ns           +1.664 ns
Hold slack                       +0.948 ns           +1.127 ns
===============================  ==================  ==================

The timing holds on Metal3 because the repeaters keep every segment short. The side
inputs keep their 4.4 ns outside the block. From the register, the stall enable of
the own side has +5.015 ns (A) and +5.169 ns (B) of setup slack, and that of the
other side +5.131 ns (A) and +5.053 ns (B). The side outputs return from the centre
to the edges as output paths.

14.9 Partition port budgets
---------------------------

Because the partition is hardened alone, its port budgets are derived from the
top's. A core port that is registered at the partition pin, and a registered output,
get 60% of the core period outside the partition, 5.2 ns of 8.696 ns. The top spends
that less 0.8 ns of core skew across the hierarchy, which leaves it 4.4 ns of wire and
logic, and the partition keeps 8.696 - 0.26 - 5.2 = 3.2 ns. All budgets count from
the mean clock arrival, except those of rx_data, which are held against the rx_clk
pin, and those of time_gray, which are held against the core_clk pin. The Gray bound
of 6.0 ns runs from the launching register's clock edge at the top, and the mean
arrival inside the partition (about 2.7 ns once its tree is built) would otherwise be
counted into it. The following table gives the external delays of the partition's
functional constraints.

==========================================  =======  ===========  ===========  ==========  ==========================================
Ports                                       Clock    In max/min   Out max/min  Inside      Reason
==========================================  =======  ===========  ===========  ==========  ==========================================
head_pop, pay_rd_en, pay_rd_addr,           core     5.2 / 0.0                 3.2 ns      registered at the partition pin
pay_free, pay_free_beats
head_valid, head_time, head_desc,           core                  5.2 / 0.0    3.2 ns      registered outputs
head_floor, head_floor_valid,
pay_rd_valid, pay_rd_data
time_gray                                   core     4.0 / 0.0                 2.0 ns      against the core_clk pin, leaves each Gray
                                                                                           bit 2.0 ns of the 6.0 ns bound to its first
                                                                                           synchronizer stage
time_high                                   core     4.0 / 0.0                 4.4 ns      one core register at the pin
core_rst_n                                  core     4.0 / 0.0                 4.4 ns      recovery and removal at every core register
credit, ack                                 core                  4.9 / 0.0    3.5 ns      the top's 3.5 ns, plus 0.6 ns of wire and
                                                                                           buffer and 0.8 ns of skew
rx_data                                     rx pin   4.3 / 0.7                 5.4 ns      the top's 4.0 and 1.0 ns, widened 0.3 ns
                                                                                           each way for wire mismatch at the top
ring_rst_n, ring_in_data, ring_in_frame,    ring     24.0 / 0.0   24.0 / 0.0   15.2 ns     two stations and a channel share one 40 ns
ring_out_data, ring_out_frame                                                              cycle
scan_in, scan_out (func)                    chain    5.2 / 0.0    5.2 / 0.0                on the tree of each chain
every port (shift)                          scan     10.0 / 0.0   10.0 / 0.0               the tester's quarter of the 40 ns period
rx_rst_n                                    none                                           raw reset, set_max_delay 6.0 ns without
                                                                                           clock latency, no hold
==========================================  =======  ===========  ===========  ==========  ==========================================

Drivers are sg13g2_buf_4 and loads 20 fF on every port, and cells and nets carry a
5% early and late derate. In shift mode scan_mode and scan_enable are 1 by case
analysis and scan_clk is defined on the partition's scan_clk, core_clk and ring_clk
ports, because the top muxes the core and ring clocks, while the partition muxes
its receive clock itself.

14.10 Sizes
-----------

The planned and measured sizes are given in the following table. Each measured
figure names the run that produced it. The second flow pass adds the synthesis clock
gates of section 12.

+------------------------------------------+----------------------+------------------+--------------------+
| Item                                     | Partition (each)     | Top              | Block              |
+==========================================+======================+==================+====================+
| standard cells, planned                  | 13,000               | 10,000           | 62,000             |
+------------------------------------------+----------------------+------------------+--------------------+
| standard cells at DESC_DEPTH 16,         | 16,030               | 12,519           | 76,639             |
| placement runs of the second flow pass   |                      |                  |                    |
+------------------------------------------+----------------------+------------------+--------------------+
| of which logic cells                     | 14,955               | 11,324           |                    |
+------------------------------------------+----------------------+------------------+--------------------+
| of which flops                           | 4,863                | 2,787            |                    |
+------------------------------------------+----------------------+------------------+--------------------+
| of which synthesis clock gates           | 98                   | 60               |                    |
+------------------------------------------+----------------------+------------------+--------------------+
| standard cells at DESC_DEPTH 8, run      | 15,281               | 15,042           | 76,166             |
| placed_d8 (placed)                       |                      |                  |                    |
+------------------------------------------+----------------------+------------------+--------------------+
| of which logic cells (no buffers, ties)  | 12,595               | 11,441           | 61,821             |
+------------------------------------------+----------------------+------------------+--------------------+
| of which flops (scan)                    | 3,964                | 2,798            |                    |
+------------------------------------------+----------------------+------------------+--------------------+
| of which synthesis clock gates           | 89                   | 60               |                    |
+------------------------------------------+----------------------+------------------+--------------------+
| SRAM macros                              | 2                    | 2                | 10                 |
+------------------------------------------+----------------------+------------------+--------------------+
| outline, planned                         | 900 um x 1,000 um    | band of 0.9 mm   | 3.8 mm x 1.9 mm    |
+------------------------------------------+----------------------+------------------+--------------------+
| outline, ior_lane placement run of the   | 900 um x 1,372 um,   |                  |                    |
| first flow pass                          | 51.3% placed         |                  |                    |
+------------------------------------------+----------------------+------------------+--------------------+
| outline, placement runs of the second    | 900.00 um x          | band of 627.48   | 3,820.32 um x      |
| flow pass                                | 1,258.74 um, 50.9%   | um               | 1,908.90 um (2:1)  |
|                                          | placed               |                  |                    |
+------------------------------------------+----------------------+------------------+--------------------+
| outline, run placed_d8                   | 900.00 um x          |                  | 3,820.32 um x      |
|                                          | 1,092.42 um, 50.3%   |                  | 1,908.90 um (2:1)  |
|                                          | placed               |                  |                    |
+------------------------------------------+----------------------+------------------+--------------------+
| outline, run lane_route (routed)         | 980.16 um x          |                  | 4,140.96 um x      |
|                                          | 1,001.70 um, 50.6%   |                  | 2,071.44 um (2:1), |
|                                          | placed               |                  | placed only        |
+------------------------------------------+----------------------+------------------+--------------------+
| outline, runs lane_close and top_close   | 980.16 um x          | band of 1,047.06 | 4,140.96 um x      |
| (both routed)                            | 1,001.70 um, 51.4%   | um               | 2,071.44 um (2:1), |
|                                          | placed, 61.4% routed |                  | 8.58 mm2           |
+------------------------------------------+----------------------+------------------+--------------------+
| standard cells, run lane_close (routed,  | 18,724               |                  |                    |
| tree, hold and port buffers, no fillers) |                      |                  |                    |
+------------------------------------------+----------------------+------------------+--------------------+
| standard cells at RTL freeze, run        | 16,496               |                  |                    |
| lane_freeze (placed)                     |                      |                  |                    |
+------------------------------------------+----------------------+------------------+--------------------+
| of which logic cells (no buffers, ties)  | 13,263               |                  |                    |
+------------------------------------------+----------------------+------------------+--------------------+
| of which flops (scan) and clock gates    | 3,983 and 112        |                  |                    |
+------------------------------------------+----------------------+------------------+--------------------+
| outline at RTL freeze, runs lane_freeze  | 980.16 um x          | band of 1,028.16 | 4,140.96 um x      |
| and top_freeze                           | 1,020.60 um          | um               | 2,071.44 um (2:1), |
|                                          | (1.00 mm2), 51.2%    |                  | 8.58 mm2           |
|                                          | placed               |                  |                    |
+------------------------------------------+----------------------+------------------+--------------------+

The cell counts of the second flow pass include 1,071 buffers, 2 ties and the 2
SRAMs in the partition. In the same flow pass, a synthesis of the partition RTL
without the synthesis clock gates gave 22,420 logic cells, because every shared
register enable then becomes a multiplexer. DESC_DEPTH 8 is the depth whose
synthesis comes nearest the planned 13,000 cells per partition (12,595 logic cells
and 13,465 cells in all, against 13,963 and 14,972 at depth 12). With it the block
holds 61,821 logic cells, and 76,166 cells as placed once placement buffers and ties
are counted. The partition outline was 900 um wide until the first routing and is
980.16 um wide since, and its height follows the utilization target of 52%. The die
outline of run placed_d8 is 3,820.32 um by 1,908.90 um (2:1, 7.29 mm2), set by the
row of four partitions, and the partition outline of run placed_d8 is 900.00 um by 1,092.42 um (0.98 mm2). The routed partition of run
lane_route is 980.16 um by 1,001.70 um (0.98 mm2), and the top's floorplan stage
gives it a die of 4,140.96 um by 2,071.44 um (8.58 mm2, channels of 39.84 to 40.32 um).
Runs lane_close and top_close routed both levels with these outlines, and so did runs
lane_ring and top_align, whose top keeps the die while its partition row stands
34.02 um above the core's south edge. The partition is 51.4% utilized as placed and 61.4% once the clock trees, hold buffers and port
buffers are in.

RTL freeze is declared at commit 90ac3b1, after the idle power gating of section 12
and the register bridge fix of the Interface Specification, section 6.2. The frozen
partition RTL places as 13,263 logic cells (run lane_freeze), 5.3% more than before,
so the floorplan stage gives the partition 980.16 um by 1,020.60 um (1.00 mm2) at
51.2% placed utilization. The die stays 4,140.96 um by 2,071.44 um (2:1, 8.58 mm2),
since it is set by the row's width, and the top's band north of the row becomes
1,028.16 um (run top_freeze). This outline and die are fixed from here on.

The frozen RTL was reopened for two reasons. Idle power stayed at 52.17% of full
load on the routed netlists of runs lane_skew and top_skew, against 15%, because
the trees above the unit gates and the floor and time registers ran at idle
(section 12.1), and two faults of the register ring were open (review items I6 and
I7). The root gates of section 12, head_floor_idle, the heartbeat snapshot and the
ring station's per-domain requests are the changes. The outline and die stay as
fixed above. RTL freeze is not declared again until both levels are rebuilt on the
changed RTL and signed off. The first partition build (run lane_idle) came out over
the receive insertion limit and was not routed. The second (run lane_root) is routed,
but the floorplan stage sized it from the larger synthesized cell area (14,414 cells
against 14,211) to 980.16 um by 1,035.72 um, 15.12 um taller than the outline fixed
above, so its sign-off fails the outline goal. The floorplan stage now holds the
partition's core at 997.92 um (CORE_HEIGHT), and the third build (run lane_outline)
has the frozen outline at 53.0% placed utilization. Its receive tree misses the
limits of section 14.6, as run lane_root's did.

RTL freeze is declared at commit 850a88c. Its credit restart (section 7.2), packet
age limit (section 14.2) and ring command (section 9.1) differ from the RTL of runs
lane_sinks and top_ring, which were signed off on commit 3c9dbab. Both levels are
built from synthesis on it with the flow of commit cbdd66c (runs lane_trees and
top_trees). One change is made on the frozen design as an ECO: a repeat of a restart
request that falls due in the cycle in which a RESTART_ACK completes the restart is
not sent (section 7.2). Its RTL and testbench changes are patches in eco/, and the
ECO adds two gates to the partition's routed database (runs lane_repeat and
top_repeat). Two of the specification's targets stay open on this design, both in
the flow rather than the RTL: idle power (16.37% of full load against 15%, section
12.2) and the receive tree's insertion across the hierarchy (section 14.6).

15 Protocol models
==================

15.1 Models
-----------

Two Murphi models check the epoch protocol and the drain at the smallest size at
which requests collide. They are run with ``make model`` outside CI, and a model
that runs past five minutes is cut down. Both are described in the Gamelan-IOR
protocol models, sections 2 and 3.

The epoch message model (epoch_messages) is cycle based, with a choice of inputs at
every core edge: both readies, each side's marker action, a merge write and a core
reset. It contains the marker capture and compare, the ignore window, the mismatch
status, busy and done, both epoch banks with the swap, a drain source of one token
per cycle, the centre beat register with its skid copy, and both edges. It checks
that both sides show the same valid and beat in every cycle, that valid is high only
when both readies were high two cycles earlier, that marker_ready comes on both sides
together and only for a presented marker, that each release is accepted once, and
that every descriptor merged up to and including the swap cycle is delivered once,
in order, in its epoch, followed by one correct closing beat. Its size cuts are two
sides, markers 0 to 2, epochs of up to 2 descriptors of 1 or 2 beats and 2 releases
per run. It leaves out the payload latency, the read-ahead, the time stamps and the
merge order.

The drain pipeline model (drain_pipeline) contains top_drain cycle by cycle, from the
speculative first read through the entry buffer, the request stage, the tag pipeline
and two lanes with pin, bank and output registers, to the drain FIFO, the centre
beat register and both edges. It checks the order and content of every beat and
closing beat, that a FIFO slot is reserved before its return, that pay_free reaches
each lane once per DMA entry and that the packer never overwrites an unread beat,
that valid never drops while both sides are ready from an epoch's first beat to its
closing beat, and that the first beat comes within 11 edges of edge 0. Its size cuts
are two lanes, epochs of up to 2 entries (interrupt, or DMA of 1, 2 or 10 beats), no
payload address wrap and 2 releases per run, with the same ready for both sides.

15.2 Results
------------

Both models pass with the sizes of section 8.3 and 8.4. drain_pipeline explored
1,698,346 states and epoch_messages 1,211,294 states, without error and with all
covers hit. The seeded faults of a one-entry skid, a read-ahead of 1, a FIFO of 5
slots and no ignore window each report an error. The figures and the runs are given
in the Gamelan-IOR protocol models, sections 4 and 5.

The following points are not covered by the models.

- Liveness was removed from both models, because its proof did not finish within
  the time limit. The drain model checks progress as an invariant instead, and the
  epoch model has no progress check.
- A read-ahead of 3 is not caught, because an epoch has only 2 entries. The
  read-ahead of 4 rests on the loop count of section 8.3.
- FIFO depths of 6 and 7 and an ignore window of 1 were not run, so the smallest
  safe sizes are not known.
- The floor snapshot order of section 6.2 was argued, not modelled.

The model runs changed the design in two places. The centre no longer pops on its
delayed enable, which left a bubble after a stall, and every token completes 4
cycles after issue, because an interrupt that completed at issue left a gap ahead of
the payload behind it. Both are written
as scenarios for the top testbench in the Gamelan-IOR protocol models, section 5.

15.3 Models and RTL
-------------------

The RTL differs from the models in the points of the following table.

======================  ==============================  ===============================================
Item                    Models                          RTL
======================  ==============================  ===============================================
pay_free                with the entry's last           when the entry's last beat has returned, 4
                        pay_rd_en                       cycles later. This is later and therefore also
                                                        safe, and it does not rely on reads winning the
                                                        payload bank port.
ignore window           2 cycles after the release      the swap cycle and 2 cycles after it (3
                        decision                        cycles). The third cycle compares markers
                                                        captured while the sides still hold the
                                                        released marker, so no new marker is lost.
======================  ==============================  ===============================================

16 Verification
===============

16.1 Testbench runs
-------------------

The top testbench checks every beat on both sides against the reference model's
order, content and epoch, and the register values read over the ring against the
traffic sent. Each run is chosen with +test=NAME. The design runs of the following
table are those that sign-off runs on RTL and on the synthesis and final netlists of
each level, the netlists from three random starts and from all ones.

=====================  ==============================================================
Run                    Content
=====================  ==============================================================
workload               four lanes at line rate, drain rate (FIGURE drain_mbps), power
                       window of the full-load figure
idle                   trained lanes sending skips, sides parked, power window of the
                       idle figure
reset_core             core reset during traffic and across a ring read
reset_rx               receive resets during traffic and across a ring read
reset_ring             ring reset, then a reset of each domain while the root gates
                       are closed
stalls                 side stalls of one cycle and longer, the common stall
markers                marker capture, compare, mismatch and release, then wake-up
                       from idle lane by lane and of all four lanes at once
errors                 code, framing, orphan and abort records, counter saturation, a
                       CRC error among four writes (ack_after_drop), EOP and SOP lost
                       to code errors in three packet pairs (joined_code)
full                   full descriptor queues and payload banks, credit return
drain_single_lane      one lane at full rate against the drain
merge_order            merge order across lanes by stamp and floor, packets of 384 and
                       385 symbols with the SOP in either slot (age_limit)
offline_restart        watchdog, offline lane, credit restart, a restart acknowledge
                       consumed as the request's repeat falls due, a stopped ring domain
=====================  ==============================================================

In every run the adapter model counts each ack against its oldest packet not yet
acknowledged, and a packet taken as acknowledged but not delivered, or delivered
without an ack, fails the run. The runs named in parentheses can also be chosen on
their own.

The merge rate run (rate) and, at the partition, ring reads in capture mode
(idle_capture) are extra runs. They count for coverage and for the mutant draws but
are not simulated on the netlists.

The unit benches (``make unit``) run the lane alone at DESC_DEPTH 8, 16 and 24
(credits after split and joined records among them), the merge comparison across
2^31 and 2^32, and the ring stations of one and two domains with their register
bridges, each command bit passed to the bridge through its own delay, under 133
ring resets around the bridge's capture edge. The last checks that a bridge
performs either no access or exactly the access sent, once. Its skew comes from
behavioural delays, not from the layout.

16.2 Limits of the runs
-----------------------

Each run lasts at most about 0.7 ms of simulated time, so some states are never
reached. The time count's bits 24 and up first toggle after 2^24 core cycles
(146 ms), and neither the bench nor the unit benches preset the count, so a stuck
bit above bit 23 of the count, its Gray copies or a stamp is not detected by
simulation. The CRC and framing-drop counters do not reach their 16-bit saturation.
Mutants in these places survive the draws and are listed in the run records.
