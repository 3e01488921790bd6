..
   ===========================================================================
   top_balance.rst     Top core tree balanced against the partitions
   ===========================================================================

##################
Run top_balance
##################

1 Cause
=======

In run top_cts the tree builder clocked the top's registers past the longest
clock tree path of the partition views, and each partition's ``core_clk`` pin
about 2.4 ns ahead of them. The partitions' own sinks therefore ended 0.30 ns
before the top's earliest register, and the core skew across the hierarchy
was 0.911 ns at the slow corner against the 0.8 ns limit.

2 Fix
=====

The top's clock tree stage (flow/ior_top/cts.tcl) now delays each partition's
``core_clk`` pin after the tree is built. Buffers (``sg13g2_buf_4``) are put in
front of the pin, one at a time, until the middle of the partition's sinks
meets the middle of the top's registers. The partition's sinks are its pin's
late arrival plus the view's ``min_clock_tree_path`` and ``max_clock_tree_path``,
derated by 1.05 like the top's own cells. A pin is never delayed so far that
the partition's latest sink passes the top's latest register, which keeps the
insertion where the tree builder put it. The stage log reads:

.. code-block:: text

   u_lane0 core_clk pin: 1 buffers, arrival 2.485 ns, target 2.494 ns
   u_lane1 core_clk pin: 3 buffers, arrival 2.554 ns, target 2.494 ns
   u_lane2 core_clk pin: 1 buffers, arrival 2.512 ns, target 2.494 ns
   u_lane3 core_clk pin: 1 buffers, arrival 2.482 ns, target 2.494 ns
   partition pin buffers: 6

The slow hold pass (flow/ior_top/hold.tcl) now repairs setup only where its
hold buffers broke it. In run top_cts that repair ran after the fast pass,
and one fast hold endpoint was left at -0.048 ns. Setup was met after the slow
hold repair here, so the repair did not run.

3 Arrivals per sink group
=========================

The late arrival of each group of ``core_clk`` sinks after hold repair is given
in the following table in ns, as the top's report
(``make -f flow/level.mk LEVEL=ior_top top-report``) gives it, with placement
parasitics.

==========================  ===============  ===============
Group                       Slow             Fast
==========================  ===============  ===============
Partition pins              2.423 to 2.497   1.184 to 1.334
Partition sinks (views)     4.436 to 4.938   2.080 to 2.457
Epoch banks ``A_CLK``       4.665 / 4.671    2.191 / 2.196
Top registers (2,724)       4.583 to 4.976   2.081 to 2.331
All sinks, spread           0.540            0.378
Insertion                   4.976            2.457
==========================  ===============  ===============

4 Before and after
==================

The figures of run top_cts and of this run are compared in the following
table. Slack is the worst at the slow corner, hold at both corners, in ns.

==============================  ================  ================
Figure                          top_cts           top_balance
==============================  ================  ================
Core skew, slow / fast          0.911 / 0.533     0.540 / 0.378
Core insertion, slow            4.976             4.976
Core setup                      +0.049            +0.218
lane0_rx_clk setup              +0.011            +0.011
Core hold, slow / fast          +0.035 / -0.048   +0.103 / +0.020
Cells                           16,620            16,635
==============================  ================  ================

The worst setup path is unchanged. It is lane 0's functional ``scan_out[0]``,
launched by the view's 3.256 ns arc into a 0.148 pF net and two ``sg13g2_buf_8``
to the north edge, against the 5.2 ns output budget. The top has no register
on ``lane0_rx_clk``, so that budget counts from the receive clock's pin.

5 Not checked
=============

The partitions' sinks are still an estimate from the views of the placed lane,
and no flat timing of both netlists was run. The balance must be built again
on the routed lane's views, whose clock tree paths will differ. Figures are
from build/flow/ior_top/runs/top_balance/ (stage logs and the ``.top`` and
``.summary`` reports of 4_1_cts and 4_3_hold_slow).

.. image:: top_balance_ior_top.png
   :width: 600
