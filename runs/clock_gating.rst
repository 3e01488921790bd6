..
   ===========================================================================
   clock_gating.rst    Enable gating in synthesis and the queue depth
   ===========================================================================

#####################
Runs clock_gating_*
#####################

1 Result
========

These synthesis runs of the lane partition set the clock gating of register enables and
gave the table from which DESC_DEPTH was chosen. Synthesis runs Yosys ``clockgate`` ahead
of flop mapping with ``sg13g2_slgcp_1``, and every added gate takes its test enable from
``scan_mode``. The RTL's own gates at the unit roots are kept. The depth was set on the
command line of each run, and the RTL default was not changed by them.

The log line and statistics of the run at depth 8 read:

.. code-block:: text

   clock gates: 3 from the RTL, 86 added for enables
       13465 5.25E+05 cells
      Chip area for module '\ior_lane': 524999.405500

2 Gating
========

The kit has no flop with an enable, so without gates every register enable becomes a
multiplexer in front of the flop. The following table compares the same RTL at depth 16
without gates, with gates from 8 registers and with gates from 4 registers. Logic cells
exclude buffers, tie cells and the two SRAMs.

=====================  =============  ===========  =======  ===========  =================
Run                    Minimum flops  Logic cells  Flops    Clock gates  Area (um2)
=====================  =============  ===========  =======  ===========  =================
clock_gating_off       no gating      22,420       4,847    3            652,576
clock_gating_min8      8              15,015       4,847    84           583,815
clock_gating_d16       4              14,955       4,863    98           584,495
=====================  =============  ===========  =======  ===========  =================

Gating removes about 7,400 logic cells. From four registers on, one gate (31 um2) costs less
than the enable multiplexers it replaces (18 um2 each), so the flow gates from four. The
clock_gating_d16 run is on RTL a few minutes newer than the other two, which accounts for
its 16 extra flops.

3 Queue depth
=============

The specification asks for the depth that comes nearest 13,000 cells per partition. The
sizes at each depth, with gating from four registers, are given in the following table.

=====  ===========  ===========  =======  ===========  ===========
Depth  All cells    Logic cells  Flops    Clock gates  Area (um2)
=====  ===========  ===========  =======  ===========  ===========
8      13,465       12,595       3,964    89           524,999
12     14,972       13,963       4,414    94           555,636
16     16,030       14,955       4,863    98           584,495
20     17,305       16,167       5,313    102          614,401
24     18,580       17,348       5,761    106          643,347
=====  ===========  ===========  =======  ===========  ===========

Each step of four entries adds about 1,250 cells and 450 flops. Depth 8 comes nearest the
estimate and was chosen. The RTL default is now 8.

4 Not checked
=============

These runs stopped after synthesis, so no slack, placement or layout picture belongs to
them. That the gates are proved as enables is left to the equivalence check, which was not
run on these netlists.
