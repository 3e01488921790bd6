..
   ===========================================================================
   top_align.rst       Top pass with port rows, scan gates, routed alignment
   ===========================================================================

################
Run top_align
################

1 Result
========

The top was synthesized, floorplanned, placed, given clock trees, routed and streamed
again on the final views of run lane_ring, with five changes: three rows for the lane
ports' buffers below the partitions, a clock gate for each partition's scan_clk pin on
the net of its core_clk pin, a routed round that aligns the partitions' pins and the
top's register branches at the slow corner, the shift-mode repair rounds after routing,
and a 50% slew margin. Sections 7 and 8 give the project's checks and sign-off.

2 Floorplan and port buffers
============================

The partitions moved 34.02 um north, so that three full rows (11.34 to 22.68 um) run
below them and their 20 um halo. The first TopMetal2 strap now lies over those rows
(VSS at 16.9 to 20.9 um), where the TopMetal1 straps end short of the partitions. The
die keeps its outline of 4,140.96 um by 2,071.44 um. ``buffer_ports`` inserted 101
input and 247 output buffers, and every one stays at its pin; 92 of them stand in the
new rows. The same placement stage had taken 97 of them out in run top_close.

3 Scan clock of the partitions
==============================

Review item I2 found each partition's receive tree clocked about 2 ns ahead of its
core tree in shift mode, since the scan_clk pin took the scan clock straight from the
port. The top now gives each partition's scan_clk pin the core clock after
u_core_clock_mux, through a clock gate (sg13g2_slgcp_1, GATE low, SCE on scan_mode)
that only scan mode opens. A first try wired the pin to the core clock without a gate,
and the partition's bench and power checks stopped on it, because the partition
declares scan_clk for shift only and every functional run then toggled it (section 4
of run lane_ring). The clock tree stage puts each gate on the net of its partition's
core_clk pin and beside the pin:

.. code-block:: text

   u_lane0 scan_clk gate u_lane0_scan_gate.u_gate on u_lane0_delayed_clock11579
   u_lane2 scan_clk gate u_lane2_scan_gate.u_gate on clknet_leaf_8_core_clock

4 Clock trees and placement
===========================

The clock tree stage copied the 43 unit-root gates beside the synthesis gates they
clock, added 12 branch delay buffers, 263 sink delay buffers and 2 partition pin
buffers, and estimated the core sinks across the hierarchy at the slow corner:

.. code-block:: text

   u_lane0 sinks            view    4.244    4.905
   u_lane3 sinks            view    4.216    4.877
   epoch banks                 2    4.587    4.592
   top registers            2724    4.512    4.860
   all                              4.216    4.936  spread 0.720, insertion 4.936

Hold was repaired with 517 buffers at the fast corner, 1 at the slow corner and 23 in
shift mode, ending at +0.049, +0.059 and +0.093 ns. Global routing ended with no
overflow (usage 12.66%) and setup +0.303 ns on its estimate, and detailed routing in
66 minutes with no router violation once two rounds of diodes were in.

5 Routed alignment
==================

Timed on its extraction at the slow corner, the routed top had drifted from the
estimate. The two partition pins that had no pin buffer, lane 2 and lane 3, sat on one
leaf net and arrived 0.45 ns ahead of lane 1:

.. code-block:: text

   u_lane1 pin                 1    2.405    2.405
   u_lane2 pin                 1    1.963    1.963
   u_lane3 pin                 1    1.941    1.941
   top registers            2724    4.238    4.718
   all                              3.649    4.774  spread 1.126, insertion 4.774

The first routed round (5_5_eco_fast) now times its input at the slow corner in a
session of its own (skew_measure.tcl), pads each partition pin and its scan_clk gate
onto the latest pin, and delays any top register branch that comes ahead of the
partitions' window. The edited nets have no parasitics until the next extraction, so
the edits are counted in steps of the tree's own buffers (0.157 ns). Two tries of the
round stopped on that before it was written so: timing an edited net gave an infinite
arrival. The round added 1, 0, 3 and 3 buffers in front of the four pins and none on
the top's branches, and the next round's extraction gave:

.. code-block:: text

   u_lane0 pin                 1    2.386    2.386
   u_lane2 pin                 1    2.515    2.515
   u_lane3 pin                 1    2.518    2.518
   epoch banks                 2    4.262    4.276
   top registers            2724    4.238    4.718
   all                              4.094    4.887  spread 0.793, insertion 4.887

The three buffers came out 0.19 ns each, not 0.157 ns, so lanes 2 and 3 now stand
0.11 ns behind lane 1.

6 Repair rounds
===============

The later partition pins cost the merge path its setup. The slow round started at
-0.905 ns on head_pop and ended at -0.267 ns (3 endpoints), as in run top_close, where
it ended at -0.273 ns without the alignment. The path leaves u_lane3/head_floor_valid
3.17 ns after the pin's clock, with 0.44 pF on the partition's output, and crosses the
die to the merge. The logs of the four rounds give:

.. code-block:: text

   5_5_eco_fast        clock leaf buffers 1   Inserted 13 hold buffers.   worst slack min 0.019
   5_6_eco_slow        clock leaf buffers 6   worst slack max -0.267      worst slack min 0.120
   5_7_eco_shift_slow  slew and load buffers 2, clock leaf buffers 5, 6 hold buffers, min 0.032
   5_8_eco_shift_fast  clock leaf buffers 5    Inserted 216 hold buffers.  worst slack min -0.002

