..
   ===========================================================================
   top_skew.rst        Top pass with the partition pins aligned twice
   ===========================================================================

################
Run top_skew
################

1 Result
========

The top was built from its floorplan to GDS on the partition of run lane_skew, with the
RTL that is frozen (commit 90ac3b1) and the flow of commit f474b8d. The whole
``signoff run signoff/ior_top.toml -j 8 --out build/signoff/ior_top_whole --record``
ends in SIGNOFF PASS with 30 checks, DRC (main decks), LVS and levels included. The
core tree now meets its skew across the hierarchy, 0.703 ns at the slow corner against
0.8 ns (1.189 ns in run top_freeze), with an insertion of 4.875 ns against 5.1 ns.
Idle power is still 52.17% of full load against 15%.

2 Partition pins
================

In run top_freeze the first routed round put sg13g2_buf_4 buffers at each partition's
core_clk pin, counted with a step of 0.163 ns, the median of the tree's own buffers of
that cell. The view gives that pin 0.46 pF, and each of those buffers came out 0.23 to
0.27 ns long once routed, so the pins ended 0.29 ns apart (1.968 to 2.258 ns). Now the
first round gives each pin that shares a tree net a sg13g2_buf_16 of its own and moves
the scan_clk gate ahead of it, and the slow round measures the pins again on the routed
extraction and puts a chain of sg13g2_buf_8 in front of each pin's driver, where each
buffer drives one buffer input, counted with the median step of the tree's own
sg13g2_buf_8 chains. A func round at the fast corner (5_9_eco_fast) repairs hold after
it. The logs give:

.. code-block:: text

   5_5_eco_fast   partition pin drivers: 1
   5_6_eco_slow   u_lane0 core_clk pin at 2.085 ns: 0 buffers of 0.101 ns
                  u_lane1 core_clk pin at 2.076 ns: 0 buffers of 0.101 ns
                  u_lane2 core_clk pin at 2.026 ns: 1 buffers of 0.101 ns
                  u_lane3 core_clk pin at 1.799 ns: 3 buffers of 0.101 ns

The final pins arrive at 2.046 to 2.096 ns at the slow corner.

3 Routed rounds and the last ECO
================================

.. code-block:: text

   5_5_eco_fast        min -0.130 -> 0.010, 207 hold buffers
   5_6_eco_slow        max -1.185 -> -0.055, min 0.109
   5_7_eco_shift_slow  min -0.070 -> 0.109, 1 hold buffer
   5_8_eco_shift_fast  min -0.019 -> 0.056, 21 hold buffers
   5_9_eco_fast        min 0.041 -> 0.052
   5_10_eco_last       max 0.116, min 0.058, 11 cells resized, 19 port hold delay cells

4 Checks on the final layout
============================

Sign-off (whole run): setup +0.116 ns (slow, func), hold +0.072 ns (fast, func) and
+0.078 ns (fast, shift), port skew 0.440 ns, IR drop 0.117%, power 57.02 mW on the
workload, DRC clean on the main decks, LVS clean, gate-level simulation, mutants 27 of
30 and 16 of 20, levels passing on the partition's whole run of run lane_skew.

The project's own scripts on the final databases of both levels (``make clock-skew
flat-timing gray-spread utilization idle-power scan-shift
scan-shift-four-state-ior_top xcheck``):

.. code-block:: text

   all core sinks   12638   4.172   4.875   0.703   5.1   0.8   PASS   (slow)
   all core sinks   12638   1.730   2.045   0.316   5.1   0.8   PASS   (fast)
   all ring sinks     386   4.128   4.422   0.294         0.5   PASS   (slow)
   u_laneN rx sinks  1430   1.937   2.335   0.398   2.7   0.5   PASS   (slow)

============================  ==================  ==================
Figure                        top_freeze          top_skew
============================  ==================  ==================
Core skew, slow / fast        1.189 / 0.536       0.703 / 0.316
Core insertion, slow          5.099               4.875
Partition pins, slow          1.968 to 2.258      2.046 to 2.096
Top registers, slow           4.248 to 4.762      4.230 to 4.792
Ring skew, slow               0.452               0.294
Flat setup, slow func         +0.111              +0.105
Flat hold, fast func / shift  +0.062 / +0.062     +0.059 / +0.026
Flat hold, slow               +0.243 / +0.191     +0.232 / +0.232
DR-8 setup slack, slow flat   5.637 or more       4.642 or more
Gray worst / spread, slow     2.189 / 0.678       2.005 / 0.738
Gray worst / spread, fast     0.784 / 0.277       0.720 / 0.278
Idle power (typical)          52.54%              52.17% (45.48 of 87.18 mW)
============================  ==================  ==================

Scan shift passes through all 14 top chains and 3 partition chains (Verilator and
Icarus), the four-state reset simulation passes, and utilization passes (51.2%,
channels 39.84 to 40.32 um, die 2:1 within 0.96 um).

5 Not checked
=============

The kit's extra DRC decks are not run on the top, and density is not checked (no metal
fill). The layers of the DR-8 ready crossings were not traced on this run; their flat
timing is met. Flat hold in shift mode at the fast corner is +0.026 ns, a thin margin.
The top's own registers span 0.562 ns at the slow corner and set the low end of the
core window; no branch delay was needed in either round.
