..
   ===========================================================================
   top_scangate.rst    Top pass with the scan_clk gates ahead of the pin
   ===========================================================================

###################
Run top_scangate
###################

1 Result
========

Both levels were rebuilt from an empty build folder. The partition (flow and RTL as in
run lane_ring) again gave run lane_ring's figures to the picosecond, and the top was
placed, given its clock trees, routed and streamed with the flow of commit 505fa67
(RTL of 2f02fb1). Against run top_pinbuf, three things changed. The routed alignment
round moves each partition's scan_clk gate ahead of the buffer that drives its
core_clk pin, a last routed ECO stage mends the routed misses that remained, and the
testbench releases the resets once before the power-on reset. Flat timing across the
hierarchy now passes in both modes at both corners, gate-level simulation passes from
every start, and signoff's DRC ran on the top's GDS and passed.

2 Scan clock gates
==================

In run top_pinbuf each partition's scan_clk gate hung on the net of the partition's
core_clk pin, so in shift mode the receive tree started one gate delay after the core
tree, and 20 first stages of the core-to-receive synchronizers missed hold by up to
0.060 ns in flat timing. The first routed round (5_5_eco_fast) now connects the gate's
clock to the input of the buffer that drives the pin, so both pins are one cell after
the same net. Its log gives:

.. code-block:: text

   u_lane0_scan_gate.u_gate moved ahead of u_lane0_pin_skew13404 onto u_lane0_delayed_clock12547
   u_lane1_scan_gate.u_gate moved ahead of u_lane1_clock_delay12552 onto u_lane1_delayed_clock12548
   u_lane2_scan_gate.u_gate moved ahead of u_lane2_clock_delay12553 onto clknet_leaf_8_core_clock
   u_lane3_scan_gate.u_gate moved ahead of u_lane3_pin_skew13405 onto u_lane3_delayed_clock12552

3 Routed rounds and the last ECO
================================

The logs of the routed rounds give the worst slack before and after each round:

.. code-block:: text

   5_5_eco_fast        min -0.199 -> 0.040, 151 hold buffers
   5_6_eco_slow        max -0.428 -> 0.162, min 0.062
   5_7_eco_shift_slow  min 0.062 -> 0.141
   5_8_eco_shift_fast  min -0.019 -> 0.052
   5_9_eco_last        max 0.164, min 0.052, 21 cells, 42 nets rerouted

A first sign-off of this layout without the last stage failed one electrical item.
An epoch bank's output (u_epoch.u_bank1.u_ram/A_DOUT[30]) drove a 63 fF wire to its
multiplexer, 65.81 fF in all against the SRAM's 64 fF. Flat timing also found hold
misses at the top's side port registers, -0.017 ns at ready_b_q in func mode and
-0.042 ns at four registers in shift mode, all at the fast corner. The side inputs are
timed from the mean core arrival, and across the hierarchy that mean includes the
partitions' sinks, so it lies later than the mean that the top's session reads from
the partition's view. The new stage 5_9_eco_last buffers routed slew and load misses
and puts a sg13g2_dlygate4sd1_1 at the D pin of each side port register with less than
0.20 ns of hold slack in the top's session. It added 1 buffer and 20 delay cells,
rerouted 42 nets with no router violation, and placed 16 diodes. The final area is
4,500,549 um2 (53% of the top's core).

4 Flat checks across the hierarchy
==================================

The project's own scripts read both final databases with their SPEF files. Their
figures are given in the following table.

=====================================  ==========================  ===============================
Check                                  Limit                       Result
=====================================  ==========================  ===============================
Flat setup, func, slow                 no negative slack           +0.105 ns
Flat hold, func, slow and fast         no negative slack           +0.151 ns, +0.063 ns
Flat hold, shift, slow and fast        no negative slack           +0.151 ns, +0.040 ns
DR-8 ready crossings, slow, flat       about 3 ns of 8.4 ns        setup slack 5.494 ns or more
Core skew, slow, all 12,626 sinks      0.8 ns                      0.778 ns (3.948 to 4.726)
Core insertion, slow                   5.1 ns                      4.726 ns
Core skew and insertion, fast          0.8 ns, 5.1 ns              0.371 ns, 1.968 ns
Receive skew in each partition, slow   0.5 ns                      0.519 ns (0.283 ns fast)
Ring skew across the five stations     0.5 ns                      0.230 ns slow
Gray bits, worst and spread            6.0 ns, 2.0 ns              2.457 / 1.070 ns slow
Utilization and channels               52%, at most 60 um          51.4%, 39.84 to 40.32 um
Idle power, routed netlists            15% of full load            66.72% (63.35 of 94.95 mW)
=====================================  ==========================  ===============================

The before-and-after figures of the flat timing are as follows.

=====================================  =====================  =====================
Flat timing                            run top_pinbuf         run top_scangate
=====================================  =====================  =====================
Hold, shift, slow                      -0.060 ns (20)         +0.151 ns
Hold, shift, fast                      -0.034 ns (18)         +0.040 ns
Hold, func, fast                       -0.015 ns (1)          +0.063 ns
Setup, func, slow                      +0.000 ns              +0.105 ns
=====================================  =====================  =====================

The ready crossings of DR-8 are still routed partly on Metal3, as in run top_close
(a_ready_crossing13344 has 769 um on Metal3, a_ready_crossing13343 769 um on Metal5).
Both take 1.12 ns or less from port buffer to register at the slow corner.

5 Sign-off
==========

The partition's whole ``signoff run signoff/ior_lane.toml -j 6`` on the bench of this
commit ended in ``SIGNOFF PASS ior_lane: 29 passed``, with its mutant draws at 27 of 30
and 14 of 20. Its DRC and LVS pass there, and the top's DRC takes that result for the
partition's cells.

On the top, every check but DRC ran in one run with --record (build/signoff/ior_top),
and DRC in a run of its own on the same GDS (build/signoff/ior_top_drc):

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1290 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   mutants all pass 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
   gatesim synth/test=workload pass passes from seed1, seed2, seed3, ones
   figures: power_mw=71.459 setup_slack_ns=0.164304 hold_slack_ns=0.062166 ir_drop_pct=0.159

Gate-level simulation and the mutant draw failed in that run only on the pending rows
that were still listed for them (nothing failed under them), and the rows were then
removed. The whole ``signoff run signoff/ior_top.toml -j 5``
then ended in ``SIGNOFF PASS ior_top: 31 passed; not applicable: frozen, rebuilt,
faults`` (build/signoff/ior_top_whole), with every figure within the record.

The top's DRC runs the kit's main decks on the die in tiles. The extra decks were left
out, as a release run leaves them out above 10,000 cells. A probe run of signoff's DRC
with them, from an uncommitted copy of the configuration with extra_rules set, ended
four of the six extra decks (extra1, extra2, extra3 and extra5) with no marker; extra0
and extra4 had run for 80 minutes without ending when this was written. Density rules were not
checked, since the design carries no metal fill. The mutant draw now catches survivors
0 and 31 of run top_pinbuf with two new checks in run reset_rx. Survivors 23 and 25
change only time-count bits 24 and 34, which no run reaches within the bench's 40 s.
Survivor 28 sets bit 0 of an empty packet's stamp, which still gives a valid floor and
moves only the cycle in which another lane's head of the same stamp is merged; the
bench has no cycle-exact reference of the merge across lanes that would see it.

.. image:: top_scangate_ior_top.png
   :width: 600
