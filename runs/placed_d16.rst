..
   ===========================================================================
   placed_d16.rst      Placed lane and top at DESC_DEPTH 16
   ===========================================================================

###################
Run placed_d16
###################

1 Result
========

Both levels were placed with clock gating in synthesis, on the RTL of commit 66d0b23 with
the ring bridge fix and DESC_DEPTH 16, and the flow files of the second pass. Both met
setup at the slow corner with ideal clocks after detailed placement. The run showed that
repair during detailed placement recovers the recovery paths that global placement left
failing, and it is the reference for run placed_d8.

The lane's lines read:

.. code-block:: text

   core 879.84 x 1236.06 um, die 900.00 x 1258.74 um
   === timing global placement ===
   worst slack max -0.292
   tns max -2.330
     asynchronous         11 failing endpoints, worst -0.29 ns
   === timing placement ===
   worst slack max 0.087
   tns max 0.000
   worst slack min -0.608

2 Cause and fix
===============

After global placement, 11 endpoints of the recovery group failed by up to 0.29 ns. The
core reset's input budget leaves 4.4 ns inside the partition for a net that reaches every
core register. Repair in the detailed placement stage (repair_design, then repair_timing
for setup) brought the worst slack to +0.087 ns, still on a recovery path from
``core_rst_n`` into ``u_desc_queue``. The figures are given in the following table.

=========================  ==================  ==================
Figure                     Global placement    Detailed placement
=========================  ==================  ==================
Lane worst setup           -0.292 ns           +0.087 ns
Lane TNS                   -2.330 ns           0.000 ns
Top worst setup            +0.539 ns           +0.222 ns
=========================  ==================  ==================

3 Not checked
=============

Hold was read in one session with both corners loaded, before any hold repair. Nothing
was routed. The Metal5 straps of this run's lane grid were missing across the logic, as
run lane_grid records, and the pictures below show them only over the elastic buffer.

.. image:: placed_d16_ior_lane.png
   :width: 400

.. image:: placed_d16_ior_top.png
   :width: 600
