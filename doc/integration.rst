..
   ===========================================================================
   integration.rst   Gamelan-IOR chip integration notes
   ===========================================================================

#############################
Gamelan-IOR Integration Notes
#############################

1 Block and views
=================

Gamelan-IOR is delivered as one hardened block, ior_top, that holds four copies of
the hardened lane partition ior_lane. The chip reads the block through the views in
the following table. They are written by ``make views`` from the final databases of
runs top_repeat and lane_repeat (``make eco-views``), without any flow stage run again, and the partition's
own set is the one the top's last rounds and sign-off read.

=========================  ==================================================================
View                       Content
=========================  ==================================================================
ior_top.gds                layout stream of the final stage, partitions included
ior_top.lef                abstract, outline, pins and obstructions
ior_top_slow.lib,          timing model at each corner, written one corner a session from
_typ.lib, _fast.lib        the functional constraints without a driving cell
ior_top.v                  netlist without supply pins, fillers removed
ior_top.pg.v               netlist with VDD and VSS on every cell, fillers removed
ior_top.CORNER.spef        extracted parasitics of the top at each corner
ior_top.MODE.CORNER.sdc    boundary constraints of the func and shift modes at each corner
=========================  ==================================================================

The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast (1.32 V, -40 C).
The partition's set under the name ior_lane has the same form and is needed with
the netlists and parasitics, which keep u_lane0 to u_lane3 as instances of ior_lane.
Each view is read back once by the tool that uses it, and each read-back fails on a
damaged copy (``make views-check-bad``). The following table gives what the read-back
of run top_repeat found.

==============================  =========================================================
Read-back                       Result
==============================  =========================================================
LEF in OpenROAD                 4,140.96 x 2,071.44 um, the DEF's die; 433 signal pins
Liberty in OpenSTA              435 pins at each corner (the LEF's, with VDD and VSS), 247
                                clock-to-output, 183 setup and 177 hold arcs
netlist and SPEF in OpenSTA     21,300 cells, every driver with loads annotated, at all
                                three corners
boundary SDC in OpenSTA         no object missing; slow func setup +0.129 ns and fast func
                                hold +0.050 ns on the netlist and SPEF
netlist with supplies           every supply pin on VDD or VSS
GDS in KLayout                  one top cell of the die's size, 73 masters placed, none
                                empty, ior_lane included
==============================  =========================================================

The boundary SDC gives budgets as plain external delays. In the block's own
constraints they count from the mean clock arrival at its registers, and the view
adds that arrival at the corner of the file, which its header names, so that the
budgets also apply to the timing model. The top's arrivals are taken flat over every
register of the block, partitions included, as sign-off reads the layout.

2 Outline and pins
==================

The die is a 2:1 rectangle, fixed at RTL freeze, of 4,140.96 um by 2,071.44 um
(8.58 mm2, runs top_skew and top_ring). The pins are on Metal3 on the west and east edges and on
Metal4 on the north and south edges, as shown in the following table.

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
connects at the west edge and side B at the east edge. The block routes signals up to
TopMetal1 and its supply on TopMetal2, so the chip must not route over the block on
either layer.

3 Supply
========

The block has one supply pair, VDD and VSS, at 1.2 V nominal. Inside the partitions
the grid is on Metal5 and TopMetal1, with the partition supply pins on TopMetal1. The
top's TopMetal2 straps join those pins and are the block's supply pins, 28 shapes each
for VDD and VSS in the abstract. The chip must connect every one of them. The SRAM
array supply is joined to VDD inside the block.

The Specification, section 14.7, gives the block 3% of static IR drop per rail from
its TopMetal2 pins inward, 1.5% at the top and 1.5% in the partitions. The chip's own
drop up to those pins is outside that limit and belongs to the chip's budget. The
following table gives the measured drops.

=========  =========  ==================  =========
Level      Limit      Measured            Run
=========  =========  ==================  =========
top        1.5%       0.088% (1.06 mV)    top_repeat
partition  1.5%       0.091% (1.09 mV)    lane_repeat
block      3%         0.178% (sum)        both
=========  =========  ==================  =========

The supply current is about 80 mA on the workload (96.58 mW at the typical corner,
SRAM macros included, section 9).

4 Clocks
========

Gamelan-IOR needs the clocks listed in the following table. They are asynchronous to
each other in functional mode, and each is switched to scan_clk by a mux inside the
block when scan_mode is high.

=============  ======  ===================  ==================================================================
Clock          Edge    Frequency            Source
=============  ======  ===================  ==================================================================
core_clk       north   115 MHz              chip core clock, also used by the processor sides
laneN_rx_clk   south   100 MHz +/- 300 ppm  recovered clock of lane N from the PHY outside the block, one per lane
ring_clk       north   25 MHz               register ring master
scan_clk       north   25 MHz               tester, shift only
=============  ======  ===================  ==================================================================

The insertion delays from each clock pin to the block's sinks, SRAM clock pins
included, are given in the following table. They were measured flat across the
hierarchy by ``make clock-skew`` on the final databases of runs top_repeat and
lane_repeat. The receive tree is over its insertion limit at the slow corner
(open).

=============  ==============  ==============  ==========  ==========
Clock          Slow (ns)       Fast (ns)       Limit       Skew limit
=============  ==============  ==============  ==========  ==========
core_clk       4.385 to 5.072  1.783 to 2.140  5.1 ns      0.8 ns
laneN_rx_clk   2.775 to 3.179  1.104 to 1.301  2.7 ns      0.5 ns
ring_clk       4.746 to 5.012  1.915 to 2.085              0.5 ns
=============  ==============  ==============  ==========  ==========

Side and lane port budgets count from the mean clock arrival at the block's
registers. That is 4.494 ns after the core_clk pin at the slow corner and 1.878 ns at
the fast corner, midway between early and late, and 4.678 ns and 1.896 ns for
ring_clk (boundary SDC headers of ``make views``, run top_repeat). The chip's registers
on these ports must be clocked at the block's pin arrival plus that mean, not at the
block's pin.
The window that the chip's clock may deviate from this point is derived in the
following table from the block's flat port slack (``make boundary-timing``, section
8). A positive deviation is a later chip clock, and the chip's own logic is assumed
to use its whole budget.

