..
   ===========================================================================
   lane_close.rst      Lane pass with gate copies kept, port buffers, shift hold
   ===========================================================================

################
Run lane_close
################

1 Result
========

The lane partition was placed, given clock trees, routed and streamed again with
four changes to the flow: copies of the unit-root clock gates stay beside the gates they
clock, every port has a buffer at its pin, hold is repaired in shift mode at placement
and after routing, and the routed repair rounds buffer slew and load misses that
repair_design leaves. The late gated branch of run lane_route is gone (core skew
0.639 ns at the slow corner, was 1.883 ns), and the whole sign-off run passes every
check except one shift-mode port skew item, which is listed (section 8).

2 Gate copies moved by the tree builder
=======================================

Run lane_route left one copy of the payload bank's unit-root gate across the bank from
the synthesis gate it clocks. The copies are placed on their gates before the tree is
built, so a scratch trace printed the pair after each command of the clock tree stage
on the placed database (``_18482_`` is the synthesis gate):

.. code-block:: text

   before the tree          _18482_ 570720 483840   u_gate_copy12 570720 480060
   after clock_tree_synthesis  _18482_ 714917 686325   u_gate_copy12 570720 480060
   after repair_design      _18482_ 714720 733320   u_gate_copy12 570720 480060

The tree builder moves a gate that starts a tree of its own to the middle of its sinks.
The 12 registers of ``_18482_`` lie on both sides of the payload bank, so the gate went to
the bank's north edge and legalization put it north of the bank, while the copy stayed
south. The stage now puts every copy on its gate again right after the tree is built,
and stops if legalization leaves a copy more than ``CTS_COPY_DISTANCE`` (40 um) from its
gate. In this run the pair stands 10 um apart:

.. code-block:: text

   u_payload_clock_gate.u_gate_copy12 (706.56, 733.32)   gate branch_delay6620 (712.80, 729.54)

The same fix went into the top's clock tree stage, which also got the clock buffer
splitting of the lane's stage (its first pass on the routed views had stopped on three
tree buffers with 16 loads).

3 Port buffers
==============

Sign-off counted 301 ports that meet logic with no buffer. The placement stage now runs
``buffer_ports`` with ``sg13g2_buf_4`` and moves each buffer to its pin, since
``buffer_ports`` leaves it beside its logic. At the top this was up to 1.2 mm from the
pin, and the receive data buffers stood north of the partitions while their pins are
south of them. A top port that reaches partition pins alone keeps no buffer, because the
partition buffers it. The lane got 108 input and 257 output buffers, and the top 100 and
247, of which 97 were taken out again.

4 Hold in shift mode
====================

No stage repaired hold in shift mode, and sign-off found up to -1.427 ns at the
synchronizers between trees, since every tree runs on scan_clk in that mode. Two stages
now repair hold with the shift constraints at the slow corner with 0.10 ns of margin,
4_4_shift_slow after the clock tree's hold repair and 5_7_eco_shift_slow after the routed
repair rounds. At placement the lane stage found and fixed:

.. code-block:: text

   0 |  0 |   0 | 0 | +0.0% | -1.079 | -22.226 | u_core_bridge.u_req_sync.stage1$_DFF_PN0_/D
   final |  0 | 111 | 0 | +0.2% |  0.127 |   0.000 | core_reg_addr[3]$_DFF_PN0_/D

5 Time count hold at the pin
============================

The first try of this pass ended the slow hold stage at -0.608 ns. The fast stage had put
a hold buffer between each ``time_gray`` port and its new port buffer, which delays both
branches of the bit, and the slow stage's setup repair then took 40 of them out again to
meet the 6.0 ns Gray bound:

.. code-block:: text

   0* |  0 | 0 | ... |  -0.997 | ... | u_rx.u_time_sync.u_gray_sync.stage1\[19\]$_DFF_PN0_/D
   final | 40 | 5 | ... |   0.006 | ... | u_rx.u_time_sync.u_gray_sync.stage1\[10\]$_DFF_PN0_/D
   [INFO RSZ-0059] Removed 40 buffers.
   worst slack min -0.608

Hold repair now keeps off every net between a port and its port buffer, so the hold
delay goes on the branch to the core register beside the pin only. The stages then
ended at +0.050 ns (fast), +0.163 ns (slow) and +0.127 ns (shift), and the Gray bound
kept +0.672 ns.

6 Placed figures
================

The lane's database after the shift stage was timed by report_timing.tcl, one corner a
session (placement parasitics). The figures are given in ns in the following table.

==============================  ==================  ==================
Figure                          lane_route 4_3      lane_close 4_4
==============================  ==================  ==================
core_clk setup, slow            +0.488              +0.546
Worst bound (rx_clk), slow      +1.595              +0.672
Hold, slow / fast               +0.041 / +0.015     +0.163 / +0.043
core_clk insertion, slow        1.874 / 2.326       1.874 / 2.327
core_clk skew, slow / fast      0.452 / 0.303       0.452 / 0.303
rx_clk skew, slow / fast        0.411 / 0.306       0.411 / 0.307
Cells                           17,320              18,037
==============================  ==================  ==================

The placed skew was the same in run lane_route, whose late branch showed only after
routing, so the placed figures do not show whether the fix holds.

7 Routing and repair rounds
===========================

Global routing ended with no overflow in 3 min 33 s (usage 32.5%), and detailed routing
with no router violation. Timed before any repair on the extraction of stage 5_4, one
corner a session (report_timing.tcl, log build/flow/logs/lane54_slow.log), the core tree
kept its placed balance, so the late branch of run lane_route is gone:

