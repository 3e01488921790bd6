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
copies of one hardened lane partition and a top, about 62,000 standard cells and
10 SRAM macros in all. The timing targets apply at the slow corner (1.08 V, 125 C)
with 5% OCV, and hold is also checked at the fast corner. Where this specification and the
requirements differ, the requirements apply.

The ports, registers and the timing seen at the pins are given in the Gamelan-IOR
Interface Specification. Chip-level obligations are given in the Gamelan-IOR
Integration Notes.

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
descriptor queue. It is 16 in this design, and any value from 8 to 24 is supported
(section 14.3). Partition units are named ``lane_*``, top units ``top_*``, and the
wrappers that hold kit cells, synchronizers and SRAMs ``ior_*``.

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
pin and counts in the partition's receive insertion delay.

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
lane_rx_frame    rx          drops skips, frames packets, packs four data bytes per word, writes one record per packet
lane_elastic     rx / core   256x32 two-port SRAM and 16-entry record queue with Gray pointers, floor snapshot,
                             flush handshake and watchdog
lane_parse       core        stamp extension, CRC-32 at 32 bits per cycle, header and length check, lane floor
lane_desc_queue  core        DESC_DEPTH descriptors, each a 56-bit stamp and a 64-bit descriptor, in flops
lane_payload     core        packs payload into 64-bit beats, 512x64 single-port bank used as a ring buffer
lane_credit      core        credit, ack and restart request, registered beside the south pins
ring_station     ring        register access for the lane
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
top_drain             reads entries ahead, fetches payload from up to two lanes at once, forms beats
top_side              ready, skid and output registers of one side, placed twice (A west, B east)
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
other        any other K symbol, and any code or disparity error, is a code error
===========  =================================================================

The word boundary may sit at any bit offset. The lane is aligned at an offset when
three consecutive words that contain a comma (abcdeif = 0011111 or 1100000) have it
at that offset (mod 10) and no comma is found at another offset. Alignment is lost
when a comma is found at another offset, or when three consecutive words each hold
a code error. A loss of alignment forces a credit restart (section 7.2).

Skips may appear between packets and inside a packet. A skip inside a packet is
dropped and does not end it. Outside the restart wait, a K28.3 between packets is
dropped and a K28.3 inside a packet is a code error.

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
the order written. A packet's record is written after its last data
word. The record holds the fields in the following table.

=======  ====  ================================================================
Field    Bits  Content
=======  ====  ================================================================
stamp    32    binary synchronized time count at the SOP
words    7     words written to the elastic buffer for this record (0 to 127)
status   3     one of the codes below
=======  ====  ================================================================

The status codes are given in the following table.

====  ===========  ====================================================================  =========================================
Code  Status       Cause                                                                 Core side
====  ===========  ====================================================================  =========================================
0     GOOD         SOP to EOP without code error, a whole number of words, at most 268   check header, length and CRC, then
                   bytes                                                                 deliver or drop
1     CODE         code or disparity error, or an unexpected K symbol, inside the        drop
                   packet
2     FRAMING      EOP not on a word boundary, or SOP inside a packet, which ends the    drop
                   first packet (the new SOP starts the next)
3     ORPHAN       run of data symbols outside a packet, ended by the next SOP, EOP or   drop, counts as one packet
                   K28.3 (words = 0, nothing written)
4     ABORT        packet longer than 268 bytes or older than 192 receive cycles         drop, then credit restart
5     RESTART      alignment lost, no packet                                             credit restart
6     RESTART_ACK  K28.3 received in the restart wait                                    restart complete, granting resumes
7     OVERFLOW     elastic buffer or record queue full during the packet                 drop
====  ===========  ====================================================================  =========================================

Skips and code errors inside an orphan run are dropped and do not end it. One
packet with a damaged SOP thus yields one ORPHAN record and returns one credit.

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
write pointer at the moment of the snapshot. The core side uses a snapshot only once
its synchronized record write pointer equals the pointer carried with it. Any
record still in flight is then no older than the snapshot, and no record that will
still appear has a stamp below the floor in use.

