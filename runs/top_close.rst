..
   ===========================================================================
   top_close.rst       Top placed and routed on the routed partition
   ===========================================================================

###############
Run top_close
###############

1 Result
========

The top was floorplanned, placed, given clock trees, routed and streamed to GDS on
the routed partition's abstract, so its GDS now holds the partition it was placed
with (die 4,140.96 um by 2,071.44 um). Its whole sign-off run passes gate-level
simulation, equivalence, rtl, crossings, grid, IR drop, routing and antenna checks,
and leaves setup on the merge path (-0.273 ns), a few hold and shift-mode items, three
loads, unbuffered ports to the partitions and the core skew across the hierarchy
(1.238 ns) open. Each is a row of signoff/pending.

2 Floorplan and placement
=========================

The top was floorplanned again on the abstract of the routed partition, 980.16 um by
1,001.70 um, which gives a die of 4,140.96 um by 2,071.44 um (2:1, 8.58 mm2) with
channels of 40 um between the partitions. Placement ended with setup met at the slow
corner and ideal clocks (+0.948 ns). The port buffers of section 3 of run lane_close
were added here too. Of the top's 347 port buffers, 97 were taken out again, because
their ports reach partition pins alone.

3 Clock trees
=============

The clock tree stage ran on the partition's views of its own clock tree stage, written
while the partition routed, since the partition's outline and pins no longer change
with its routing (``make -f flow/level.mk LEVEL=ior_lane abstract
ABSTRACT_STAGE=4_4_shift_slow``). ``make signoff`` writes the views from the routed
partition before the top is placed, so it does not repeat this order. The stage
copies the top's unit-root gates beside the gates they clock, pads the partitions'
core_clk pins and the early top registers, and now splits tree buffers that drive more
than 8 loads, which had stopped run top_route_lane_views on the routed views of run
lane_route. The stage's own report of the core sinks across the hierarchy, at the
slow corner with placement parasitics (logs stages/4_1_cts.log):

.. code-block:: text

   u_lane0 sinks            view    3.974    4.448
   u_lane1 sinks            view    3.947    4.420
   u_lane2 sinks            view    3.972    4.446
   u_lane3 sinks            view    4.030    4.504
   epoch banks                 2    4.311    4.622
   top registers            2724    4.039    4.451
   all                              3.947    4.622  spread 0.675, insertion 4.622

The estimate meets both the 0.8 ns skew and the 5.1 ns insertion of the specification.
In run top_route_lane_views, on the views of the partition with the late payload
branch, the same stage had reached a spread of 2.527 ns before it stopped.

4 Scan ports and shift-mode hold
================================

The first clock tree pass of this run repaired hold in shift mode for the first time
at this level. The scan outputs of the receive chains then carried 1.5 ns of hold
delay, and missed their functional 5.2 ns budget at the slow corner:

.. code-block:: text

   lane0_rx_clk check        -0.582     -0.582        1        22
   lane2_rx_clk check        -1.566     -1.566        1        22
   Endpoint: scan_out[6] (output port clocked by lane2_rx_clk)

In shift mode every port holds 0.0 ns after the mean scan arrival, about 4.3 ns into the
cycle, so the hold delay is needed. In the functional mode nothing drives or samples the
scan ports, so their budget outside the block went from 5.2 ns to 2.0 ns (top SDC and
signoff/ior_top.toml). A second pass then stopped short of hold at the slow corner
(-0.166 ns, scan_in to lane 1) and in shift (-1.385 ns), because hold repair kept off
every port net, and a top port wired to partition pins alone has no port buffer. Such
nets are free now. After the third pass the clock tree stages gave:

.. code-block:: text

   4_2_hold_fast   Inserted 511 hold buffers.   worst slack min 0.045
   4_3_hold_slow   Inserted 1 hold buffers.     worst slack min 0.113
   4_4_shift_slow  Inserted 39 hold buffers.    worst slack min 0.107

with setup +0.377 ns at the slow corner (report_timing.tcl, placement parasitics).

5 Routing and repair rounds
===========================

Global routing ended with no overflow (usage 12.3%), and detailed routing, with 13
antenna diodes added, with no router violation after 83 min at 8 threads. Timed
before any repair (stage 5_4, slow corner, log build/flow/logs/top54_slow.log), setup
missed by 1.467 ns on the known merge path from ``u_lane3/head_floor_valid`` to
``head_pop``, whose weak cells drive long routed nets (``_14685_`` an inv_1 into
0.300 pF, 1.578 ns of slew).

The top stops after the slow repair round. Each round takes 25 to 45 minutes there,
most of it in detailed routing over the whole die, and the shift mode's hold was
repaired at placement (4_4_shift_slow). The two rounds gave:

.. code-block:: text

   5_5_eco_fast  Inserted 97 hold buffers.   clock leaf buffers for slew: 1   worst slack min 0.044
   5_6_eco_slow  Inserted 76 buffers in 121 nets.   buffers on routed slew and load misses: 13
                 clock leaf buffers for slew: 5      worst slack max -0.263   worst slack min 0.133

The final database was timed by report_timing.tcl and by the top's hierarchy report on
its own SPEF files (logs build/flow/logs/top6_slow.log, _fast.log and top6_hier.log).
The figures are given in ns in the following table, beside those of the clock tree
stage, which rest on placement estimates and the partition's placed views.

