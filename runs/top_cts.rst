..
   ===========================================================================
   top_cts.rst         First top clock tree with the placed lane views
   ===========================================================================

##############
Run top_cts
##############

1 Result
========

The top's trees were built with the lane's clock tree stage (flow/scripts/cts.tcl, with the
lane's settings) on the top as placed again with the new partition views (15,023 cells,
+0.138 ns worst setup after detailed placement, against 15,042 and +0.132 ns in run
placed_d8). Each partition is a macro whose timing views were written from the
lane's database after its trees and hold repair in run lane_core_tree. Those views carry
the partition's tree as clock tree paths (``min_clock_tree_path``, ``max_clock_tree_path``
on ``core_clk``), and the tree builder balanced the top's registers against them.

Every partition's ``core_clk`` pin is reached within the planned 2.4 ns, and the top's own
registers within the 5.1 ns limit. The skew across the hierarchy, estimated from the views,
exceeds the 0.8 ns limit at the slow corner by about 0.11 ns (section 3). The stage log
reads:

.. code-block:: text

   [WARNING CTS-0041] Net "core_clk" has 1 sinks. Skipping...
   [INFO CTS-0011]  Clock net "core_clock" for macros has 57 sinks.
   [INFO CTS-0011]  Clock net "core_clock_regs" for registers has 423 sinks.
   copied unit-root clock gates: 43
   branch delay buffers: 4

The 57 macro sinks are the four partitions, the two epoch banks and the clock gates on
``core_clock``, the copies included.

2 Insertion at the top
======================

The late arrival at the slow corner and the fast corner, from the ``core_clk`` pin through
``u_core_clock_mux`` with the 5% derate, after hold repair, is given in the following
table in ns.

==============================  =================  =================  ==========
Sink                            Slow               Fast               Target
==============================  =================  =================  ==========
``u_lane0/core_clk``            2.195              1.332              2.4
``u_lane1/core_clk``            2.053              1.027              2.4
``u_lane2/core_clk``            2.232              1.116              2.4
``u_lane3/core_clk``            2.218              1.267              2.4
Epoch banks ``A_CLK``           4.665 / 4.671      2.191 / 2.196
Top registers (2,724)           4.607 to 4.976     2.093 to 2.331     5.1
==============================  =================  =================  ==========

The ring tree reaches the partitions' ``ring_clk`` pins at 1.996 to 2.180 ns and the top's
74 ring registers at 2.754 to 2.959 ns (slow).

3 Skew across the hierarchy
===========================

No flat timing was run. The partition's own sinks lie 2.012 to 2.441 ns behind its pin at
the slow corner and 0.895 to 1.123 ns at the fast corner (run lane_core_tree), and adding
these to the pin arrivals above gives the estimate in the following table, in ns.

==========  ======================  ======================  =========  =====
Clock       Partition sinks         Top sinks               Spread     Limit
==========  ======================  ======================  =========  =====
core, slow  4.065 to 4.673          4.607 to 4.976          0.911      0.8
core, fast  1.922 to 2.455          2.093 to 2.331          0.533      0.8
ring, slow  2.720 to 2.922          2.754 to 2.959          0.239      0.5
ring, fast  1.372 to 1.553          1.343 to 1.455          0.210      0.5
==========  ======================  ======================  =========  =====

Two things make the slow core spread. The top's registers end 0.30 ns after the
partitions' latest sink, since the tree builder pads them past the views' longest clock
tree path. And ``u_lane1``'s pin is clocked 0.18 ns ahead of the other three, so its
earliest sink sets the low end.

4 Slack after the tree
======================

The worst slack of each clock after hold repair is given in the following table, in ns,
with the figures after detailed placement of this run (ideal clocks) for comparison.

==============  ==================  ==================  ==================
Clock           Setup, placed       Setup, tree         Hold slow / fast
==============  ==================  ==================  ==================
core_clk        +0.138              +0.049              +0.035 / -0.048
lane0_rx_clk    +1.883              +0.011              +0.282 / +0.415
lane3_rx_clk    +1.738              +0.048              +0.282 / +0.539
ring_clk        +20.011             +19.482             +0.180 / +0.025
==============  ==================  ==================  ==================

The crossing bounds keep at least 4.93 ns and recovery at least 1.56 ns, and lanes 1 and
2 keep +0.502 and +0.208 ns of setup. One core hold endpoint still fails by 0.048 ns at
the fast corner after both hold passes. The slow pass repairs setup again after its hold
repair, and nothing checks the fast corner after that, which is the likely cause. It was
not traced.

The worst lane clock path at the top is the functional-mode ``scan_out[0]`` of lane 0's
receive chain. It takes the view's clock-to-output of 3.256 ns and 1.0 ns of top buffers
to the north edge, against the 5.2 ns output budget, and has 0.011 ns left. It had
1.883 ns after placement, and the cause of the drop was not analysed. Hold repair added
303 buffers at the fast corner and 5 at the slow one, and the top has 16,620 cells.

5 Not checked
=============

The partitions are timed by views of the placed lane with placement parasitics, so the top's
balance rests on an estimate of the partition's tree. The cross-hierarchy skew is an
estimate from those views, and no flat timing of both netlists was run. Nothing was
routed, and shift mode was not timed after the tree. The gate copies at the top have not
been through sign-off's equivalence or a scan shift simulation.

.. image:: top_cts_ior_top.png
   :width: 600
