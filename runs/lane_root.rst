..
   ===========================================================================
   lane_root.rst       Partition with root clock gates, routed
   ===========================================================================

###################
Run lane_root
###################

1 Result
========

The partition of the HEAD RTL (root clock gates, idle floor and ring fixes) was
built from an empty build folder to GDS with the flow of commit 873de1e. Global
routing needed more capacity in the payload bank's side channels, the receive
chains are now trimmed to the gated branches, and the payload gate gets a strong
buffer in the routed slow round. The whole ``signoff run signoff/ior_lane.toml``
passes 28 checks and ends in SIGNOFF FAIL on two: goals, because the floorplan
stage sized the partition from the larger synthesized cell area to 980.16 um by
1,035.72 um (die_area_um2 1,015,200 against at most 1,000,450), and record, whose
stored figures are those of run lane_skew. The receive tree misses its insertion
and skew limits, which sign-off does not judge.

2 Receive tree
==============

The tree builder pads the registers left on the free receive clock (the input
register, the reset, flush and request synchronizers, the register bridge) with
chains of delay buffers to the branches behind the receive root gate. Before
trimming, at placement parasitics and the slow corner, the free registers stood at
3.65 to 3.76 ns and the gated ones at 3.07 to 3.55 ns. The stage then shortened
every receive chain to a fixed 2.30 ns, which in run lane_idle took the free
registers back to 1.10 ns, 2.4 ns ahead of the stages that they feed.

The chains are now shortened to the latest receive sink that no chain feeds
(``CTS_TRIM_TARGET = gated``), 3.168 ns in this run, which takes out 39 of the
builder's 116 receive delay buffers. After the stage the receive sinks span 2.95 to
3.17 ns and the early-branch and early-sink steps add 28 and 7 buffers, against
158 and 468 in the first try of this run with the fixed target. The receive
insertion limit of 2.7 ns is not met: the tree has three gate levels (root, unit
and synthesis gates), each with its own root buffer, and the builder places the
mux and the root gate at the middle of their 1,440 sinks. A try that held the mux
and both root gates beside their clock pins gave receive sinks of 3.67 to 4.63 ns
and core sinks of 2.75 to 3.42 ns, later than with the builder's placement, and was
not kept.

.. code-block:: text

   4_1_cts (placement parasitics, slow)   free rx sinks   gated rx sinks   core sinks
   builder's tree, before the trim        3.65 - 3.76     3.07 - 3.55      2.19 - 2.90
   trim to 2.30 ns (run lane_idle)        1.10            2.4 - 3.4        2.6 - 3.2
   trim to the latest gated sink          2.95 - 3.17     2.95 - 3.17      2.52 - 3.20

3 Global routing
================

Every net from one side of the payload bank to the other runs through the bank's
side channels on Metal2 and Metal4. The core root gate sits at the middle of its
sinks, just south of the bank, while 1,677 of the 2,486 core sinks lie north of it.
The first global routing came out about 15 nets short in the channels (390
overflows on Metal2 and Metal4, reported over the bank itself) with the stock
adjustments of 0.65 on Metal2 and 0.15 on Metal4. At 0.60 and 0.10 it ended without
overflow, and detailed routing ended with no violation after three passes.

4 Payload gate
==============

The tree builder put the payload bank's gate south of the bank and one of its two
loads north of it. Routed, the weak gate drove the detour itself, with 0.92 ns of
slew at its loads and 0.84 ns through the gate, and its seven registers and the
bank's clock pin arrived at 3.79 to 3.94 ns, against 3.21 ns for the rest of the
core tree (5_4_extract, slow). The routed slow round now gives every clock gate
whose loads see more than 0.40 ns of slew a sg13g2_buf_16 beside it (only this
gate qualified), before the core chain trim (targets 3.05 ns for the chains and
2.65 ns for the sink floor, set for the later tree).

.. code-block:: text

   gate u_payload_clock_gate.u_gate: 2 loads at 0.917 ns of slew get a sg13g2_buf_16
   core delay buffers taken out: 11
   core sink delay step 0.145 ns
   core_clk registers behind 1 delay buffers: 249
   core_clk registers behind 2 delay buffers: 5
   core_clk registers behind 3 delay buffers: 319

After the round the core sinks span 2.50 to 3.09 ns and the receive sinks 2.75 to
3.28 ns (5_6_eco_slow extraction, slow).

5 Antenna repair on a port net
==============================

The first routed round stopped with ODB-0373: the antenna repair put a diode on
scan_mode, which the round marks dont-touch to keep hold buffers off port nets. The
mark is now taken off before the antenna rounds.

6 Routed rounds
===============

Worst slack before and after each round, as the rounds' logs give it (each round
times its own corner and mode):

.. code-block:: text

   5_5_eco_fast        max 1.283, min -0.281 -> -0.063, 216 hold buffers
   5_6_eco_slow        max -1.053 -> -0.637, min -0.090, 1 gate buffer, 11 chain buffers out, 277 sink delay buffers
   5_7_eco_shift_slow  min -0.098 -> -0.090, 15 ring delay buffers, 6 hold buffers
   5_8_eco_shift_fast  min -0.046 -> 0.064, 1 hold buffer
   5_9_eco_fast        min 0.034 -> 0.070
   5_10_eco_last       max -0.853 -> 0.439 (42 cells resized), 9 drive buffers, min 0.027

The slow round's miss was core_rst_n's recovery at the payload staging registers
(-0.637 ns). The reset's buffer tree kept a sg13g2_buf_1 on a 0.26 pF net
(1.19 ns), and the last round's resizing cleared it.
The partition is 72% utilized after routing (699,283 um2 with the macros).

At the slow corner on the final extraction, the core sinks span 2.51 to 3.09 ns
from the core_clk pin and the receive sinks 2.75 to 3.28 ns from rx_clk, so the
receive tree is 0.58 ns over its insertion limit of 2.7 ns and its sinks spread
0.53 ns against 0.5 ns (five sinks above 3.2 ns).

7 Sign-off
==========

``signoff run signoff/ior_lane.toml -j 6 --out build/signoff/ior_lane`` (a first
whole run failed crossings, which the configuration now names by the bridge inputs
that the per-domain ring command drives, and was stopped):

.. code-block:: text

   PASS  crossings    12 of 12 items passed
   PASS  lvs          11 of 11 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  goals        1 of 2 items passed
           fail die_area_um2/max: 1.0152e+06 (at most 1.0004e+06)
   FAIL  record       15 of 20 items passed
   SIGNOFF FAIL ior_lane (not signed off): 28 passed; failed: goals, record

Setup slack is +0.485 ns and hold slack +0.054 ns, and the gate-level runs include
the wake-up from idle (in markers) and the resets at idle (in reset_ring) on the
synthesis and final netlists. Record compares the run's figures with the stored
ones of run lane_skew (cell area 452,910 against 442,485 um2, power 7.07 against
10.53 mW, wire 1.341 against 1.288 mm), which were left as they are, since this run
is not signed off.

8 Not done
==========

The outline must be held at 980.16 um by 1,020.60 um, which the floorplan stage
does not do when the cell area grows, so both levels need a new build from the
floorplan on. The receive insertion and skew across the hierarchy, core insertion
and skew across it, flat timing, the Gray spread and the scan shift simulation
were not run, since they read the final top.
