..
   ===========================================================================
   lane_route.rst      Lane routing, a wider core and the routed views
   ===========================================================================

################
Run lane_route
################

1 Result
========

The lane partition was routed to GDS for the first time. The stages after hold repair
are global routing with antenna repair (5_1), filler cells (5_2), detailed routing (5_3),
extraction (5_4), two repair rounds on the routed database with one corner each
(5_5 fast, 5_6 slow) and the final stage (6_final), which writes the database, DEF,
netlist, one SPEF per corner and the GDS. The first global route, at the core width of
the placed runs of record, overflowed beside the payload bank. The core was therefore
widened from 880 um to 960 um, and the lane then routed with no overflow and no router
violation.

After the two repair rounds, the final database meets setup and hold at both corners on
the flow's own extraction (+0.072 ns setup on ``core_clk`` at the slow corner, +0.014 ns
hold at the fast corner), with no router violation and no antenna violation. The core
tree is not balanced, however. One gated branch arrives 1.4 ns after the rest, and the
core skew at the slow corner is 1.883 ns (section 5). The views for the top (abstract
LEF and Liberty at the slow, fast and typical corners) were written from the final
database by ``make abstract-ior_lane``.

2 Global routing at 880 um
==========================

The payload bank (``RM_IHPSG13_1P_512x64_c2_bm_bist``, 784.48 um wide) spans the core
between the main logic band and the north band. Its Metal4 supply pins and obstructions
leave no upright track across it, so every net between the two bands must pass through
the side channels, which were 47.6 um (west) and 47.9 um (east) wide, halo included. A
scratch script counted 239 such nets on the database of the clock tree stage, 51 of them
clock nets. The two channels hold about 240 upright tracks on Metal2 and Metal4 after the
layer adjustments.

The stage's first global route did not converge. After its 50 extra iterations the router
began to give up the clock nets' spacing rules one by one and was stopped after 12 minutes:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_87_core_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: bank_clock

A second trial from a scratch script, with an adjustment of 0.3 on every layer, the
spacing rules removed and 20 congestion iterations allowed, ended with congestion:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Its report held 553 congested cells with a total overflow of 581, all in the upright
direction, in the side channels and in two narrow gaps of the bank's own Metal4 that the
router tried to use (x 300 to 400 um and 700 to 750 um, y 550 to 750 um). Neither scratch
script was kept.

3 Fix
=====

``CORE_WIDTH`` went from 880 um to 960 um in the level's settings. The floorplan sizes the
height from the cell area at the same 52% target, so the core area is unchanged, but each
side channel of the payload bank is now 87.8 um wide. Global routing used the same total
resources and ended with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   ---------------------------------------------------------------------------------------
   Metal2           65362         40189           61.49%             0 /  0 /  0
   Metal3          112997         62404           55.23%             0 /  0 /  0
   Metal4          160942         33705           20.94%             0 /  0 /  0
   Metal5          183806         29953           16.30%             0 /  0 /  0
   Total           523107        166251           31.78%             0 /  0 /  0

The sizes before and after are given in the following table.

======================  ====================  ====================
Figure                  880 um core           960 um core
======================  ====================  ====================
Die                     900.00 x 1092.42 um   980.16 x 1001.70 um
Core                    879.84 x 1072.26 um   960.00 x 979.02 um
Payload bank channels   47.6 / 47.9 um        87.8 / 87.7 um
Global route overflow   581 (trial)           0
======================  ====================  ====================

The wider die changes the top's floorplan, which takes its row width from the
partition's abstract.

4 Other faults met on the way
=============================

The clock tree stage stopped on the wider core, because two tree buffers of a small gated
subtree drove 16 leaf buffers each (``clkbuf_1_0_0__09037_``). The stage now gives such a
buffer copies on the same input, each driving at most 8 of the loads nearest to it along
x, so the tree keeps its depth. The stage log shows ``split clock buffers: 2``.