Every round ended with no router violation. The clock leaf repair of the three later
rounds went wrong at the partitions' pins. The partition's view gives its core_clk pin
0.46 pF, the load of its whole port net, so no buffer meets the 0.20 ns clock slew
limit there, and each round put one more ``sg13g2_buf_8`` in front of every
partition's core_clk pin and of u_lane3's ring_clk pin. The final database shows
three in front of each core_clk pin (``leaf_buffer12390``, ``12411``, ``12422`` for
u_lane0) and four in front of u_lane3's ring_clk pin. At the slow corner the pins
then arrive 2.95 to 3.17 ns, against 2.39 to 2.52 ns after the alignment. The repair
now leaves partition pins alone, which takes a new run from the first routed round.

7 Flat checks across the hierarchy
==================================

The project's own scripts read both final databases with their SPEF files (runs
top_align and lane_ring, logs build/flow/logs/s4_*.log). Their figures are given in
the following table.

=====================================  ==========================  ==========================
Check                                  Limit                       Result
=====================================  ==========================  ==========================
Core skew, slow, all 12,626 sinks      0.8 ns                      1.470 ns (4.246 to 5.716)
Core insertion, slow                   5.1 ns                      5.716 ns
Core skew and insertion, fast          0.8 ns, 5.1 ns              0.716 ns, 2.482 ns
Receive skew in each partition, slow   0.5 ns                      0.519 ns
Ring skew across the five stations     0.5 ns                      1.139 ns slow, 0.473 ns fast
Gray bits, slow                        6.0 ns, spread 2.0 ns       2.141 ns, spread 0.832 ns
Flat setup, func, slow                 no negative slack           -0.657 ns (4 head_pop)
Flat hold, func, fast                  no negative slack           -0.116 ns (48 endpoints)
Flat output hold, func, fast           no negative slack           -0.004 ns (1 port)
Flat timing, shift                     no negative slack           not timed (see below)
Scan shift                             every bit at its length     pass, 14 chains (Verilator)
Four-state reset simulation            no unknown control output   pass
Partition utilization, placed          52% within 3 points         51.4%
Idle power, routed netlists            15% of full load            67.25% (63.99 of 95.16 mW)
=====================================  ==========================  ==========================

The core and ring skew at the slow corner come from the clock buffers of section 6.
Without them the routed round's figures gave 0.793 ns (view estimate). The flat hold
misses at the fast corner lie on paths into the partitions, whose capture moved later
with those buffers after the last functional round at the fast corner.

The flat shift mode was not timed. Its sessions stopped on 11,508 receive-side
endpoints without a clock: the timer holds the output of each partition's scan_clk
gate at 0, since the gate's enable is tied low, although its test pin opens it in scan
mode. The RTL now gives the enable scan_mode as well (commit 2f02fb1), which takes a
new top run. The flat check itself had first stopped in both modes on 5,656 receive
registers that check_setup lists under two clocks, although case analysis at the
partitions' receive muxes lets one through; it now counts a register only where the
timer gives its clock pin several clocks, and notes the others.

8 Sign-off run
==============

``signoff run signoff/ior_top.toml -j 4`` ran every check but DRC and mutants on the
final database (build/signoff/ior_top_s4, flow of commit be8d8d6, RTL of c7d4da7), with
DRC in a run of its own; the mutant draws had run on the same RTL earlier in the pass
(build/signoff/ior_top_mutants_s4, 25 of 30 and 16 of 20). The run gave:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 790 s
   PASS  antenna      1 of 1 items passed, 979 s
   PASS  bench        21 of 21 items passed, 990 s
   FAIL  electrical   19 of 22 items passed, 1208 s
   FAIL  slack        39 of 43 items passed, 1213 s
   PASS  power        8 of 8 items passed, 1226 s
   PASS  routing      6 of 6 items passed, 1282 s
   FAIL  macros       11 of 12 items passed, 1395 s
   PASS  rtl          6 of 6 items passed, 1401 s
   FAIL  gatesim      5 of 24 items passed, 1407 s
   FAIL  clocks       13 of 14 items passed, 1409 s
   PASS  ir           2 of 2 items passed, 1490 s
   PASS  lvs          11 of 11 items passed, 1972 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL ior_top (not signed off): 22 passed; failed: gatesim, macros, slack, clocks, electrical; open: levels

LVS is clean, with the partition and the kit's SRAM as black boxes. The levels check
finds the partition's passing run older than rtl/ior_top.sv, which changed while this
run was going (commit 2f02fb1, the scan_clk gates' enable). The bench and coverage had
run before that change, and the rtl check compares with scan_mode at 0, where both
versions hold the gates closed. Once the partition's whole run had passed again at
commit 70144b9, ``--only levels`` passed (build/signoff/ior_top_levels). Electrical,
macros and clocks failed only on pending rows under which nothing fails any
more: slew, capacitance and the 96 unbuffered ports, the abstract's obstructions, and
the shift mode's port skew. Those rows were taken out. Slack passes the shift mode's
output hold now, and misses setup at head_pop (-0.513 ns) and hold at four time_high
pins at the fast corner (-0.028 ns in both modes).

Sign-off's static IR drop is 0.24% at worst (2.88 mV on VDD, 1.77 mV on VSS).

Gate-level simulation fails from one random start on each netlist (seed2 on the
synthesized netlist in 10 of 12 runs, seed3 on the final netlist in two). Lane 2 stops
after 8 of 44 packets with none of its credits returned, and the other lanes then hold
all their credits. Every run passes on the RTL, and run top_close passed all 24 items.
The cause was not found in this pass. Each miss is a row of signoff/pending.

9 Not checked
=============

The top's DRC on this run's GDS had not ended when this record was written, and on
run top_close's GDS signoff stopped two of its nine deck runs after 180 minutes (the
seven that ended found no violation). The shift mode was not timed flat. The
partition's views were written once, after its ring delay round, and the top used them
from its clock tree stage on; its placement used the same abstract, whose LEF did not
change.

.. image:: top_align_ior_top.png
   :width: 600
