..
   ===========================================================================
   integration.rst   Gamelan-IOR chip integration notes
   ===========================================================================

#############################
Gamelan-IOR Integration Notes
#############################

1 Clocks
========

Gamelan-IOR needs the clocks listed in the following table. They are asynchronous
to each other in functional mode, and each is switched to scan_clk by a mux inside
the block when scan_mode is high.

=============  ======  ===================  ==================================================================
Clock          Edge    Frequency            Source
=============  ======  ===================  ==================================================================
core_clk       north   115 MHz              chip core clock, also used by the processor sides
laneN_rx_clk   south   100 MHz +/- 300 ppm  recovered clock of lane N from the PHY outside the block, one per lane
ring_clk       north   25 MHz               register ring master
scan_clk       north   25 MHz               tester, shift only
=============  ======  ===================  ==================================================================

The core tree inside the block has up to 5.1 ns of insertion delay from the
core_clk pin, SRAM clock pins included, and a skew within 0.8 ns. Side port budgets
count from the mean clock arrival at the block's registers, so the chip's registers
that drive and capture the side ports must be balanced to that mean arrival, not to
the block's pin. A receive clock may stop at any time. The lane then goes offline
and recovers when the clock returns, and the other lanes are not affected.

2 Resets
========

The block has one active-low reset per clock domain, as shown in the following table.
Each is synchronized inside the block and can be asserted and released at any time
with respect to its clock.

===============  ============  =======================================================================
Reset            Domain        Synchronized
===============  ============  =======================================================================
core_rst_n       core_clk      once at the top, asserted and released two core edges after the pin
laneN_rx_rst_n   laneN_rx_clk  in partition N, asserted at once and released two receive edges after
                               the pin
ring_rst_n       ring_clk      once at the top, asserted at once and released two ring edges after
                               the pin
===============  ============  =======================================================================

A reset must be held low for at least 4 cycles of its domain's clock with the clock
running. The core reset in particular is seen only at core clock edges, so a shorter
pulse can be missed. The domains may leave reset in any order, because each reset of
a lane's logic ends in a flush of the elastic buffer and a credit restart with the
adapter. At power-up all resets are asserted with the clocks running and then
released. The lanes then send restart requests, the adapters answer with K28.3, and
credits are granted. The guard of the restart wait makes this training about 78
receive cycles longer than it would be without the guard. What a reset of one domain
alone does is given in the Specification, section 9.

3 Scan
======

The block has 14 scan chains. scan_in[i] and scan_out[i] are chain i, numbered as
in the Specification, section 11. The chains are inserted after synthesis, and
their lengths will be given with the first netlist. The scan controls are used as
shown in the following table.

===========  ==========  ===========  ===========================================================
Phase        scan_mode   scan_enable  Notes
===========  ==========  ===========  ===========================================================
functional   0           0            functional clocks on all roots
shift        1           1            all roots on scan_clk at 25 MHz, reset synchronizers bypassed
capture      1           0            all roots on scan_clk
===========  ==========  ===========  ===========================================================

In scan_mode the reset synchronizers pass their raw inputs, so core_rst_n,
laneN_rx_rst_n and ring_rst_n reset the flops directly. They must be held high during
shift. Clock gates are forced open by scan_mode.

Only the functional and shift modes are timed. In capture the functional paths run
at 25 MHz, where they have ample slack, but paths between the functional clock
domains become paths on one clock and are not checked.

4 Pins and placement
====================

The die is a 2:1 rectangle, fixed at RTL freeze. It is 4,140.96 um by 2,071.44 um
(8.58 mm2) in run top_freeze. The pins are placed on the edges shown in the following
table.

======  =====  ==================================================================================
Edge    Pins   Ports
======  =====  ==================================================================================
south   96     laneN_rx_clk, laneN_rx_rst_n, laneN_rx_data, laneN_credit, laneN_ack, each group
               below partition N, lane 0 at the west
west    142    a_ready, a_marker, a_marker_valid, a_marker_ready, a_valid, a_data, a_addr, a_kind
east    142    b_ready, b_marker, b_marker_valid, b_marker_ready, b_valid, b_data, b_addr, b_kind
north   53     core_clk, core_rst_n, ring_*, scan_*
======  =====  ==================================================================================