==================  ==============================  ===========================
Ports               Binding check                   Allowed deviation
==================  ==============================  ===========================
side inputs         hold, fast                      at least -0.287 ns
side inputs         setup, slow                     at most +0.871 ns
side outputs        hold, fast                      at most +0.280 ns
side outputs        setup, slow                     at least -1.204 ns
laneN_credit, ack   hold, fast                      at most +0.364 ns
ring inputs         hold, fast                      at least -0.137 ns
ring outputs        hold, fast                      at most +1.221 ns
==================  ==============================  ===========================

The chip's core_clk tree must therefore hold its registers on the side and lane
ports within -0.287 ns to +0.280 ns of the block's mean core arrival, and its ring
registers within -0.137 ns to +1.221 ns of the block's mean ring arrival. The receive
data are held against laneN_rx_clk at the pin instead (section 7), so the PHY's
clock and data need only match each other at the block's south edge. A receive clock
may stop at any time. The lane then goes offline and recovers when the clock returns,
and the other lanes are not affected.

5 Resets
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
alone does is given in the Specification, section 9. Each raw reset reaches its
synchronizers within the 6.0 ns bound of a crossing, with no hold check.

6 Scan
======

The block has 14 scan chains, one for each clock tree. scan_in[i] and scan_out[i] are
chain i, numbered as in the Specification, section 11. The lengths in the following
table are those that ``make scan-shift`` shifted through on the final netlists of runs
lane_repeat and top_repeat.

=========  ================  ============  ======
Chain      Instance          Tree          Flops
=========  ================  ============  ======
3N         u_laneN           receive       1,440
3N+1       u_laneN           core          2,483
3N+2       u_laneN           ring          161
12         top               core          2,780
13         top               ring          114
=========  ================  ============  ======

The block holds 19,230 scan flops. The longest chain, 12, takes 2,780 shift cycles,
111 us at 25 MHz. The scan controls are used as shown in the following table.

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

7 Port budgets
==============

The block's port budgets are the external delays of its constraints, given in the
following table with the block's worst flat slack on the routed netlists of runs
top_repeat and lane_repeat (``make boundary-timing``). Inputs are driven by an
sg13g2_buf_4 and outputs carry 20 fF. The budgets themselves are derived in the
Interface Specification, section 7.

=======================  ============  ================  ============  ===========  ==========
Ports                    Clock         Input delay       Output delay  Setup, slow  Hold, fast
=======================  ============  ================  ============  ===========  ==========
laneN_rx_data            laneN_rx_clk  4.0 max, 1.0 min                +4.210       +0.851
                         (at the pin)
laneN_credit, laneN_ack  core_clk                        3.5 ns        +3.120       +0.364
a_*, b_* inputs          core_clk      4.4 ns                          +0.872       +0.287
a_*, b_* outputs         core_clk                        4.7 ns        +1.204       +0.280
ring_in_*                ring_clk      16 ns                           +19.009      +0.137
ring_out_*               ring_clk                        16 ns         +19.518      +1.221
scan_in, scan_out        own tree      2.0 ns            2.0 ns        +1.582       +0.050
core_rst_n, ring_rst_n   own clock     0.0 ns, bound                   +4.736
                                       6.0 ns
=======================  ============  ================  ============  ===========  ==========

