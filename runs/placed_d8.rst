..
   ===========================================================================
   placed_d8.rst       Placed lane and top at DESC_DEPTH 8
   ===========================================================================

##################
Run placed_d8
##################

1 Result
========

Both levels were synthesized and placed on the RTL with DESC_DEPTH 8: the lane at commit
89d5d7e and the top at commit d8e6a34, which changed the drain. The flow files were ahead
of both commits by the grid fix of run lane_grid and the timing report. The run was
repeated from the floorplan with the final stage scripts at commit 7c6f1ae, which changed
no RTL, and gave the same figures to the last digit. Every clock meets the placement
target, a worst setup slack no worse than -5% of its period (-0.43 ns on core_clk), at
both levels, and no setup endpoint fails.

The figures come from report_timing.tcl, one session for each corner, with placement
parasitics and ideal clocks. The session reads the same functional SDC as sign-off, one
corner at a time, and the script stops unless all four of the following are in it:

- scan flops (every flop is a scan twin, with scan_enable left free),
- clock gates (their enables are timed as setup endpoints on GATE pins),
- uncertainty (the SDC's value appears on the worst path of every clock),
- derates (the worst slack is timed again without them and must move).

The uncertainty and derate checks were seen to stop the script on copies of the SDC
without them, and the scan check on the database from before the scan swap. The clock
gate check was not tried on a bad input.

The lane's summary at the slow corner after detailed placement reads:

.. code-block:: text

   cells 15281: 12595 logic (3964 scan flops, 89 clock gates, 1287 inverters), 2222 buffers, 462 ties, 2 macros
   utilization 50.3% (349648 um2 of cells over 694831 um2 of core less macros)
   session: 3964 scan flops, 89 clock gate enables timed, uncertainty core_clk -0.26 rx_clk -0.30 ring_clk -0.80
   derates 0.95/1.05 in: worst setup slack 1.078 ns, 1.410 ns without them

2 Slack by clock
================

The worst setup slack and total negative slack of each clock at the slow corner are given
in the following table, for registers, clock-gate enables and output ports. The crossing
bounds (set_max_delay 6.0) and recovery are listed apart.

============  =================  ================  =================  ===================  ==============
Level         Clock              Global placement  Detailed place.    Crossing bound       Recovery
============  =================  ================  =================  ===================  ==============
ior_lane      core_clk           +1.149 (0)        +1.078 (0)         +3.634               +1.481
ior_lane      rx_clk             +1.913 (0)        +1.762 (0)         +1.582               +5.181
ior_lane      ring_clk           +12.941 (0)       +12.940 (0)        +4.834               +13.143
ior_top       core_clk           +0.557 (0)        +0.132 (0)         +4.971               +2.224
ior_top       lane0..3_rx_clk    +1.697 (0)        +1.699 (0)         +6.674               none
ior_top       ring_clk           +19.894 (0)       +19.857 (0)        +4.978               +34.541
============  =================  ================  =================  ===================  ==============

Slack is in ns, and TNS is in parentheses. Hold, before any hold repair, is given in the
following table as the worst hold slack in ns at each corner and the number of endpoints
that fail at the slow corner.

============  ========================  ========================  ========================  ========================
Level         Stage                     Slow corner               Fast corner               Failing (slow)
============  ========================  ========================  ========================  ========================
ior_lane      global placement          -0.675                    -0.275                    112
ior_lane      detailed placement        -0.580                    -0.236                    105
ior_top       global placement          -0.331                    -0.140                    45
ior_top       detailed placement        -0.378                    -0.158                    55
============  ========================  ========================  ========================  ========================

The sizes of the two placed levels are given in the following table.

============  ===================  ===========  ======  ===========  ===========  ========  =====  ======
Level         Die (um)             Utilization  Cells   Logic cells  Scan flops   Gates     Bufs   Macros
============  ===================  ===========  ======  ===========  ===========  ========  =====  ======
ior_lane      900.00 x 1092.42     50.3%        15,281  12,595       3,964        89        2,222  2
ior_top       3820.32 x 1908.90    no target    15,042  11,441       2,798        60        3,168  6
============  ===================  ===========  ======  ===========  ===========  ========  =====  ======

3 Paths and causes
==================

The lane's worst path runs from the packer's data register through the CRC-32 update into
``u_parse.crc[19]`` (+1.078 ns). The top's runs from ``u_lane2/head_floor_valid`` through
ten ``sg13g2_buf_1`` fanout buffers into the merge comparison and ends at ``head_pop[3]``
(+0.132 ns). That net feeds every lane's comparison, and repair built its fanout tree of the
smallest buffer. The derates cost the path 0.51 ns. It meets the target, so the tree was
left as it is, but it is the first path to watch after the clock tree.

Every failing hold endpoint is an SRAM input fed straight from a flop: the payload bank's
``A_DIN`` and the elastic buffer's ``A_DIN`` and ``B_ADDR`` in the lane, and the epoch
banks' ``A_DIN`` at the top. The SRAMs ask for up to 0.42 ns of hold at the fast corner,
and nothing delays these paths yet. The cause is the flow's order, since hold is repaired
only after the clock tree.

4 Change from the previous placement
====================================

The previous placed run (placed_d16) used DESC_DEPTH 16 and the two-pass grid. The two
are compared in the following table. The smaller queue shortened the core_rst_n recovery
paths into ``u_desc_queue``, which were the lane's worst in placed_d16.

==============================  ==================  ==================
Figure                          placed_d16          placed_d8
==============================  ==================  ==================
Lane die height                 1258.74 um          1092.42 um
Lane cells                      18,534              15,281
Lane worst setup (core_clk)     +0.087 ns           +1.078 ns
Top cells                       14,930              15,042
Top worst setup (core_clk)      +0.222 ns           +0.132 ns
Top band north of partitions    627 um              794 um
==============================  ==================  ==================

The placed_d16 hold figures in runs.csv were read with both corners in one session.

5 Not checked
=============

Clocks are ideal, so insertion, skew and the latency of the clock gates are not in these
figures. Nothing was routed, so overflow and DRC were not measured, and the grid's IR drop
was not analysed. The top times each partition through a timing model written from the
placed lane with a trial clock tree, not through its layout. The top's side units were
being changed for a centre load rule during this run, and this run does not include that
change.

.. image:: placed_d8_ior_lane.png
   :width: 400

.. image:: placed_d8_ior_top.png
   :width: 600