The PHYs should sit south of the block, each below its lane. Processor side A
connects at the west edge and side B at the east edge.

5 Supply
========

The block has one supply pair, VDD and VSS, at 1.2 V nominal. Inside the
partitions the grid is on Metal5 and TopMetal1, with the partition supply pins on
TopMetal1. At the top, TopMetal2 carries power and joins each partition's TopMetal1
pins. The chip connects to the block's TopMetal2 supply. The static IR-drop limit of
3% per rail is taken from those pins inward, 1.5% at the top and 1.5% in the
partitions, so the chip's own drop up to the block is outside it. The SRAM array
supply is joined to VDD inside the block.

6 Constraints
=============

The constraints are written per level and mode, in the files listed in the following
table.

=================================  =========  ======  =========================================
File                               Level      Mode    Contents
=================================  =========  ======  =========================================
constraints/ior_top.func.sdc       ior_top    func    functional clocks, top port budgets
constraints/ior_top.shift.sdc      ior_top    shift   scan_clk on all roots, tester budgets
constraints/ior_lane.func.sdc      ior_lane   func    functional clocks, partition port budgets
constraints/ior_lane.shift.sdc     ior_lane   shift   scan_clk on all roots
=================================  =========  ======  =========================================

Each file sets scan_mode and scan_enable by case analysis. Clock-domain crossings
are bounded by set_max_delay with -ignore_clock_latency and have their hold checks
removed. Each timing exception carries its reason in a comment beside it. The top
port budgets are given in the Interface Specification, section 7, and those of the
partition in the Specification, section 14.9. The same files are delivered with the
hand-off views.

7 Adapter obligations
=====================

An I/O adapter on lane N must follow these rules:

1. It sends skips (K28.5) whenever it sends no packet, and at least 8 skips before
   each K28.3, so that a lane that lost alignment can regain it first.
2. It counts one credit for each pulse of laneN_credit alone, sends a packet only
   while it holds a credit, and spends one credit per packet.
3. It sends packets in the format of the Specification, section 5.2, of at most 268
   bytes and within 192 receive cycles from SOP to EOP, skips included.
4. Each pulse of laneN_ack alone accepts the oldest packet not yet acknowledged.
5. A cycle with laneN_credit and laneN_ack both high is a restart request. The
   adapter then stops sending, discards all credits it holds, takes all packets
   sent without an ack as not delivered, sends K28.3 and waits for new credits.
6. It answers each restart request, repeats included, and sends K28.3 only after it
   has seen the request. Once a newer request arrives it stops answering an older
   one.
7. From a request at laneN_credit and laneN_ack to its K28.3 at laneN_rx_data, less
   than 64 receive cycles pass.
8. It sends K28.3 only in answer to a restart request and never inside a packet.

A restart voids every credit the adapter held and every packet it sent without an
ack before the request. Whether such a packet is sent again is the adapter's choice.

8 Processor side obligations
============================

Each processor side must follow these rules:

1. A side that holds ready high in cycle t takes the beat presented in cycle t+2, if
   valid is high. valid high is a transfer and cannot be refused.
2. A side holds marker and marker_valid unchanged from the cycle it presents a
   marker up to and including the cycle in which marker_ready is high.
3. Both sides present the same sequence of markers. A mismatch stops all releases
   until the markers are equal again and sets the sticky mismatch status, which a
   ring write clears. Recovery from a mismatch is left to the system.
4. A side decodes the kind of each beat. Kind 0 is DMA write data, kind 1 an
   interrupt and kind 2 the closing beat of an epoch, as given in the Interface
   Specification, section 4.3.

9 Ring master obligations
=========================

The ring master must follow these rules:

1. It sends one frame at a time and waits for the frame to return with hop count
   0xFF or 0xFE, using its own time-out and a retry for a frame lost to a ring reset.
2. It leaves at least 2 idle ring cycles, with ring_in_frame low, between frames.
3. It takes a reply with hop count 0xFE as a register that did not answer within 64
   ring cycles, for example lane register 8 or 9 while the lane's receive clock is
   stopped. The data of such a reply are 0, and a write may still take effect later.
4. After a ring reset it starts its first frame as given in the Interface
   Specification, section 8.