In shift mode every port has 10 ns of the 40 ns scan period outside the block,
counted from the mean scan_clk arrival (4.825 ns slow, 1.980 ns fast). The scan
ports carry no traffic in functional mode and keep their 2.0 ns only to stay timed.

The block's own constraints are written per level and mode, in the func and shift
SDC files of ior_top and ior_lane. Each sets scan_mode and scan_enable by case
analysis. Clock-domain crossings are bounded by set_max_delay with
-ignore_clock_latency and have their hold checks removed, and each timing exception
carries its reason beside it. The chip must keep the crossings between the block's
clocks asynchronous in its own constraints.

8 Timing model
==============

The top's Liberty model was timed in a wrapper with the boundary SDC of the func mode
and compared with flat timing of both levels' netlists and parasitics at the same
corner (``make boundary-timing``, databases of runs top_repeat and lane_repeat). The
following table gives the worst slack of each interface in ns, setup at the slow
corner and hold at the fast corner, and the model's difference from flat timing.

==================  ==========  ===========  ==========  =========  ==========  ==========
Interface           Setup flat  Setup model  Difference  Hold flat  Hold model  Difference
==================  ==========  ===========  ==========  =========  ==========  ==========
lane receive        4.210       4.852        +0.642      0.851      0.961       +0.110
lane credit, ack    3.120       3.161        +0.041      0.364      0.376       +0.012
side inputs         0.872       1.196        +0.324      0.287      0.395       +0.108
side outputs        1.204       1.251        +0.047      0.280      0.277       -0.003
ring inputs         19.009      19.311       +0.302      0.137      0.252       +0.115
ring outputs        19.518      19.796       +0.278      1.221      1.133       -0.088
resets              4.736       8.850        +4.114
scan inputs         1.582       2.231        +0.649      0.050      0.159       +0.109
scan outputs        3.898       3.936        +0.038      0.129      0.125       -0.004
==================  ==========  ===========  ==========  =========  ==========  ==========

The model follows flat timing on the core and scan outputs, within 0.05 ns at the
slow corner and 0.01 ns at the fast corner, and reads the ring outputs 0.28 ns better
(setup, slow) and 0.09 ns worse (hold, fast). On the inputs it reads both setup and
hold better than flat timing, by up to 0.65 ns of setup (the lane receive inputs
0.64 ns, the scan inputs 0.65 ns) and 0.32 ns of hold at the slow corner and 0.16 ns and 0.12 ns at
the fast corner. Both checks gaining at once points to the
on-chip variation derates of 0.95 and 1.05. The wrapper applies them to the model's
delay arcs, but the setup and hold arcs of its inputs are check arcs, which they do
not reach, so the derated share of the input path and of the internal clock is lost.
This cause was not confirmed further. A chip timed on the model must therefore keep
0.65 ns of setup margin and 0.33 ns of hold margin on the block's inputs, or time the
block flat from its netlists and parasitics. The model times the raw resets against their recovery arcs without the
6.0 ns crossing bound, so its reset slack is not comparable. It was written in
functional mode only. In shift mode the partition's view times the receive chains'
ports against the lane clock ports, about 2.3 ns earlier than the layout clocks them.

9 Power
=======

The idle-to-load figure is taken from two bench runs on the routed netlists with
typical parasitics at the typical corner (``make idle-power POWER_STAGE=6_final``
and ``make reports`` on the edited partition, run by ``make eco-checks`` and ``make
eco-views``, runs top_repeat and lane_repeat). Standard cells take 88.48 mW on
the workload and 14.48 mW at idle, 16.37% against the Specification's 15% (open).
The SRAM macros add 8.10 mW on the workload. The following table gives the
standard-cell power by level.

=========  =======  ========  ========  =======
Level      Cells    Idle mW   Load mW   Idle %
=========  =======  ========  ========  =======
top        21,296   6.556     22.064    29.72
u_lane0    20,488   1.981     16.798    11.79
u_lane1    20,488   1.982     16.354    12.12
u_lane2    20,488   1.981     16.588    11.94
u_lane3    20,488   1.981     16.677    11.88
=========  =======  ========  ========  =======

The following table gives it by clock domain. A cell is counted in the domain of the
clock at its clock pin, or for a tree cell at its output, and other logic in the
domain of the data at its output. Cells that see several domains or none take under
0.001 mW at idle.

=============  =======  ========  ========  =======
Domain         Cells    Idle mW   Load mW   Idle %
=============  =======  ========  ========  =======
core_clk       68,247   9.669     57.993    16.67
laneN_rx_clk   5,617    1.000     7.465     13.39
ring_clk       3,532    0.811     0.811     99.96
=============  =======  ========  ========  =======

The laneN_rx_clk row is lane 0, and lanes 1 to 3 are within 0.01 mW of it. The
following table gives the power by group.