The first detailed route ended with three antenna violations, and the diodes found no
room among the fillers (``DPL-0036 Detailed placement failed`` on ``ANTENNA_47`` to
``ANTENNA_49``). Each antenna round now removes the fillers, adds the diodes and places
the fillers again before it routes.

The repair rounds on the routed database first extracted in their own session. The
router then stopped on wires that it had written itself (``DRT-1010 Unsupported
non-orthogonal wire``, on SRAM tie-off nets and on ``pay_rd_data[58]``), because extraction
drops the router's patches in memory. Extraction is now a stage of its own (5_4), which
writes the database before it extracts, and each repair round reads the previous stage's
SPEF.

``scan_mode`` reaches every clock gate's SCE pin, and after routing its slew was 3.1 ns
against the kit's limit of 2.51 ns. repair_design leaves a net under case analysis alone,
so the repair rounds lift the case analysis on ``scan_mode`` for repair_design and read
the constraints again after it (22 buffers on 4 nets).

5 Slack after routing
=====================

The routed database was timed before any repair by report_timing.tcl, one corner a
session, on the extraction of stage 5_4 (logs reports/stages/5_4_extract_slow.log and
_fast.log). The figures are given in the following table, in ns, beside those of the
clock tree stage on the same 960 um core, which rest on placement estimates.

==============================  ==================  ==================
Figure                          4_3_hold_slow       5_4_extract
==============================  ==================  ==================
core_clk setup, slow            +0.488              -0.494 (5 endpoints)
rx_clk setup, slow              +0.665              -0.301 (3)
Worst bound (rx_clk)            +1.595              +1.585
Hold, slow                      +0.041              -1.182 (25)
Removal, slow                   +0.877              -0.176 (1)
Hold, fast                      +0.015              -0.254 (24 core, 3 rx)
core_clk insertion, slow        1.874 / 2.326       2.082 / 3.982
core_clk skew, slow / fast      0.452 / 0.303       1.899 / 0.608
rx_clk skew, slow / fast        0.411 / 0.306       0.518 / 0.276
==============================  ==================  ==================

The core skew comes from one gated branch. The copy of the payload bank's unit-root gate
``u_payload_clock_gate.u_gate_copy12`` stands at (570.7, 480.1) um, south of the payload
bank, while the synthesis gate that it clocks, ``_18482_``, stands at (714.7, 733.3) um,
north of it. Their net goes round the bank and loads the weak gate with 0.338 pF:

.. code-block:: text

     1    0.338    2.122    1.577    2.900 ^ u_payload_clock_gate.u_gate_copy12/GCLK (sg13g2_slgcp_1)
     1    0.009    0.117    0.698    3.598 ^ _18482_/GCLK (sg13g2_slgcp_1)

The 12 registers behind it (``u_payload.write_pointer``) are clocked 1.4 ns after the
rest of the core tree, which causes the slow hold and removal misses. The setup misses
are the enables of the payload gate copies, whose shared net also runs across the lane
(0.317 pF, 1.75 ns of slew at ``_17965_``). The copies are placed beside their gates before
the tree, and which later step separated this pair was not traced.

6 Repair rounds
===============

Each round reads the previous stage's SPEF for its one corner, lifts the case analysis on
``scan_mode`` for repair_design, repairs hold (and setup at the slow corner), legalizes
only the new and resized cells, routes their nets again and extracts all three corners for
the next stage. The stage logs give, for the two rounds:

.. code-block:: text

   5_5_eco_fast  [INFO RSZ-0038] Inserted 22 buffers in 4 nets.
                 [INFO RSZ-0046] Found 45 endpoints with hold violations.
                 [INFO RSZ-0032] Inserted 43 hold buffers.
                 worst slack min 0.015
   5_6_eco_slow  [INFO RSZ-0046] Found 17 endpoints with hold violations.
                 [INFO RSZ-0032] Inserted 17 hold buffers.
                 [INFO RSZ-0094] Found 6 endpoints with setup violations.
                 [WARNING RSZ-0075] makeBufferedNet failed for driver _17965_/Y

