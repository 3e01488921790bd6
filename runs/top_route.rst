..
   ===========================================================================
   top_route.rst       First routed top with the placed lane views
   ===========================================================================

##############
Run top_route
##############

1 Result
========

The top was routed to TopMetal1 and streamed to GDS with the partition views
of run lane_core_tree, which come from the placed lane. Detailed routing left
no router violation and no antenna violation. The section on figures gives
slack and the clock arrivals. The stages are the shared ones of
flow/level.mk, with the top's own clock tree, hold, global route and ECO
scripts in flow/ior_top/.

2 Causes and fixes
==================

2.1 Congestion beside the east partition
----------------------------------------

Global routing first stopped with 26 overflows (GRT-0116), all in the 10 um
strip under ``u_lane3``. Side B's pins were spread over the whole east edge,
so the half of them beside the partitions had to reach the band through that
strip:

.. code-block:: text

   Total          2504775        436179           17.41%             2 /  2 / 26
   [ERROR GRT-0116] Global routing finished with congestion.

Side pins are now placed beside the band north of the partitions
(flow/ior_top/pins.tcl), and global routing ends with no overflow.

2.2 Insertion after the new placement
-------------------------------------

The new pin placement moved the side registers, and the tree builder then
clocked the latest top registers at 5.150 ns, past the 5.1 ns limit, with the
balance of run top_balance. The clock tree stage (flow/ior_top/cts.tcl) now
takes three steps after the tree is built:

- Each of the builder's delay chains (``delaybuf_*``) loses buffers from its
  end while its latest sink is later than 4.85 ns (9 buffers).
- Each register more than 0.30 ns ahead of the latest top sink is put behind
  an ``sg13g2_buf_4``, a net's early sinks together, in up to six rounds
  (100 buffers).
- Each partition's ``core_clk`` pin is delayed as in run top_balance
  (6 buffers).

The late arrivals at the slow corner, in ns, are given in the following
table, from the stage log and the top's report of 4_3_hold_slow.

==========================  ===============  ===============  ===============
Group                       Tree built       Chains, sinks    After hold
==========================  ===============  ===============  ===============
Partition pins              2.202 to 2.373   2.094 to 2.236   2.361 to 2.492
Partition sinks (views)     4.215 to 4.814   4.107 to 4.677   4.373 to 4.933
Epoch banks                 4.747 / 4.753    4.643 / 4.650    4.645 / 4.652
Top registers               4.536 to 5.150   4.581 to 4.881   4.503 to 4.883
All sinks, spread           0.935            0.774            0.559
==========================  ===============  ===============  ===============

At the fast corner the sinks lie between 2.064 and 2.509 ns, a spread of
0.445 ns.

2.3 Unbuffered scan_mode
------------------------

``scan_mode`` is held at 0 by case analysis, and repair_design left its net
alone. It reaches every clock gate's ``SCE`` and both clock muxes across the
die, and showed 18.7 ns of slew at global route. The top's global route stage
now repairs the design with that case lifted (34 buffers in 7 nets).

2.4 Ready crossings (DR-8)
--------------------------

The placer put both sides' registers near the die's centre (``ready_a_q`` at
x = 2,059 um, ``ready_b_q`` at x = 2,606 um in run top_cts), so the stall
enable is local there. Note that synthesis merged the two enables of the
plan into one ``nand2`` (``_09411_``), since both compute
``ready_a_q & ready_b_q``. What crosses the die is each side's ``ready`` input,
from its edge pin to its register, about 2.1 mm for side A and 1.6 mm for
side B. Each is now a port buffer at the pin and repeaters on a straight line
about every 0.7 mm, whose nets get Metal5 guides of their own after global
routing (flow/ior_top/crossings.tcl). The router kept them on Metal5:

.. code-block:: text

   a_ready_crossing12360    Metal2 1 um, Metal3 1 um, Metal4 1 um, Metal5 700 um
   a_ready_crossing12359    Metal2 5 um, Metal3 1 um, Metal4 1 um, Metal5 709 um
   a_ready_crossing12358    Metal2 1 um, Metal3 1 um, Metal4 2 um, Metal5 709 um
   b_ready_crossing12362    Metal2 1 um, Metal3 1 um, Metal4 20 um, Metal5 750 um
   b_ready_crossing12361    Metal2 1 um, Metal3 7 um, Metal4 16 um, Metal5 758 um

These lines are from a trial route of the same scripts on the database of
run top_cts.

2.5 Partition edges
-------------------

The partition's abstract carries no antenna values. An ``sg13g2_antennanp``
was placed beside each partition input that a top wire reaches and beside
each top gate that a partition output drives (1,713 diodes), before global
routing.