head_floor never decreases while the lane is online, so a delayed copy is always
safe and only delays the merge. head_floor_valid is low while the lane is offline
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
``credit``, when the lane is not restarting and

   used_entries + R < DESC_DEPTH   and   used_beats + 32 x (R + 1) <= 512

with at most one grant every second cycle. used_entries counts descriptors in the
queue and used_beats counts payload beats from their write until their release by
pay_free. ``ack`` pulses once for each descriptor pushed. credit and ack are high
together only for a restart request.

Because a packet's unused reservation returns when its record is consumed, all
queue entries can be used at any DESC_DEPTH from 8 to 24 (section 14.3).

A line error that turns a data symbol into an SOP splits one packet into two
records, which end two credits. R then stays one below the adapter's count, and the
lane can grant one credit more than it has reserved space for. The surplus is not
detected and lasts until the next credit restart. A packet that then finds no space
waits in the elastic buffer and can end as an OVERFLOW drop.

7.2 Credit restart
------------------

The lane starts a credit restart when lane_elastic finishes a flush, and when the
parser consumes an ABORT or RESTART record. It then stops granting and sends a
restart request, one cycle with credit and ack both high. The request is repeated
every 4096 core cycles (35.6 us) until a RESTART_ACK record is consumed. At that
point R is set to zero and granting resumes.

An adapter that sees a restart request stops sending, discards its credits, sends
K28.3 and waits for new credits. A restart voids all credits the adapter held and
all packets it sent without an ack. The ack of each delivered packet is therefore
pulsed before the restart request, and a packet not acknowledged by then is not
delivered.

The receive side enters its restart wait on a receive reset, on a flush, on a loss
of alignment and after an ABORT. In the restart wait it drops all symbols, except
that a K28.3 seen while aligned writes a RESTART_ACK record and ends the wait.

Because a core reset and a receive reset both end in a flush, any reset of a
lane's logic ends in a credit restart. The adapter's count is therefore cleared by
the same handshake whichever domain was reset, and a credit can no longer be
granted twice (DR-4).

8 Epoch protocol
================

8.1 Merge
---------

Each core cycle top_merge may pop lane i when all of the following hold:

- head_valid of lane i is high and lane i was not popped in the last 2 cycles
- for each other lane j that has a bound, head_time of lane i is at most the
  bound of lane j, and strictly below it for j < i (ties go to the lower lane)
- the filling epoch bank holds fewer than 256 entries

A lane's bound is its head_floor while head_floor_valid is high. An offline lane
that still shows a valid head is bounded by that head_time. The merge pops at most
one lane every second cycle. With all lanes online at most one lane is eligible,
so the order is fixed by the rule. The popped descriptor is written into the
filling bank as one 64-bit entry, laid out as in the following table.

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

8.2 Markers and release
-----------------------

top_boundary registers each side's marker and marker_valid at its own edge and
compares them at the centre one cycle later. The closed epoch is released when both
markers are valid and equal and the draining bank is empty, which means the drain
has finished and has sent its closing beat into the drain FIFO. At the release the
banks swap. A merge write in the swap cycle goes to the bank that was filling and
belongs to the released epoch. marker_ready pulses for one cycle on both sides
together, and marker values registered up to the end of that cycle are not used for
a further release.

Two valid markers that differ set the sticky mismatch status (top register 0), and
no marker is accepted until they are equal.

8.3 Drain
---------

top_drain reads entries of the draining bank ahead, requests payload from up to two
lanes at once and keeps a drain FIFO. A DMA entry of n beats gives n beats of kind
0. An interrupt entry gives one beat of kind 1. After the last entry the drain adds
one closing beat of kind 2, which carries the marker, the number of entries and the
number of beats of the epoch. An empty epoch drains as its closing beat alone. Once
all payload beats of a DMA entry are read, the drain releases them with pay_free to
that lane. The drain keeps one beat per core cycle across entry boundaries. The
beat formats are given in the Gamelan-IOR Interface Specification, section 4.3.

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
A skid register at each edge holds the beat that the centre sends before it sees the
stall. The cycle-level rules are in the Gamelan-IOR Interface Specification,
section 4.2.

Each copy of the enable stays local and drives about 125 output and skid flops at
its edge. The crossing of the other side's ready is budgeted in section 14.8.

8.5 Marker to first beat
------------------------