The fast round left the router with no violation and no antenna violation. One net kept
an antenna violation through two rounds of diodes and was clean after the third.

The slow round likewise ended with no router or antenna violation. The final stage's
figures, timed by report_timing.tcl on its own SPEF files (logs
reports/stages/6_final_slow.log and _fast.log), are given in the following table in ns.

==============================  ==================  ==================
Figure                          5_4_extract         6_final
==============================  ==================  ==================
core_clk setup, slow            -0.494              +0.072
rx_clk setup, slow              -0.301              +0.137
core_clk recovery, slow         +0.697              +0.204
Hold, slow                      -1.182              +0.035
Removal, slow                   -0.176              +0.441
Hold, fast                      -0.254              +0.014
core_clk skew, slow / fast      1.899 / 0.608       1.883 / 0.594
rx_clk skew, slow / fast        0.518 / 0.276       0.519 / 0.276
Router violations               0                   0
Antenna violations              0                   0
Design area (um2)               654,850             656,066
Cells without fillers           17,526              17,617
==============================  ==================  ==================

The GDS was streamed with the technology file written beside the DEF. Its check stops on
any warning of the LEF and DEF reader, and it failed as it should on a stream made with
the technology file in another folder (``Macro not found in LEF file``).

7 Not checked
=============

The slack above is the flow's own extraction, scaled by 1.12 and 0.88 for the slow and
fast corners, not sign-off's. The whole sign-off run was started on the final database
and had not finished when this record was written. The core skew of 1.883 ns is far
above the tree's 0.40 ns target and the 0.8 ns across the hierarchy, and its cause
(the gate copy south of the payload bank) was found but not fixed. The figures of
section 2 come from scratch scripts that were not kept. The wider die changes the
top's floorplan, and the top was not run with the new views. Shift mode was not timed
after routing. report_timing.tcl counts the filler cells as logic in its cell count and
utilization lines (80,379 cells, 90.6%), so those two lines do not hold for routed
stages. The placed runs of record were made on the 880 um core and were not repeated.

8 Sign-off run
==============

The whole ``signoff run signoff/ior_lane.toml -j 8 --record`` on the final database
(commit 283ed19, build/signoff/ior_lane) ended as follows:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2083 s
   PASS  lvs          11 of 11 items passed, 803 s
   PASS  gatesim      24 of 24 items passed, 1244 s
   PASS  rtl          7 of 7 items passed, 1678 s
   FAIL  mutants      1 of 2 items passed, 1519 s
   FAIL  slack        35 of 42 items passed, 1140 s
   FAIL  clocks       11 of 16 items passed, 1272 s
   FAIL  electrical   10 of 19 items passed, 1140 s
   SIGNOFF FAIL ior_lane (not signed off): 24 passed; failed: mutants, slack, clocks, electrical

Sign-off's own slack agrees with the flow's on the main mode: setup +0.072 ns at the
slow corner, hold +0.035 ns slow and +0.012 ns fast, and -0.005 ns at one endpoint of
the typical corner, where no repair round runs. Shift mode misses hold by up to
1.427 ns, since no repair round runs in that mode. The clocks check names the same
late branch as section 5 (1.458 ns of port skew at 12 registers). Static IR drop is
0.163% (1.96 mV) and power on the workload 13.97 mW at the typical corner. Every
failing item is a row of signoff/pending.

Two faults of the project were found by the first whole run and fixed before this
one. The testbench counted the partition's credit and acknowledge pins before the
core reset had reached them, so every gate-level run from an all-ones start failed;
it now counts them from the second edge of the core reset. The rtl check compared the
synthesis clock gates with scan_mode free, and 2,986 registers differed; scan_mode is
now held at 0 as an inserted test input. The partition's mutant draw moved with that
entry and catches 25 of 30, one below the bar.

.. image:: lane_route_ior_lane.png
   :width: 400
