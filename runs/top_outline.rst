..
   ===========================================================================
   top_outline.rst     Top on the frozen partition outline, partial build
   ===========================================================================

######################
Run top_outline
######################

1 Result
========

The top of the HEAD RTL was built against the views of run lane_outline after its
routed slow round (abstract_tree, stage 5_6_eco_slow), with the flow of commit
11c30a1; its routed rounds read the round script of commit 6e086eb. The top's
synthesis was run again for its changed settings and gave the same netlist.
It is routed to its final stage (6_final) with no router violation; its GDS, a
sign-off run and the project's scripts that read the final top had not been run
when the project's files were committed, apart from the clock skew script (section 5). No sign-off run was made on it.

2 Clock trees
=============

The builder had padded the scan gates' clock pins with delay chains, and the tree
stage then moves those pins onto the partitions' core_clk nets. Run top_root kept
the chains, 103 buffers without a load that toggled in every cycle (1.04 mW at idle
and at load). The stage now removes clock buffers left without loads:

.. code-block:: text

   delay buffers taken out: 27
   branch delay buffers: 72
   sink delay buffers: 328
   partition pin buffers: 0
   clock buffers without loads removed: 145

At the tree stage the partition pins stood at 1.94 to 2.44 ns, against a target of
1.83 ns, because lanes 2 and 3 shared one leaf buffer over about 1,000 um. The first
routed round gives each pin a driver of its own, and the slow round then aligns
them. After the slow round, at its extraction and the slow corner, with the
partition's sinks taken from its view:

.. code-block:: text

   core_clk sinks across the hierarchy, slow corner, late arrival (ns)
     group                   sinks      min      max
     u_lane0 pin                 1    1.838    1.838
     u_lane0 sinks            view    4.283    4.883
     u_lane1 pin                 1    1.923    1.923
     u_lane1 sinks            view    4.369    4.968
     u_lane2 pin                 1    2.003    2.003
     u_lane2 sinks            view    4.449    5.048
     u_lane3 pin                 1    1.992    1.992
     u_lane3 sinks            view    4.437    5.037
     epoch banks                 2    4.428    4.472
     top registers            2780    4.418    4.742
     all                              4.283    5.048  spread 0.765, insertion 5.048

Both are inside their limits (0.8 ns and 5.1 ns) by this measure, which takes the
partition's sinks from its view after the slow round, not from its final netlist.

3 Routing and repair rounds
===========================

.. code-block:: text

   4_1_cts             max -2.566 -> 0.056
   5_1_global_route    no overflow (13.3% of the resources), max -0.638 -> 0.151, min -0.090
   5_5_eco_fast        max 2.764, min -0.280 -> 0.016, 69 hold buffers, 3 pin drivers
   5_6_eco_slow        max -0.255 -> 0.049, min 0.133, 95 cells resized
   5_7_eco_shift_slow  min -0.080 -> 0.110, 1 hold buffer
   5_8_eco_shift_fast  min -0.023 -> -0.025, 3 hold buffers
   5_9_eco_fast        min -0.007 -> 0.014
   5_10_eco_last       max 0.111, min 0.051 (slow, func), 5 cells resized, 1 drive buffer

The shift round at the fast corner ended at -0.025 ns, and the later rounds do not
time shift mode, so shift hold at the fast corner is expected to be the first
sign-off miss of this build. The top is 54% utilized after routing (4,577,078 um2
with the partitions and banks).

4 Idle power
============

With the partition's final netlist (run lane_outline) and this top's netlist after
its slow round, both with typical parasitics, ``make idle-power`` (POWER_STAGE
routed, as in run top_root) reads:

.. code-block:: text

   Group (mW)                     idle         load
   clock                       13.5371      53.1871
   standard cells              17.2710      92.8425
   FAIL idle_ratio         idle standard-cell power 18.60% of full load (17.2710 of 92.8425 mW), at most 15%

The top idles at 6.23 mW (7.26 in run top_root) and each partition at 2.76 mW. The
split by delay chain is in section 12.2 of the specification.

5 Clock skew on the final netlists
==================================

``make clock-skew`` on the final netlists and extractions of runs lane_outline and
this run:

.. code-block:: text

   all core sinks             12722               4.403     5.049     0.645        5.1      0.8  PASS
   u_lane0 rx sinks            1440     0.173     2.743     3.563     0.820        2.7      0.5  FAIL
   top station                  114               2.821     2.999     0.178
   u_lane0 station              161     1.720     5.081     5.136     0.055
   all ring sinks               758               2.821     5.246     2.425                 0.5  FAIL

Core insertion and skew across the hierarchy are met. The receive tree misses as in
run lane_outline. The ring sinks of the partitions stand 2.1 to 2.2 ns after the
top station's: each partition delays its ring tree to about 3.0 ns after its pin in
its shift round, and the top's ring pins, at 1.72 to 1.91 ns, are not moved to
match. The cause was not looked into further.

6 Not done
==========

The top's GDS, its whole sign-off run, flat timing, the Gray spread, scan shift,
make views, make reports and the release run were not run on this build. The
partition's final views (build/flow/ior_lane/abstract) were written, but the top
was built against those after the partition's slow round.
