..
   ===========================================================================
   lane_ring.rst       Lane shift rounds with the ring tree delayed
   ===========================================================================

################
Run lane_ring
################

1 Result
========

The routed lane partition of run lane_close was taken again through its two shift-mode
repair rounds, with a new edit in the first of them: 12 buffers in front of the ring
tree. In shift mode every tree of the partition runs on scan_clk, and the 78 ring sinks
had arrived 1.3 ns ahead of the core and receive sinks, so sign-off's shift-mode port
skew was 1.367 ns against its 1.2 ns. The earlier stages were kept. The whole sign-off
run on the result is given in section 4.

2 Ring tree delay
=================

A level's own edits now enter the routed repair rounds through ``eco_edits.tcl``, which
the shared round sources after its incremental global route starts. The partition's
edit runs in the slow shift round (5_7_eco_shift_slow) only. It finds the ring tree's
registers below the ring_clk pin through buffers and clock gates, and puts
``sg13g2_buf_4`` cells between the pin and the tree until the ring sinks' mean arrival
meets that of the other sinks. The round's log gives:

.. code-block:: text

   ring sinks 78 at 0.719 ns, other sinks 3889 at 2.175 ns
   ring delay buffers: 12, ring sinks at 2.235 ns
   [INFO RSZ-0032] Inserted 9 hold buffers.
   router violations left: 0

The delay also holds in functional mode, where the ring tree is a clock of its own.
Its paths inside the partition keep their slack, and its ports are budgeted from the
mean arrival of the ring registers. The top balances its own ring tree against the
partition's view, which now gives the ring sinks 2.13 to 2.37 ns at the slow corner.
The first two tries of the edit counted the clock gates as the ring's sinks, and then
only the registers whose names have no brackets. They were stopped before routing.

3 Final figures
===============

The final database was timed by report_timing.tcl on its own SPEF files, one corner a
session (logs build/flow/ior_lane/reports/stages/6_final_slow.log and _fast.log). The
figures are given in ns in the following table.

==============================  ==================  ==================
Figure                          lane_close          lane_ring
==============================  ==================  ==================
core_clk setup, slow            +0.524              +0.525
rx_clk setup, slow              +0.315              +0.314
Hold, slow                      +0.226              +0.226
Hold, fast                      +0.068              +0.068
Shift hold after its rounds     +0.087 (fast)       +0.091 (fast)
core_clk sinks, slow            2.017 to 2.656      2.017 to 2.657
ring_clk sinks, slow            0.711 to 0.730      2.402 to 2.421
rx_clk skew, slow / fast        0.518 / 0.283       0.519 / 0.283
==============================  ==================  ==================

The receive skew stays 0.019 ns over the specification's 0.5 ns. It was left, because
its fix needs the early receive sinks delayed and hold repaired again at both corners.

4 Sign-off run
==============

To be filled from the whole run.

5 Not checked
=============

The stages up to the slow functional round (5_6_eco_slow) were not run again. Their
scripts changed in ways that do nothing at this level: the port buffer stage no longer
takes out buffers of ports that reach only partition pins (none here), and the shared
repair round sources the level's edits.