The requirements allow at most 12 core cycles from the epoch marker to the first
beat, without contention. The following table counts core edges from the edge at
which both markers are first sampled valid and equal, for an epoch whose first entry
is a DMA write and with both readies held high. The payload read in the partition
takes three edges (pin register, SRAM, data register).

====  ================================================================================
Edge  Event
====  ================================================================================
0     markers captured at the west and east edges
1     comparison and release registered at the centre, banks swap
2     marker_ready registered at both edges, draining bank clocked with the first address
3     first entry captured from the epoch bank (about 5.2 ns access)
4     payload read request (pay_rd_en, pay_rd_addr) launched from the top
5     request captured in the partition's pin register
6     payload bank clocked with the address
7     beat captured beside the payload bank (about 6.4 ns access), drives pay_rd_data
8     beat captured at the top, a full cycle for up to 2 mm of wire
9     beat formed at the centre
10    beat in the output registers of both sides, a_valid and b_valid high
====  ================================================================================

The first beat is presented after edge 10, so 2 of the 12 allowed cycles remain. An
epoch that starts with an interrupt, or is empty, needs no payload read and is held
to the same limit.

9 Resets
========

9.1 Reset of one domain
-----------------------

Each clock domain has its own reset, released through a synchronizer in that domain.
The core reset is synchronized once at the top (u_core_reset_sync) and its output
drives the core_rst_n input of each partition. It reaches all core registers
asserted and released at a core clock edge and is timed as recovery and removal, so
both side edges drop valid and marker_ready in the same cycle (DR-7). The ring reset
is also synchronized once at the top and passed to the partitions. The receive reset of each lane is
synchronized inside the partition (u_rx_reset_sync) on the muxed receive clock.

The following table states what a reset of one domain alone does, and what the
lane watchdog does.

====================  ===========================================================================================
Reset                 Effect
====================  ===========================================================================================
laneN_rx_rst_n        Lane N loses alignment and drops the packet in progress. Its receive pointers go to zero, and
                      its receive side enters the restart wait and waits for the flush. The core side sees the
                      synchronized reset, takes the lane offline and flushes the elastic buffer. Complete
                      descriptors and payload already in the lane are kept and delivered. After the flush the lane
                      sends a restart request, and it returns online at the first floor snapshot after the flush.
                      The lane's code error counter clears and its aligned status drops.
core_rst_n            All core registers reset: lane queues, payload pointers, credit state, parser, merge, epoch
                      banks, boundary, drain, side registers and the time count. Descriptors and payload held in
                      the block are lost. a_valid, b_valid, a_marker_ready and b_marker_ready drop in the same
                      cycle. Each lane's flush handshake starts in its request state, so all receive sides drop
                      their packets in progress and enter the restart wait, and each lane then sends a restart
                      request. Core-domain counters and the mismatch status clear.
ring_rst_n            Only frames on the ring are lost. Registers and counters live in the domain that uses them
                      and keep their values. A station takes a new frame only after ring_in_frame has been low for
                      one cycle after the reset.
watchdog              No reset. After 256 core cycles without a completed floor handshake, lane N goes offline and
                      flushes as after its receive reset, but its receive side keeps its alignment (section 9.2).
====================  ===========================================================================================

No port accepts a transfer while the logic behind it is in reset. During a core reset
the side ports show valid and marker_ready low and ignore the markers, and credit and
ack stay low. During a receive reset rx_data is ignored. During a ring reset
ring_out_frame is low and frames on ring_in are dropped. In shift mode the reset
synchronizers pass their raw inputs, controlled by scan_mode.

9.2 Offline lane
----------------

The core side counts core cycles since the last completed floor handshake. When 256
cycles pass, or when the synchronized receive reset is asserted, the lane goes
offline. head_floor_valid drops and a flush is requested. The lane then no longer
holds back the merge. Descriptors and payload already complete in the lane are kept and
delivered, and the records left in the elastic buffer are discarded by the flush. If
the receive clock has stopped, the flush waits for it to run again. The lane comes
back online at the first floor snapshot completed after the flush.

