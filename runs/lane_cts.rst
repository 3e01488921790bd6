..
   ===========================================================================
   lane_cts.rst        Lane clock trees and hold repair
   ===========================================================================

################
Run lane_cts
################

1 Result
========

The clock tree stage was run on the placed lane of run placed_d8. It builds the three
trees with the kit's fanout limit of 8, reads the constraints again with the tree built,
repairs setup, and then repairs hold in two sessions with one corner each, fast first and
slow second. The receive and ring trees meet their limits. The core tree exceeds the
partition's planned share of the insertion, and the 32 Gray bits of the time count fail
their 6.0 ns bound after the tree, for a reason in the constraints (section 3).

The settings, which the stage takes from the level's configuration, are given in the
following table.

=====================  ======================================  =====================================
Setting                Value                                   Reason
=====================  ======================================  =====================================
Root buffer            sg13g2_buf_16
Tree buffers           sg13g2_buf_4, _8, _16
Leaf clusters          8 sinks, 60 um across                   the kit's fanout limit of 8
Trunk buffer spacing   100 um                                  wider settings broke the fanout limit
Hold margin            0.02 ns                                 on top of the 0.05 ns uncertainty
=====================  ======================================  =====================================

2 Trees
=======

Insertion is taken as the late arrival at every register and SRAM clock pin, measured
from the partition's clock pin with the 5% derate, and skew as the spread of those
arrivals. The receive figures include ``u_rx_clock_mux``. The figures after hold repair
are given in the following table, with the limits that apply inside the partition.

==========  ======  ================  ================  ===============  =========================
Clock       Sinks   Slow min/max ns   Fast min/max ns   Skew slow/fast   Limit
==========  ======  ================  ================  ===============  =========================
core_clk    2,475   2.438 / 2.991     1.175 / 1.429     0.553 / 0.254    2.2 ns planned share
rx_clk      1,414   1.830 / 2.178     0.897 / 1.151     0.348 / 0.254    2.7 ns, skew 0.5 ns
ring_clk    78      0.747 / 0.831     0.328 / 0.366     0.084 / 0.038    skew 0.5 ns
==========  ======  ================  ================  ===============  =========================

The core tree misses its planned 2.2 ns by 0.79 ns. The latest sinks sit behind clock
gates, and the tree builder balances the ungated branches against them with a chain of
delay buffers at the root. The stage log shows that chain on the path to ``rx_floor[25]``:

.. code-block:: text

   0.199    9.107 ^ clkbuf_0_core_clk/X (sg13g2_buf_16)
   0.102    9.209 ^ delaybuf_90_core_clk/X (sg13g2_buf_16)
   ...
   0.094   10.316 ^ delaybuf_102_core_clk/X (sg13g2_buf_16)
   0.204   11.092 ^ _18499_/GCLK (sg13g2_slgcp_1)
   0.001   11.402 ^ rx_floor[25]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)

Building without that balancing (``-no_insertion_delay``) lowered the earliest core sink
to 1.065 ns but left the latest at 2.907 ns, so the skew rose to 1.842 ns on core_clk and
1.001 ns on rx_clk, and it was not kept. The core skew of 0.553 ns leaves 0.25 ns of the
0.8 ns hierarchy limit to the top. The tree holds 1,244 clock buffers, 136 delay buffers
and 181 dummy loads.

3 Slack after the tree
======================

The worst slack of each clock at the slow corner after hold repair is given in the
following table, in ns.

==========  =============  =============  =============  =============  =============
Clock       Setup          Bound          Recovery       Hold, slow     Hold, fast
==========  =============  =============  =============  =============  =============
core_clk    +0.898         +3.582         +1.026         +0.023         +0.021
rx_clk      +1.172         -1.070         +4.976         +0.039         +0.033
ring_clk    +12.722        +4.820         +13.081        +0.150         +0.028
==========  =============  =============  =============  =============  =============

The failing bound is the path from each ``time_gray`` pin to ``u_rx.u_time_sync``:

.. code-block:: text

   Startpoint: time_gray[20] (input port clocked by core_clk)
                            4.000    6.734 v input external delay
                   0.073    0.000    6.786 v u_rx.u_time_sync.u_gray_sync.stage1[20]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                            6.000    6.000   max_delay
                                    -1.136   slack (VIOLATED)

The wire inside the partition takes 0.05 ns. The input delay counts from the mean core
arrival, which the tree has moved to 2.73 ns, and ``-ignore_clock_latency`` does not
remove an arrival that enters through a reference pin. Before the tree the same path had
+1.58 ns. The budget against the mean and the 6.0 ns bound from the launching register
cannot both be written on this port with these commands, so the constraint was left as it
is and the conflict is open.

Hold repair added 454 buffers at the fast corner and 24 at the slow one. Area rose from
596,017 um2 after placement to 668,522 um2, and utilization from 50.3% to 60.8%.

4 Not checked
=============

Parasitics are estimates from placement with the platform's wire values, and nothing was
routed. The top has no tree yet, so the skew across the hierarchy and the 5.1 ns core
insertion from the block pin are not measured, and the top still times the partition
through a model made with a trial tree. Shift mode was not timed after the tree.

.. image:: lane_cts_ior_lane.png
   :width: 400
