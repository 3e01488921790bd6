..
   ===========================================================================
   top_pinbuf.rst      Top pass with buffers at the partitions' output pins
   ===========================================================================

################
Run top_pinbuf
################

1 Result
========

Both levels were rebuilt from an empty build folder. The partition (flow and RTL of
commit 91732af) reproduced run lane_ring exactly, and the top was synthesized, placed,
given clock trees, routed and streamed on its final views with the flow of commit
ff4b4cf (RTL of 2f02fb1). Against run top_align, three things changed: the clock leaf
repair leaves partition pins alone, each partition's scan_clk gate opens on
scan_mode, and the placement stage buffers every long partition output at its pin.
The top's sign-off now passes every timing, clock and electrical item; what stays
open is gate-level simulation from one random start, the top mutant draw, DRC, the
partition's receive skew (0.019 ns over), flat hold in shift mode, and idle power.

2 Partition
===========

``make route-ior_lane abstract-ior_lane`` (8 threads) took 40 minutes. Its final
report (``make -f flow/level.mk LEVEL=ior_lane STAGES=6_final report``) gives the
figures of run lane_ring to the picosecond:

.. code-block:: text

   slow: core_clk   check         0.525      0.000        0      5284
   slow: rx_clk     check         0.314      0.000        0      2843
   slow: core_clk   check (hold)  0.226      0.000        0      7757
   slow: rx_clk     1414          1.546      2.065    0.519
   fast: derates 0.95/1.05 in: worst hold slack 0.068 ns, 0.139 ns without them

The whole ``signoff run signoff/ior_lane.toml -j 4`` on it ended in
``SIGNOFF PASS ior_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals,
faults`` (build/signoff/ior_lane). That run was not recorded with --record; the
recorded pass in runs/signoff.csv is still that of commit 70144b9.

3 Partition output buffers
==========================

In run top_align the merge's head_pop missed setup by 0.513 ns: each partition's
head_floor_valid left it 3.17 ns after its pin's clock, since the partition's view
timed the whole 0.44 pF wire across the die at its output pin. The placement stage
now puts a ``sg13g2_buf_8`` just outside the partition's nearest edge on every
partition output whose net runs further than 300 um (half perimeter) and reaches no
top port (``buffer_block_outputs`` in flow/scripts/electrical.tcl). It inserted 820,
205 a partition. Placement ended at +0.071 ns, global routing at +0.432 ns, and the
slow routed round, which started at -0.432 ns on the first extraction, at +0.070 ns
(run top_align: -0.267 ns).

4 Clock trees and routed rounds
===============================

With the clock leaf repair off the partition pins, the routed alignment round added
one buffer in front of lane 0's and lane 3's core_clk pins and none later. The logs of
the four rounds give:

.. code-block:: text

   5_5_eco_fast        worst slack min -0.199 -> 0.041
   5_6_eco_slow        worst slack max -0.432 -> 0.070, min 0.072, 51 buffers
   5_7_eco_shift_slow  worst slack min 0.072 -> 0.143, 1 hold buffer
   5_8_eco_shift_fast  worst slack min -0.020 -> 0.017

Detailed routing ended with no router violation, 0 antenna violations after 23 diodes,
and the final area is 4,500,168 um2 (53% of the top's core).

5 Flat checks across the hierarchy
==================================

The project's own scripts read both final databases with their SPEF files:

=====================================  ==========================  ==========================
Check                                  Limit                       Result
=====================================  ==========================  ==========================
Core skew, slow, all 12,626 sinks      0.8 ns                      0.772 ns (3.952 to 4.724)
Core insertion, slow                   5.1 ns                      4.724 ns
Core skew and insertion, fast          0.8 ns, 5.1 ns              0.373 ns, 1.974 ns
Receive skew in each partition, slow   0.5 ns                      0.519 ns (0.283 ns fast)
Ring skew across the five stations     0.5 ns                      0.233 ns slow
Gray bits, worst and spread            6.0 ns, 2.0 ns              2.365 / 1.034 ns slow, 0.817 / 0.277 ns fast
Flat setup, func, slow                 no negative slack           +0.000 ns, no failing endpoint
Flat hold, func, fast                  no negative slack           -0.015 ns (1: ready_b_q)
Flat hold, shift, slow and fast        no negative slack           -0.060 ns (20), -0.034 ns (18)
DR-8 ready crossings, slow, flat       about 3 ns of 8.4 ns        setup slack 5.509 ns or more
Scan shift                             every bit at its length     pass, 14 top and 3 partition chains
Four-state reset simulation            no unknown control output   pass
Utilization and channels               52%, channels              pass
Idle power, routed netlists            15% of full load            66.72% (63.36 of 94.96 mW)
=====================================  ==========================  ==========================

Flat shift mode is now timed (38,496 endpoints). Its hold misses all sit at the first
stages of each partition's core-to-receive synchronizers (u_word_rd_sync,
u_flush_req_sync): in shift mode the receive tree takes the scan_clk gate's branch and
the core tree the core_clk pin's, and the top balances those two pins only in func mode
at the slow corner. The sign-off slack check, which times the partition by its views,
passes them.

6 Sign-off run
==============

``signoff run signoff/ior_top.toml -j 6`` ran every check but gatesim and DRC
(build/signoff/ior_top), gatesim in a run of its own (build/signoff/ior_top_gatesim):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   FAIL  slack        42 of 45 items passed   (the three failing items are pending rows
                                               under which nothing fails any more)
   PASS  clocks       13 of 13 items passed
   PASS  macros       11 of 11 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed     (25 of 30, as before)
   PASS  lvs          11 of 11 items passed
   PASS  levels       1 of 1 items passed
   figures: power_mw=71.471 setup_slack_ns=0.064288 hold_slack_ns=0.021522
   SIGNOFF FAIL ior_top (not signed off): 26 passed; failed: slack; open: mutants

The three slack rows were taken out of signoff/pending after this run. Gate-level
simulation fails as in run top_align: 10 runs on the synthesized netlist from the
second random start and 2 on the final netlist from the third.

A trace of the synthesized netlist's workload run from the second start showed lane
2's head register keeping its random start value after reset. The two-state simulator
started the partition's core_rst_n at 0, so it never fell and no asynchronous reset
branch ran; registers behind the descriptor queue's unit clock gate then reset only if
that gate opened during reset, which in lane 2 it did not. Opening the partition's two
unit clock gates while core_rst_n is low, in a scratch copy of its RTL, made all 12
runs pass from eight random starts on the synthesized netlist, but on the final
netlist 10 runs then failed from the third start with a wrong payload word in lane
3's first packet. That change is therefore not made, and the second cause is not
found.

7 Not checked
=============

signoff's DRC was not run on this GDS: on run top_close's it stopped two decks at its
180-minute limit. The project's stand-in (``make drc-deep``, the kit's runner in deep
mode over 6 processes) was started on this GDS. Within an hour all 41 of its rule
tables had ended and reported 2,048 metal1_pin_Offgrid items, 1,024 inside each of the
kit's two SRAM cells, and 251 density and filler items at the die (the design carries
no metal fill), and nothing else; the runner's remaining rules, those outside its
tables, had not ended when this was written. Run on the partition's GDS, which signoff's DRC passes, the stand-in reports
1,044 items, 1,024 of them metal1_pin_Offgrid and 20 density rules: its rule
selection does not yet match sign-off's, so it cannot stand in as it is.

.. image:: top_pinbuf_ior_top.png
   :width: 600
