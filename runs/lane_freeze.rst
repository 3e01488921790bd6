..
   ===========================================================================
   lane_freeze.rst     Partition pass with the frozen RTL
   ===========================================================================

###################
Run lane_freeze
###################

1 Result
========

The partition was built from synthesis to GDS with the RTL that is frozen (commit
90ac3b1, flow of the same commit). Against run lane_ring the RTL gates the receive
stages behind the input register, holds unchanging pointer, floor and timer registers,
opens every unit gate while its domain's reset is asserted, and keeps the register
bridge's answer out of the reset (review items I1 and I5). The flow trims the receive
tree's delay chains and delays its early sinks, repairs setup with margin in the
routed slow round, takes delay buffers off the core chain that reaches the parser's
unit gate round the payload bank, repairs hold at the fast corner once more and ends
with a last ECO on the final extraction. The partition meets timing in both modes at
both corners and its receive skew is now within its limit. Its own core tree spans
0.900 ns at the slow corner, against 0.641 ns in run lane_ring, because of one branch
(section 4).

2 RTL and outline
=================

The frozen RTL places as 13,263 logic cells (3,983 scan flops, 112 clock gates),
against 12,595 in run lane_ring. The floorplan stage sizes the partition for 52%
utilization, so the outline grew from 980.16 um by 1,001.70 um to 980.16 um by
1,020.60 um (1.00 mm2). The placed utilization is 51.2%, and the floorplan check
passes (``make -f flow/level.mk LEVEL=ior_lane check``).

3 Receive tree
==============

The five new stage gates of the receive side made the tree builder pad the ungated
receive registers with a chain of eight delay buffers behind the clock mux. At
placement the receive sinks then spanned 2.29 to 2.77 ns, over the insertion budget of
2.7 ns from the top's pin. The clock tree stage now shortens the receive chains until
their latest sink is within 2.30 ns (28 buffers taken out) and puts every receive
register more than 0.25 ns ahead of the latest behind a buffer of its own (125
buffers). The CTS log gives:

.. code-block:: text

   delay buffers taken out of rx_clk: 28
   branch delay buffers: 23
   sink delay buffers: 125

4 Core chains round the payload bank
====================================

After routing, the 65 sinks of the parser's unit gate (u_parse_clock_gate) came 0.45 ns
after the rest of the core tree, 2.93 to 3.14 ns at the slow corner. The gate stands
north of the payload bank and the delay chain in front of it south of it, and the
router took the net round the bank on Metal2 and Metal3. Placement estimates that net
as a straight line. The slow routed round now takes buffers off the head of every core
delay chain whose latest sink is after 2.75 ns:

.. code-block:: text

   chain at delaybuf_14_core_clk: 1 of 5 buffers taken out, latest leaf 2.870 ns
   chain at delaybuf_20_core_clk: 1 of 4 buffers taken out, latest leaf 2.868 ns
   chain at delaybuf_63_core_clk: 2 of 2 buffers taken out, latest leaf 3.331 ns
   chain at delaybuf_105_core_clk: 1 of 1 buffers taken out, latest leaf 2.946 ns

The estimate after the edit put the parser's sinks below 2.75 ns, but the routed net
still goes round the bank, and they ended at 3.02 ns. The fix that the next pass needs
is at the net itself, a guide on Metal5 across the bank or the chain placed beside the
gate. A func round at the fast corner (5_9_eco_fast) repairs hold after the edit.

5 Routed rounds
===============

The logs of the routed rounds give the worst slack before and after each round:

.. code-block:: text

   5_5_eco_fast        min -0.134 -> -0.040, 234 hold buffers
   5_6_eco_slow        max -0.714 -> 0.244, min 0.067, 5 chain buffers out
   5_7_eco_shift_slow  min -0.118 -> 0.044, 42 hold buffers
   5_8_eco_shift_fast  min -0.021 -> 0.048, 12 hold buffers
   5_9_eco_fast        min 0.004 -> 0.060, 1 hold buffer
   5_10_eco_last       max 0.468, 17 cells resized for setup

An earlier try of this pass without the setup margin ended the slow round at
-0.223 ns on the payload gate copies' enable (u_parse.crc_ok to
u_payload_clock_gate.u_gate_copy11). The repair times the nets of its new buffers by
wire load until the next extraction, and saw that path 0.32 ns better than the
extraction did. The slow round now repairs to a margin of 0.40 ns.

The first whole sign-off run on this layout, with a last ECO margin of 0.10 ns, failed
setup by 0.119 ns on core_rst_n's paths to the payload gate copies
(``core_rst_n to u_payload_clock_gate.u_gate_copy11/GATE; 9 of 8227 endpoints miss``).
The enable of every unit gate now includes the reset, and sign-off's session put the
core inputs' reference register 0.30 ns later than the flow's (crc_error_count[10] at
2.462 ns against consumed_stamp[12] at 2.164 ns). The flow saw +0.179 ns on the same
path. The last ECO now resizes to a margin of 0.45 ns, which took 17 cells up a size
and that path to +0.477 ns in the flow's session.

6 Final figures
===============

The final database was timed by report_timing.tcl on its own SPEF files, one corner a
session (``make -f flow/level.mk LEVEL=ior_lane report STAGES=6_final``). The figures
are given in ns in the following table. Setup and hold include the derates of 0.95
and 1.05.

==============================  ==================  ==================
Figure                          lane_ring           lane_freeze
==============================  ==================  ==================
core_clk setup, slow            +0.525              +0.468
rx_clk setup, slow              +0.314              +0.952
Hold, slow                      +0.226              +0.140
Hold, fast                      +0.068              +0.004
core_clk sinks, slow            2.017 to 2.657      2.120 to 3.019
rx_clk sinks, slow              1.546 to 2.065      1.918 to 2.313
rx_clk skew, slow / fast        0.519 / 0.283       0.395 / 0.220
Routed cells, no fillers        18,751              19,822
==============================  ==================  ==================

Router and antenna violations are 0 in every round, and no net is over its slew,
capacitance or fanout limit.

7 Not checked
=============

The fast corner's hold slack of +0.004 ns with derates leaves no margin. The core
tree's spread of 0.900 ns is the partition's own and is judged across the hierarchy by
``make clock-skew``.