While all lanes are online, descriptors enter the epoch banks in stamp order with
ties to the lower lane. An offline lane's remaining descriptors are never written
ahead of an older descriptor of an online lane. In the cycle between two heads of an
offline lane that lane gives no bound, so another lane may pass with a newer
descriptor, and the order of an offline lane's descriptors against newer ones of
other lanes is not guaranteed.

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
record queue pointers            both ways     Gray counts, two-flop synchronizers
rx_floor and record pointer      rx to core    four-phase handshake, data held
flush_req, flush_ack             both ways     single bits, two-flop synchronizers
receive reset seen by the core   rx to core    single bit, two-flop synchronizer
aligned status                   rx to ring    single bit, two-flop synchronizer
ring register access             ring to core  four-phase handshake, data held (ior_reg_bridge)
ring access to code_errors       ring to rx    four-phase handshake, data held (ior_reg_bridge)
reset release                    per domain    ior_reset_sync in the destination domain
===============================  ============  ==================================================

Elastic buffer data cross through the two-port SRAM and are read only after the
write pointer that covers them has been synchronized. Each crossing path is bounded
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

12 Clock gating and idle power
==============================

Idle standard-cell power must be at most 15% of the power at full load. Idle means
trained lanes that send skips only, with both sides parked at a boundary. Because the
clock trees are most of what remains at that load, each unit that is idle then has a
clock gate at its root (ior_clock_gate, an sg13g2_slgcp_1 with SCE from scan_mode),
and synthesis adds fine-grained gates for register enables. The receive front end,
the synchronizers with the floor handshake and the watchdog, and the time count run
at idle. The root gates count in the insertion budgets of section 14.6. The idle and
full-load figures come from the idle and workload runs of the top testbench.

13 Floorplan
============

13.1 Die
--------

The die is a 2:1 rectangle, fixed at RTL freeze from the measured partition size.
The four partitions sit in a row along the south edge, lane 0 at the west, with
plain channels of 40 um between them, below the 60 um allowed. Four partitions of
900 um and three channels take 3,720 um, so the first estimate of the die is 3.8 mm
by 1.9 mm. The top's logic fills the band of about 0.9 mm north of the partitions.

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
partitions' north edges. Side A's input and output registers are at the west edge
and side B's at the east edge.

13.2 Partition
--------------

Each partition is about 900 um by 1,000 um, sized at the first synthesis for a
standard-cell utilization of 52%, counted as standard-cell area over core area less
the macro footprints. Both SRAMs keep their unrotated orientation, which lets
Metal5 straps cross their Metal4 supply pins. Their pins lie along one long edge,
which is the south edge in R0. The partition is arranged from south to north as
follows:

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
supply pins on TopMetal1. The top routes up to TopMetal1 and adds TopMetal2 for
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
of the record queue. A packet is aborted at 192 receive cycles. The longest packet
takes 135 cycles, which leaves 57 cycles for skips inside a packet.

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

14.4 Drain rate
---------------

The drain sends one 64-bit beat per core cycle, 7.36 Gb/s. The four lanes carry
6.4 Gb/s of line data at 1.6 Gb/s each, so the drain has 15% in hand for closing beats,
interrupt beats and packet overhead. The target for the workload run of the top
testbench is a measured drain rate (FIGURE drain_mbps) of at least 6,400 Mb/s.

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
0.5 ns. The ring tree spans all five stations with skew within 0.5 ns.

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

The enable at each edge depends on the other side's registered ready, which crosses
about 3.7 mm of die. TopMetal1 runs north to south only and TopMetal2 carries power,
so the crossing runs on Metal5 with a repeater about every millimetre (DR-8). It is
estimated at about 3 ns of the 8.4 ns left of the core period after uncertainty,
which leaves about 5.4 ns for the launch register, the AND gate and the buffer tree
to about 125 flops. The path is checked in placed and routed timing and in flat
timing.

14.9 Partition port budgets
---------------------------

Because the partition is hardened alone, its port budgets are derived from the top's. For
core signals that are registered at the partition pin, and for registered outputs,
the top may use 60% of the period (5.22 ns) and the partition keeps 40% (3.48 ns).
The same split is used for the ring and for scan shift at 40 ns (24 ns to the top).
The following table gives the external delay for each port group in the partition's
constraints.