3 Routed lane views
===================

The lane's views from its routed database arrived while this run was in
detailed routing. Its abstract is now 980.16 by 1,001.70 um (900.00 by
1,092.42 um before), and its timing view gives the partition's own core sinks
from 1.655 to 3.486 ns behind the pin at the slow corner (1.917 to 2.325 ns
before), 0.717 to 1.283 ns at the fast corner. The view's own latency report
names the latest sink:

.. code-block:: text

   1.57         network latency u_elastic.head_ready_q$_DFFE_PN0P_/CLK
           3.66 network latency u_payload.staging_head[1]$_DFF_PN0_/CLK
   1.57    3.66 latency
           2.09 skew

With 1.92 ns of spread inside each partition, derated, no tree at the top
can keep the core skew across the hierarchy within 0.8 ns, nor the latest
partition sink within 5.1 ns. A second pass on these views was started in a
work folder of its own (build/flow/ior_top/final_pass). Its floorplan took
the new size (die 4,140.96 by 2,071.44 um) and placement met setup
(+0.919 ns, placement parasitics). The clock tree stage then stopped:

.. code-block:: text

   all                              3.830    6.042  spread 2.212, insertion 6.042
   delay buffers taken out: 67
   sink delay buffers: 606
   all                              3.370    5.898  spread 2.527, insertion 5.898
   Error: cts.tcl, 209 3 nets drive more than the kit's fanout limit

Two faults of the stage show here. When a delay chain is shortened to its
first buffer and that one is taken out too, its loads join the net above it,
which can then drive more than eight pins. And the early-sink step, bounded
only by its six rounds, spent 606 buffers without closing a spread that the
partitions set. Neither was fixed, and that pass did not reach routing.

4 Routed figures
================

The routed top's stages ran partly on the new views. Both ECO passes read
the lane's Liberty as it stood when they started, so 5_5_eco_fast timed the
placed lane's views and 5_6_eco_slow the routed lane's. The slow pass started
from -1.320 ns of setup (-8.111 ns total) and repaired it to -0.016 ns. The
figures in the following table were taken from 6_final with its extracted
parasitics and the routed lane's views, one corner a session
(flow/scripts/report_timing.tcl and flow/ior_top/top_report.tcl), in ns.

===============================  =================  =================
Figure                           Slow               Fast
===============================  =================  =================
core_clk setup                   -0.016 (1 end)
core_clk hold                    +0.059             +0.007
lane3_rx_clk hold                +0.024             -0.108 (1 end)
Receive clocks setup, worst      +0.688
ring_clk setup / hold            +19.416 / +0.289   +0.069 (hold)
Core sinks, spread               2.123              0.670
Core insertion                   6.089              2.316
Top registers                    4.322 to 4.952     1.739 to 1.964
a_ready, buffer to register      1.002 (+2.042)     0.359
b_ready, buffer to register      1.211 (+1.928)     0.483
===============================  =================  =================

The failing setup endpoint is ``u_lane2/core_rst_n``, the reset into the
partition against the routed view's recovery arc. The failing hold endpoint
is ``scan_in[9]`` into ``u_lane3``, lane 3's receive chain. Both come from
the change of views after the top was placed.

Detailed routing left no violation after each of its rounds. The total wire
length is 2,907,689 um with 145,982 vias. Antenna repair took one round of
diodes in 5_3_route (18 nets), two in 5_5_eco_fast and three in
5_6_eco_slow, and global routing had put 315 diodes on the ring inputs, up to
39 on ``ring_in_data[3]``. The ECO passes rerouted two of side A's three
crossing nets on Metal3 (700 and 709 um), since their repeaters were resized
and the global router's guides came back. The top's ECO script now puts the
Metal5 guides back on a rerouted crossing net. That was checked only in a
session that builds the guides on 5_6_eco_slow, and the ECO was not run
again.

5 Not checked
=============

The top was placed and its trees built on the placed lane's views, with
900.00 by 1,092.42 um partitions, while 6_final.gds was streamed with the
routed lane's GDS of 980.16 by 1,001.70 um, so the partitions overlap in the
stream and the layout does not match the views that sign-off reads. The
skew and insertion figures count the partition's own sinks from its view, and
no flat timing was run. The global route stage of this run marked the
crossing repeaters do-not-touch, which stopped the first ECO pass with
RSZ-3009. The script now leaves the repeaters free and the ECO script clears
the mark, but global routing was not run again with it. The top's own copy
of flow/scripts/eco.tcl must follow the shared script's later changes by
hand. The strict antenna deck was not run. Logs and reports are kept in
build/flow/ior_top/runs/top_route/.

.. image:: top_route_ior_top.png
   :width: 600
