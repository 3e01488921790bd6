..
   ===========================================================================
   lane_outline.rst    Partition on the frozen outline, routed
   ===========================================================================

####################
Run lane_outline
####################

1 Result
========

The partition of the HEAD RTL was built again from the floorplan on, with its
outline held at the 980.16 um by 1,020.60 um fixed at RTL freeze (flow of commit
ad847c2). Run lane_root had let the floorplan stage size the core from the
synthesized cell area, which gave 1,035.72 um and failed the locked die area. The
netlist is that of run lane_root (the RTL and the synthesis settings are
unchanged). The whole ``signoff run`` passes the outline goal now, with setup,
hold, DRC, LVS, IR drop, crossings, coverage and gate-level simulation, and fails
clocks on the receive tree: one port register 0.66 ns from the mean (limit 0.5) and
three clock pins at 170.62 ps of slew at the typical corner (limit 150). It ends in
SIGNOFF FAIL with 27 checks passing.

.. image:: lane_outline_ior_lane.png

2 Outline
=========

The floorplan stage takes the core height from CORE_HEIGHT (997.92 um, 264 rows)
when a level sets it, and reports the utilization that follows:

.. code-block:: text

   cells 349252 um2 (4083 flops as scan), placed 377192 um2, macros 246369 um2
   core 960.00 x 997.92 um, die 980.16 x 1020.60 um, 53.0% placed

Placement, the trees and global routing needed no other change. Global routing
ended without overflow (Metal2 65.4%, Metal3 58.4% used), and detailed routing
without violation.

3 Routed rounds
===============

Worst slack before and after each round, as the rounds' logs give it (each round
times its own corner and mode):

.. code-block:: text

   5_5_eco_fast        max 1.489, min -0.322 -> 0.009, 225 hold buffers
   5_6_eco_slow        max -2.128 -> -1.108, min -0.049, 1 gate buffer, 35 chain buffers out, 156 sink delay buffers, 81 drive buffers
   5_7_eco_shift_slow  min -0.099 -> -0.119, 16 ring delay buffers, 23 hold buffers
   5_8_eco_shift_fast  min -0.031 -> 0.043, 5 hold buffers
   5_9_eco_fast        min 0.043 -> 0.042
   5_10_eco_last       max -1.351 -> 0.042 (125 drive buffers, 37 cells resized), min 0.029

Two faults of the flow showed in this build.

The first fast round after the slow one (5_9_eco_fast) changed no cell, kept its
wires by the rule for such a round, and stopped with 149 nets unrouted: the
incremental global route had taken their wires off after the hold repair tried
buffers and undid them. A round now routes again whenever a net has no wires. The
change to the shared round script alters only that branch, which the earlier
rounds of this run did not take, so they were kept.

The slow round's miss is the core root gate's enable, launched by the descriptor
queue's count registers at 2.93 ns behind the gate and captured at the gate's clock
pin at 0.66 ns. On this placement it crosses the partition on two nets of weak
drivers, and the last round's resizing left it 1.12 ns short:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
        1    0.121    1.634    1.328    4.885 v _13173_/Y (sg13g2_nand3_1)
        2    0.162    0.191    0.571    5.456 v wire7828/X (sg13g2_buf_8)
        3    0.295    1.899    1.536    6.991 ^ _18076_/Y (sg13g2_nor2_2)
        2    0.159    0.596    0.852    7.843 v _18077_/Y (sg13g2_inv_4)
   ...
                                    10.056   data arrival time
                                    -1.121   slack (VIOLATED)

The last round now gives every routed net over 1.5 ns of slew at the slow corner a
drive buffer beside its driver (it was 2.25 ns, 8 pins, against 136 at 1.5 ns). It
added 125 buffers, and the resizing then took the round to +0.042 ns in the flow's
timing. The partition is 73% utilized after routing (703,748 um2 with the macros).

4 Clock trees
=============

At the slow corner on the final extraction, read with the flow's timer:

.. code-block:: text

   clock      sinks   earliest   latest
   core_clk   2,486   2.705      3.318
   rx_clk     1,441   2.724      3.544
   ring_clk     161   3.204      3.259

The core sinks spread 0.61 ns (2.51 to 3.09 ns in run lane_root). The receive tree
is further over its limits than in run lane_root (3.28 ns): three registers stand
at 3.52 to 3.54 ns (u_align.data_q[14], u_align.previous_q[0] and the register
bridge's request synchronizer), 0.3 ns after the rest.

5 Sign-off
==========

``signoff run signoff/ior_lane.toml -j 4 --record --out build/signoff/ior_lane``,
with its verdict:

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  crossings    12 of 12 items passed
   PASS  lvs          11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  power        5 of 5 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/slow_1p08V_125C/rx_clk: 0.66095 ns (at most 0.5), u_rx.u_align.data_q[14]$_DFF_PN0_/CLK at 3.355, mean 2.694; 1 of 21 port registers over
           fail slew/func/typ_1p20V_25C: 170.62 ps (at most 150), u_rx_bridge.req_sync$_DFF_P_/CLK; 3 of 4083 pins over
           fail slew/shift/typ_1p20V_25C: 170.62 ps (at most 150), u_rx_bridge.req_sync$_DFF_P_/CLK; 3 of 4083 pins over
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  goals        2 of 3 items passed
           fail pending/*: nothing fails under the pending row ior_lane:goals: remove the row
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row ior_lane:record: remove the row
   SIGNOFF FAIL ior_lane (not signed off): 27 passed; failed: clocks, goals, record

Goals and record failed only on the pending list that the run read: the outline
goal now passes and its row is removed, and record passed because ``--record``
made this run's figures its own reference.
The three receive registers of section 4 hang on a clock net whose slew is over the
limit, which also makes them the latest receive sinks. Why the routed rounds'
clock leaf repair (0.20 ns of slew at the slow corner) left this net alone was not
looked into. A leaf buffer beside the three registers, as a scripted round on the routed
database, is the fix still to be made. The stored record figures were left as those of
run lane_skew (runs/signoff.csv unchanged), since this build is not signed off, so
the record row stays pending.

6 Not done
==========

The receive tree misses its insertion and skew limits, as in run lane_root, and
fails sign-off's clock checks. The project's scripts that read the final top were
not run on this build.
