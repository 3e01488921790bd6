..
   ===========================================================================
   lane_skew.rst       Partition core tree spread taken in after routing
   ===========================================================================

###################
Run lane_skew
###################

1 Result
========

The partition of the frozen RTL (commit 90ac3b1) was taken again through the routed
rounds with the flow of commit ddb145e. Synthesis, placement, the clock tree and
routing reproduced run lane_freeze exactly (the clock tree stage's database and the
extracted database of routing have the same cells, places and nets, compared by a
checksum). The first routed round (5_5_eco_fast) was therefore not run again: its
database and extraction are those of run lane_freeze, taken on from there, and the run
starts to differ in the routed slow round. (Synthesis had run again only because a
file's date had changed; the netlist and every stage up to routing came out the same.) Its core sinks now
span 2.319 to 2.978 ns at the slow corner, against 2.120 to 3.019 ns in run
lane_freeze, and the whole sign-off run ends in SIGNOFF PASS.

2 Cause of the spread
=====================

The payload bank is 784.48 um wide in a 980.16 um core, and its obstructions cover
Metal1 to Metal4 over its whole outline. Metal5, the partition's top layer, runs east
to west, so no vertical layer crosses the bank: a net from one side of it to the other
goes round one of its ends. In run lane_freeze 65 clock nets had loads across the bank
from their driver (59 of them in the core tree), and the router took each round it.
Placement and the tree builder estimate those nets as straight lines, so the tree was
balanced on wires that the router made up to about 1 mm longer. The parser's unit gate
was the worst (run lane_freeze, section 4), but the spread was the tree's as a whole:
the routed core sinks ran from 2.1 to 3.0 ns, with 291 of 2,476 registers under
2.3 ns.

3 The slow round's core sink delay
==================================

The routed slow round (5_6_eco_slow) first takes the core delay chains' heads off as
before, and then puts every core register more than half a step ahead of 2.40 ns behind
delay buffers (``delay_early_registers`` in ``flow/scripts/clock_branches.tcl``, set by
ECO_SINK_FLOOR and ECO_SINK_MAX_BUFFERS in ``flow/ior_lane/stages.mk``). The arrivals
and the step, the median delay of the tree's own sg13g2_buf_4 at the slow corner, come
from the routed extraction. Registers on one leaf net that need the same count share
one chain, placed at their centre. The stage's log gives:

.. code-block:: text

   core delay buffers taken out: 5
   core sink delay step 0.144 ns
   core_clk registers behind 1 delay buffers: 555
   core_clk registers behind 2 delay buffers: 81
   core sink delay buffers: 175

An earlier try of the same round measured the arrivals before the chain trim, and put
only 231 registers behind one buffer each: the trim takes the delay off every branch
below a trimmed chain, not only off its late one (the parser gate's copy south of the
bank shares its chain), and those registers came out early after it. The trim now
comes first; its own nets, whose loads changed, are timed without their wires until
the next extraction.

4 Routed rounds
===============

The logs of the routed rounds give the worst slack before and after each round (the
first round is the one of run lane_freeze, reproduced):

.. code-block:: text

   5_5_eco_fast        min -0.134 -> -0.040, 234 hold buffers
   5_6_eco_slow        max -0.714 -> -0.006, min 0.117, 5 chain buffers out, 175 sink delay buffers
   5_7_eco_shift_slow  min -0.147 -> -0.050, 40 hold buffers
   5_8_eco_shift_fast  min -0.063 -> 0.084, 488 hold buffers
   5_9_eco_fast        min 0.084, no change
   5_10_eco_last       max 0.573, 41 drive buffers, 21 cells resized for setup

The delayed registers cost hold on the scan shift paths into them, which have no logic
between flops: the shift round at the fast corner took 488 hold buffers, against 12 in
run lane_freeze.

The first try of the last ECO stage routed a data net that goes round the bank
(_08404_, from _13259_ south of the bank to u_parse.select_raw[20] north of it) from a
slew of 2.386 ns to 2.542 ns at the slow corner, with no edit of its own, and sign-off
failed slew at its 4 pins against the kit's 2.507 ns. The last ECO now takes every net
over ECO_SLEW_LIMIT (2.25 ns, 90% of the kit's limit) as a miss ahead of its routing,
which put drive buffers on 41 nets; no net is over the limit after it.

5 Final figures
===============

The final database was timed by report_timing.tcl on its own SPEF files, one corner a
session (``make -f flow/level.mk LEVEL=ior_lane report STAGES=6_final``). The figures
are given in ns in the following table. Setup and hold include the derates of 0.95
and 1.05.

==============================  ==================  ==================
Figure                          lane_freeze         lane_skew
==============================  ==================  ==================
core_clk setup, slow            +0.468              +0.573
rx_clk setup, slow              +0.952              +0.691
Hold, slow                      +0.140              +0.227
Hold, fast                      +0.004              +0.042
core_clk sinks, slow            2.120 to 3.019      2.319 to 2.978
core_clk sinks, fast            not recorded        0.960 to 1.233
rx_clk sinks, slow              1.918 to 2.313      1.917 to 2.315
rx_clk skew, slow / fast        0.395 / 0.220       0.398 / 0.222
Routed cells, no fillers        19,822              19,998
Design area (um2)               686,347             688,854
==============================  ==================  ==================

Router and antenna violations are 0 in every round.

6 Sign-off
==========

``signoff run signoff/ior_lane.toml -j 6 --out build/signoff/ior_lane --record`` on this
layout, at commit ddb145e with the pending row of the port skew taken out, ends in:

.. code-block:: text

   SIGNOFF PASS ior_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its figures: setup +0.573 ns (slow, func), hold +0.037 ns (fast, shift) and +0.054 ns
(fast, func), port skew 0.461 ns against 0.5 (0.530 ns in run lane_freeze), IR drop
0.215%, power 10.53 mW on the workload, DRC clean, LVS clean, gate-level simulation
24 of 24, mutants 26 of 30 and 14 of 20. Two earlier whole runs failed. The first, on
the layout before the slew fix, failed electrical (section 4) and was stopped before its
DRC and mutants had ended. The second, on this layout, failed only clocks, since the
pending row of the port skew had nothing left under it; the row was then removed.

7 Not checked
=============

The core tree's spread of 0.659 ns is the partition's own and is judged across the
hierarchy by ``make clock-skew`` (run top_skew). The latest core sinks are still the
parser's, behind its unit gate north of the bank (2.90 to 2.96 ns after the slow
round): the chain in front of it has no buffer left to take out, so the floor of 2.40
ns was set from them, and the extra delay buffers and hold buffers add to the clock
and idle power (not measured separately).
Density rules are not checked (the design carries no metal fill), and the kit's SRAM
cells are black boxes to DRC.