==================================  ==================  ==================
Figure                              4_4_shift_slow      6_final
==================================  ==================  ==================
core_clk setup, slow                +0.377              -0.273 (4 head_pop)
Hold, slow / fast                   +0.113 / +0.045     +0.133 / -0.023 (1)
Core sinks, slow, view estimate     3.947 to 4.622      3.800 to 4.867
Core spread, slow, view estimate    0.675               1.067
a_ready, port buffer to register    not timed           1.027
b_ready, port buffer to register    not timed           0.764
==================================  ==================  ==================

The top's own registers arrive 0.24 ns earlier after routing (3.800 against 4.039 ns),
while the partitions' sinks arrive later, since their views were written again from the
partition's final database after the top's repair rounds had run on the earlier views
(partition tree 2.017 to 2.656 ns against 2.001 to 2.528 ns). The flat clock report of
section 6 gives 1.238 ns.

The ready crossings of DR-8 were routed mostly on Metal3, not on Metal5 as the review
states: ``a_ready_crossing13138`` has 740 um on Metal3 and ``a_ready_crossing13136`` 735 um
on Metal5. The guides that the global routing stage writes for these nets were not
followed by detailed routing or the repair rounds, which was not traced further. Both
crossings still take 1.0 ns or less of the 3 ns estimate.

6 Flat checks across the hierarchy
==================================

The project's own scripts read both final databases with their SPEF files (make
flat-timing, clock-skew, gray-spread, scan-shift, utilization and idle-power). Their
figures are given in the following table.

=====================================  ==========================  ==========================
Check                                  Limit                       Result
=====================================  ==========================  ==========================
Core skew, slow, all 12,626 sinks      0.8 ns                      1.238 ns (3.800 to 5.038)
Core insertion, slow                   5.1 ns                      5.038 ns
Receive skew in each partition, slow   0.5 ns                      0.518 ns
Ring skew across the five stations     0.5 ns                      0.484 ns
Gray bits, slow                        6.0 ns, spread 2.0 ns       2.547 ns, spread 1.001 ns
Flat setup, func, slow                 no negative slack           -0.429 ns (4 head_pop)
Flat hold, func, fast                  no negative slack           -0.025 ns (4 endpoints)
Flat hold, shift, slow / fast          no negative slack           -1.826 / -0.845 ns (403 / 439)
Scan shift, 14 chains                  every bit at its length     pass (Verilator)
Partition utilization, placed          52% within 3 points         51.4% (61.4% routed)
Idle power, routed netlists            15% of full load            66.50%
=====================================  ==========================  ==========================

The shift mode's flat hold misses lie at the partitions' receive-to-core synchronizers
and record registers (``u_lane3/u_elastic.u_ready_sync.stage1``, -1.83 ns). At the top
in shift mode, each partition's scan_clk pin, which clocks its receive tree, gets the
scan clock straight from the port, while its core_clk pin gets it through the top's
core tree about 2 ns later. The partition's own shift constraints define all three
pins at the same time, so its repair could not see this (review item I2). In the
functional mode the top pads each partition's core_clk pin, and the same is needed
for scan_clk.

7 Sign-off run
==============

The whole ``signoff run signoff/ior_top.toml -j 8 --record`` on the final database
(commit 09ee28a, build/signoff/ior_top) gave, as far as it had come when this record
was written:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 962 s
   FAIL  electrical   10 of 19 items passed, 965 s
   FAIL  slack        36 of 42 items passed, 977 s
   FAIL  clocks       12 of 13 items passed, 1085 s
   OPEN  macros       10 of 11 items passed, 1152 s
   PASS  rtl          6 of 6 items passed, 1298 s
   PASS  ir           2 of 2 items passed, 1359 s
   OPEN  mutants      1 of 2 items passed, 1980 s
   OPEN  lvs          11 of 12 items passed, 2206 s

The DRC check was still running its KLayout decks after more than an hour when this
record was written, so the top's DRC is not known.

Sign-off agrees with the flow on setup (-0.273 ns at the slow corner, 4 head_pop
endpoints). Its other misses are one fast hold endpoint (-0.0125 ns), the shift mode's
output hold at scan_out[0] (-0.287 ns) and port skew (1.495 ns, the top ring station),
one diode input's slew, three loads (one buffer, and two epoch bank outputs over the
macro's 64 fF), and 96 ports that reach partition pins with no buffer at the top. The
macros check finds that the top was floorplanned with the obstructions of the earlier
partition abstract. Each is a row of signoff/pending with its cause.

The whole run's LVS check ran while the partition's own run was still going, and it
could not use the partition's result (``nothing shows that this macro is clean``).
Run again alone once the partition's run had passed LVS
(``--only lvs --out build/signoff/ior_top_lvs``), it passed all 11 items, the
partition and the kit's SRAM as black boxes:

.. code-block:: text

   note: black boxes, not checked inside: ior_lane (passed in .../signoff/ior_lane/report.json)
   note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)

8 Not checked
=============

The top runs no repair round after routing in shift mode and none at the fast corner
after the slow round. The partition's views used by the repair rounds were those of
its first routed version, and the final views came later. The ready crossings were not
routed on Metal5 as DR-8 states. The routed top's shift-mode timing rests on the
partition's views, which carry the functional clock paths only; flat timing covers it.

.. image:: top_close_ior_top.png
   :width: 600