==============================  ==================  ==================
Figure, slow corner             lane_route 5_4      lane_close 5_4
==============================  ==================  ==================
core_clk insertion              2.082 / 3.982       2.001 / 2.528
core_clk skew                   1.899               0.527
rx_clk skew                     0.518               0.511
core_clk setup                  -0.494              -0.363 (6 endpoints)
Hold                            -1.182              -0.069 (2 endpoints)
==============================  ==================  ==================

The first repair rounds of this run left sign-off's electrical check with 12 slew pins,
among them the payload bank's data inputs at 1.004 ns against the macro's 0.595 ns,
and one load of 307 fF. The bank's data pins are on its north edge, while the cells
that drive them stand south of it, and the routes go round the bank through a side
channel. repair_design sizes such nets from placement estimates, which run straight
across the bank, so it left them as they were. The same run's clocks check found 41
register clock pins over 150 ps at the typical corner, behind tree buffers with a
0.1 ns edge whose sinks legalization had put far away.

Each repair round now buffers a macro input that misses its slew limit at the macro's
edge beside the pin, and any other failing net beside its driver
(flow/scripts/electrical.tcl). Slow clock leaves get the largest tree buffer and a
buffer of their own at the centre of their slow sinks. A fourth round repairs hold in
shift mode at the fast corner, where the slow round had left -0.055 ns. The rounds were
run again from stage 5_4, and their logs give:

.. code-block:: text

   5_5_eco_fast        clock leaf buffers for slew: 11   Inserted 69 hold buffers.   worst slack min 0.029
   5_6_eco_slow        buffers on routed slew and load misses: 11                    worst slack max 0.184
   5_7_eco_shift_slow  buffers on routed slew and load misses: 2   Inserted 8 hold buffers.   min 0.145
   5_8_eco_shift_fast  Inserted 20 hold buffers.                                     worst slack min 0.087

Every round ended with no router violation and no antenna violation. The final
database was timed by report_timing.tcl on its own SPEF files (logs
build/flow/logs/lane6b_slow.log and _fast.log), and the figures are given in ns in the
following table.

==============================  ==================  ==================
Figure                          lane_route 6_final  lane_close 6_final
==============================  ==================  ==================
core_clk setup, slow            +0.072              +0.524
rx_clk setup, slow              +0.137              +0.315
core_clk recovery, slow         +0.204              +0.365
Hold, slow                      +0.035              +0.226
Hold, fast                      +0.014              +0.068
core_clk insertion, slow        2.082 / 3.982       2.017 / 2.656
core_clk skew, slow / fast      1.883 / 0.594       0.639 / 0.333
rx_clk skew, slow / fast        0.519 / 0.276       0.518 / 0.283
Worst bound (rx_clk), slow      +1.585 (5_4)        +0.652
Cells without fillers           17,617              18,724
==============================  ==================  ==================

The clock leaf buffers made the slow sinks later, and the core skew rose from 0.527 ns
to 0.639 ns. The receive skew stays 0.018 ns over the specification's 0.5 ns.

8 Sign-off run
==============

The whole ``signoff run signoff/ior_lane.toml -j 6 --record`` on the final database
(commit 09ee28a, build/signoff/ior_lane) ended as follows:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 771 s
   PASS  gatesim      24 of 24 items passed, 1656 s
   PASS  mutants      2 of 2 items passed, 1927 s
   PASS  rtl          7 of 7 items passed, 2090 s
   PASS  drc          3 of 3 items passed, 2538 s
   FAIL  slack        42 of 45 items passed, 1541 s
   FAIL  electrical   19 of 22 items passed, 1539 s
   FAIL  clocks       15 of 17 items passed, 1637 s
   SIGNOFF FAIL ior_lane (not signed off): 25 passed; failed: slack, clocks, electrical

Every failing item of slack and electrical, and one of clocks, was a pending row of
run lane_route under which nothing fails any more (hold at the typical corner and in
shift mode, shift output hold, slew, capacitance, port buffers and clock slew). Those
rows were taken out, and ``--only slack,clocks,electrical`` on the same database
(build/signoff/ior_lane_recheck) then gave:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 98 s
   PASS  slack        42 of 42 items passed, 99 s
   OPEN  clocks       15 of 16 items passed, 180 s
           fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.367 ns (at most 1.2),
           ring_out_data[7]$_DFF_PN0_/CLK at 0.6779, mean 2.045; 78 of 3964 port registers over

The one miss left is the shift mode's port skew. In that mode every tree runs on
scan_clk, and the ring tree (78 sinks, 0.7 ns) is early against the core and receive
trees (about 2 ns). It stays a row of signoff/pending, because delaying the ring tree
would move the ring skew across the stations (0.484 ns flat, limit 0.5) unless the
top's ring tree moves with it. Sign-off's own extraction gives setup +0.184 ns and
hold +0.056 ns, static IR drop 0.161% (1.93 mV) and 14.12 mW on the workload at the
typical corner. The new tests of the mutant draws (decoy comma across the receive
reset, merge pairs over the stamp residues) catch 27 of 30 and 15 of 20.

9 Not checked
=============

The flow's slack is its own extraction, scaled by 1.12 and 0.88. The placed figures of
section 6 were timed on the try before the port buffers were moved to their pins. The
kept stages were not timed again at placement, and their hold stages inserted the same
numbers of buffers (635, 19 and 111). The first routed repair rounds of this run, which
lacked the routed electrical and clock leaf repair, were replaced and their sign-off
run was stopped after slack, electrical and clocks had reported.

.. image:: lane_close_ior_lane.png
   :width: 400
