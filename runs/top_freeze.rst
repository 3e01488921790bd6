..
   ===========================================================================
   top_freeze.rst      Top pass on the frozen partition
   ===========================================================================

##################
Run top_freeze
##################

1 Result
========

The top was built from synthesis to GDS with the RTL that is frozen (commit 90ac3b1)
and the partition of run lane_freeze, with the flow of commit 9373220. The die keeps
4,140.96 um by 2,071.44 um, and the band north of the partition row is 1,028.16 um
since the partition grew to 1,020.60 um. Flat timing across the hierarchy passes in both
modes at both corners. The core tree misses its skew across the hierarchy, 1.189 ns
against 0.8 ns, and idle power is 52.54% of full load against 15%.

2 Routed rounds and the last ECO
================================

The logs of the routed rounds give the worst slack before and after each round:

.. code-block:: text

   5_5_eco_fast        min -0.052 -> 0.033, 131 hold buffers
   5_6_eco_slow        max -0.596 -> -0.084, min 0.208
   5_7_eco_shift_slow  min 0.076 -> 0.178
   5_8_eco_shift_fast  min -0.003 -> 0.007
   5_9_eco_last        max 0.135, min 0.091, 4 cells resized, 1 buffer, 11 delay cells

The slow round left the merge compare's path from u_lane2/head_floor_valid to
head_pop[3] at -0.084 ns. The partition's view gives that output 3.312 ns after the
core_clk pin, and a sg13g2_nand2_2 in the compare drives 0.195 pF. The last ECO now
resizes cells for setup to a margin of 0.10 ns on the final extraction, where the
timer sees every net it changes.

3 Checks on the final layout
============================

The project's own scripts read both final databases with their SPEF files (commit
9373220). Their figures are given in the following table.

=====================================  ==========================  ===============================
Check                                  Limit                       Result
=====================================  ==========================  ===============================
Flat setup, func, slow                 no negative slack           +0.111 ns
Flat hold, func, slow and fast         no negative slack           +0.243 ns, +0.062 ns
Flat hold, shift, slow and fast        no negative slack           +0.191 ns, +0.062 ns
DR-8 ready crossings, slow, flat       about 3 ns of 8.4 ns        setup slack 5.637 ns or more
Core skew, slow, all 12,638 sinks      0.8 ns                      1.189 ns (3.911 to 5.099), open
Core insertion, slow                   5.1 ns                      5.099 ns
Core skew and insertion, fast          0.8 ns, 5.1 ns              0.536 ns, 2.145 ns
Receive skew in each partition, slow   0.5 ns                      0.395 ns (0.220 ns fast)
Ring skew across the five stations     0.5 ns                      0.452 ns slow
Gray bits, worst and spread            6.0 ns, 2.0 ns              2.189 / 0.678 ns slow
Utilization and channels               52%, at most 60 um          51.2%, 39.84 to 40.32 um
Idle power, routed netlists            15% of full load            52.54% (45.36 of 86.33 mW), open
Scan shift, four-state reset           every chain, no X           pass (14 chains), pass
=====================================  ==========================  ===============================

The core sinks of the check give the cause of the skew miss:

.. code-block:: text

   group                      sinks  entry ns    min ns    max ns   skew ns
   top registers               2724               4.248     4.762     0.515
   u_lane0 registers           2476     2.258     4.200     5.099     0.899
   u_lane1 registers           2476     1.968     3.911     4.809     0.899
   u_lane2 registers           2476     2.107     4.049     4.948     0.899
   u_lane3 registers           2476     2.107     4.048     4.947     0.899
   all core sinks             12638               3.911     5.099     1.189

Each partition spans 0.899 ns by itself (run lane_freeze, section 4), and the top's
pin alignment left the four core_clk pins 0.29 ns apart. Against run top_scangate, idle
power fell from 63.35 to 45.36 mW and full load from 94.95 to 86.33 mW, and the clock
nets at idle from 42.71 to 33.83 mW.

4 Sign-off
==========

The partition's whole ``signoff run signoff/ior_lane.toml -j 6 --record`` at commit
206b698 ended in SIGNOFF OPEN with 27 checks passing and its func port skew open
under its pending row (run lane_freeze). The top's whole ``signoff run
signoff/ior_top.toml -j 8`` on this layout (build/signoff/ior_top_whole) gave:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 509 s
   PASS  slack        42 of 42 items passed, 553 s
   PASS  clocks       13 of 13 items passed, 605 s
   PASS  ir           2 of 2 items passed, 770 s
   PASS  lvs          11 of 11 items passed, 1007 s
   PASS  mutants      2 of 2 items passed, 1163 s
   PASS  drc          3 of 3 items passed, 1349 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail ior_lane: build/signoff/ior_lane/report.json says OPEN [open: listed at the block's level]
   FAIL  record       18 of 20 items passed, 0 s
           fail cell_area_um2: 3.7896e+05, recorded as 3.8688e+05 (within 7.74e+03)
           fail power_mw: 56.692, recorded as 71.459 (within 1.43)
   SIGNOFF FAIL ior_top (not signed off): 29 passed; failed: record; open: levels

Setup is +0.135 ns and hold +0.070 ns (fast, func), static IR drop 0.173%, and the
mutant draws catch 27 of 30 and 16 of 20. The record check compares with the figures
of run top_scangate, and both moved with the frozen RTL, power on the workload from
71.46 to 56.69 mW. A run of power, placement and routing with ``--record`` (build/signoff/top_rec_fz)
then wrote die area, core area, cell area, wire length and power to runs/signoff.csv.
The whole run was not repeated after it, so no whole top run has passed its record
check on these figures yet.

5 Not checked
=============

The whole top run was not repeated with ``--record``. The kit's extra DRC decks and
density rules were not run. The DR-8 crossings' layers were not traced in this run.
