..
   ===========================================================================
   first_lane_place.rst   First placement of the lane partition
   ===========================================================================

##########################
Run first_lane_place
##########################

1 Result
========

This was the first run of the lane partition through the project's own stages, from the
first full RTL at DESC_DEPTH 16 without clock gating in synthesis. The floorplan, macro and
pin placement, scan swap, power grid, global placement, chain stitching and detailed
placement all ran to the end, and the floorplan check passed in the run that followed. It
showed that the stages work on the full design and that the core, sized from the scan
netlist, lands at the planned utilization.

The run's own lines give the size and the slack at the slow corner, with ideal clocks:

.. code-block:: text

   cells 470699 um2 (4994 flops as scan), placed 508355 um2, macros 246369 um2
   core 879.84 x 1394.82 um, die 900.00 x 1417.50 um
   [INFO IFP-0104] Effective utilization:                0.525
   === timing global placement (slow) ===
   worst slack max -0.677
   tns max -41.413
   === timing placement (slow) ===
   worst slack max -0.751
   tns max -49.156
   worst slack min -0.584
   Design area 749613 um^2 61% utilization.

2 Cause and fix
===============

Setup failed by 0.751 ns after detailed placement. The stage reports that named the
failing endpoints were written over by the next run four minutes later, so the failing
paths of this run are not kept. The next run placed the same netlist after changes to the
constraints and to the stage reports, and met setup. Which of those changes moved the
figure was not recorded.

The two runs are compared in the following table (slow corner, ideal clocks, placement
parasitics).

=========================  ==================  ==================
Figure                     first_lane_place    next run (07:49)
=========================  ==================  ==================
WNS, global placement      -0.677 ns           +1.152 ns
TNS, global placement      -41.413 ns          0.000 ns
WNS, detailed placement    -0.751 ns           +1.147 ns
Hold, detailed placement   -0.584 ns           -0.528 ns
Standard cells placed      27,208              27,177
=========================  ==================  ==================

3 Not checked
=============

Hold was read in one session with both corners loaded, before any hold repair, so it is
not a sign-off figure. Nothing was routed, so routing overflow and DRC were not measured.
The database was overwritten by later runs, and no layout picture exists for this run.