=================  =======  ========  ========  =======
Group              Cells    Idle mW   Load mW   Idle %
=================  =======  ========  ========  =======
clock tree cells   8,762    10.557    47.311    22.31
registers          19,230   3.512     28.674    12.25
clock gates        682      0.165     1.767     9.32
other logic        74,564   0.248     10.729    2.31
=================  =======  ========  ========  =======

At idle 1,210 of the 8,762 clock tree cells and 25 of the 682 clock gates still
toggle, 1,237 of the 19,230 registers are clocked and 145 change their output. The
clock tree cells take 73% of the idle power: the top's free register tree and delay
chains ahead of its root gate, the partitions' free chains, now of sg13g2_buf_2
(Specification, section 12.2), and the ring tree, which has no gate and runs at full
power.

10 Adapter obligations
======================

An I/O adapter on lane N must follow these rules:

1. It sends skips (K28.5) whenever it sends no packet, and at least 8 skips before
   each K28.3, so that a lane that lost alignment can regain it first.
2. It counts one credit for each pulse of laneN_credit alone, sends a packet only
   while it holds a credit, and spends one credit per packet.
3. It sends packets in the format of the Specification, section 5.2, of at most 268
   bytes and within 192 receive cycles from SOP to EOP, skips included
   (Specification, section 14.2).
4. Each pulse of laneN_ack alone accepts the oldest packet not yet acknowledged.
5. A cycle with laneN_credit and laneN_ack both high is a restart request. The
   adapter then stops sending, discards all credits it holds, takes all packets
   sent without an ack as not delivered, and sends K28.3, each after at least 8
   skips, repeatedly until the first new credit.
6. It answers each restart request, repeats included, and sends K28.3 only after it
   has seen the request. Once a newer request arrives it stops answering an older
   one.
7. From a request at laneN_credit and laneN_ack to its first K28.3 at
   laneN_rx_data, less than 64 receive cycles pass.
8. It sends K28.3 only in answer to a restart request and never inside a packet.

A restart voids every credit the adapter held and every packet it sent without an
ack before the request. Whether such a packet is sent again is the adapter's choice.
The lane pulses ack for every packet it delivers and, outside a restart wait, sends
a restart request after every packet it drops (Specification, section 7.2).

11 Processor side obligations
=============================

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

12 Ring master obligations
==========================

The ring master must follow these rules:

1. It sends one frame at a time and waits for the frame to return with hop count
   0xFF or 0xFE, using its own time-out and a retry for a frame lost to a ring reset.
2. It leaves at least 2 idle ring cycles, with ring_in_frame low, between frames.
3. It takes a reply with hop count 0xFE as a register that did not answer within 64
   ring cycles, for example lane register 8 or 9 while the lane's receive clock is
   stopped. The data of such a reply are 0, and a write may still take effect later.
4. After a ring reset it starts its first frame as given in the Interface
   Specification, section 8, and discards any frame of fewer than 6 bytes.

13 Limits and open items
========================

The limits below are the Specification's, and each stays open or untested as stated.

1. Idle power is 16.37% of full load against 15% (runs lane_repeat and top_repeat,
   make idle-power), after the root clock gates, and the chip must budget for the
   idle figure.
2. Margins are thin: flat hold +0.027 ns at the fast corner in shift mode and
   +0.050 ns in functional mode, flat setup +0.108 ns at the slow corner, and the
   core tree's insertion across the hierarchy 0.028 ns inside its limit (runs
   lane_repeat and top_repeat). The window of section 4 is derived from flat
   functional slack only.
3. The receive tree is over its insertion limit across the hierarchy at the slow
   corner: 2.775 to 3.179 ns against 2.7 ns, within its skew limit of 0.5 ns
   (section 4).
4. The timing model reads the block's inputs up to 0.65 ns (setup) and 0.32 ns (hold)
   better than flat timing, and the raw resets differently (section 8).
   It was written in functional mode only, and its typical corner was not used by the
   top's own flow. The partition's view, which the top was built on, has the same
   form, and the top's flat timing is met with its derates.
5. The ready crossings of DR-8 are routed partly on Metal3, not only on Metal5. In
   run top_repeat (``make ready-trace``) a_ready has 1,295 of its 2,033 um on Metal3
   and b_ready 879 of 1,857 um. Flat setup slack from pin to register is +1.860 ns
   (A) and +1.664 ns (B) at the slow corner (Specification, section 14.8).
6. The kit's extra DRC decks were not run on the top, and density rules are not
   checked at either level, since the block carries no metal fill. The chip's fill
   must respect the block's obstructions.
7. The bench does not reach the saturation of the 16-bit counters or time-count bits
   24 and up, and no run drives a blocked packet's record.
8. The SRAM cells inside the block are black boxes to the kit's DRC.