=====================  ====================================  ===========  ====================  ==============================================
Group                  Ports                                 Clock        External delay        Reason
=====================  ====================================  ===========  ====================  ==============================================
lane data              rx_data                               rx_clk       in 4.2 max, 0.8 min   requirement of 4.0 and 1.0 ns against the pin,
                                                                                                with 0.2 ns for the top's clock-to-data skew
lane outputs           credit, ack                           core_clk     out 5.22              leaves 1.72 ns of wire for the top's 3.5 ns
head port              head_valid, head_time, head_desc,     core_clk     out 5.22              registered outputs, captured at the top
                       head_floor, head_floor_valid
payload read data      pay_rd_valid, pay_rd_data             core_clk     out 5.22              registered outputs, captured at edge 8
top requests           head_pop, pay_rd_en, pay_rd_addr,     core_clk     in 5.22               registered at the partition pin
                       pay_free, pay_free_beats, time_high
time count to core     time_gray                             core_clk     in 4.0                top share of the Gray budget
time count to rx       time_gray                             crossing     max delay 2.0         partition share of the Gray budget
core reset             core_rst_n                            core_clk     in 3.48               fans out inside, 60% kept for recovery
receive reset          rx_rst_n                              async        max delay 2.0         raw input to u_rx_reset_sync
ring                   ring_in_*, ring_out_*, ring_rst_n     ring_clk     in and out 24         registered at the station
scan                   scan_in, scan_out                     scan_clk     in and out 24         shift mode only
scan controls          scan_mode, scan_enable                none         constant per mode     case analysis
=====================  ====================================  ===========  ====================  ==============================================

14.10 Sizes
-----------

The planned sizes are given in the following table. Measured figures will be added
from the first synthesis.

+--------------------------+-------------------+-------------+-----------------+
| Item                     | Partition (each)  | Top         | Block           |
+==========================+===================+=============+=================+
| standard cells, planned  | 13,000            | 10,000      | 62,000          |
+--------------------------+-------------------+-------------+-----------------+
| standard cells, measured | to be measured at first synthesis                 |
+--------------------------+-------------------+-------------+-----------------+
| SRAM macros              | 2                 | 2           | 10              |
+--------------------------+-------------------+-------------+-----------------+
| outline                  | 900 um x 1,000 um | north band  | 3.8 mm x 1.9 mm |
|                          | (planned)         | (0.9 mm)    | (estimate)      |
+--------------------------+-------------------+-------------+-----------------+

The partition outline leaves 653,600 um2 beside its two macros. At 52% that holds
339,900 um2 of standard cells, about 26 um2 for each of the 13,000 planned cells.

15 Protocol models
==================

Because ordering is a main job of this block, the epoch protocol and the lane floor
are model-checked in Murphi before top_boundary and top_drain are written. The
models are run with ``make model`` outside CI. They are kept at the smallest size at
which requests collide (two lanes, two entries per epoch, packets of one and two
beats), and a model that runs past five minutes is cut down.

15.1 Message model
------------------

The message model covers the two sides, the markers, the release, the beats, stalls
on either side, the floor snapshot of a lane and a reset of each domain alone. A
message that a state does not expect is an error. The properties checked are listed
in the following table.

==========  =========================================================================
Property    Check
==========  =========================================================================
ownership   each marker pair releases one epoch, each beat of it is taken once per side
data        both sides receive the same beats in the same cycles, and the closing beat
            counts the entries and beats of its epoch
order       descriptors leave the merge in stamp order, and no record still in flight
            has a stamp below the floor in use
deadlock    from each reachable state with a marker pair pending and both sides ready,
            a release is reachable
==========  =========================================================================

15.2 Pipeline model
-------------------

The pipeline model follows the drain cycle by cycle: epoch bank read, payload
request, the three-edge partition read, the drain FIFO, the skid registers and the
output registers with a ready latency of two. It holds all the pipeline's tables and
only the stalls and bypasses stated in this specification. It checks that no beat is
lost or duplicated under any pattern of readies, that the drain FIFO and skid
registers do not overflow, and that both sides show identical outputs in each
cycle.

15.3 Results
------------

The results, the decisions the models required and the tests made from any
counterexample are recorded here after the model runs.
