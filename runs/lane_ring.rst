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

The whole ``signoff run signoff/ior_lane.toml -j 3 --record`` ran three times on this
database. At commit a5af162 the top drove the partition's scan_clk pin straight from
the core clock, and the bench and power checks stopped on a clock that the partition
declares for shift only (``fail clock/scan_clk: period_ns is null; the runs applied
8.696 ns``, and IR after power). The top now gates the pin with scan_mode, and at
commit c7d4da7 every check passed except clocks, whose only fail was the pending row of
the shift mode's port skew, under which nothing failed any more. With that row taken
out, the whole run at commit be8d8d6 (build/signoff/ior_lane) ended:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 569 s
   PASS  slack        42 of 42 items passed, 1335 s
   PASS  power        5 of 5 items passed, 1720 s
   PASS  ir           2 of 2 items passed, 2354 s
   PASS  clocks       16 of 16 items passed, 2931 s
   PASS  drc          3 of 3 items passed, 3086 s
   PASS  gatesim      24 of 24 items passed, 3110 s
   PASS  mutants      2 of 2 items passed, 3430 s
   SIGNOFF PASS ior_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The top's RTL, which the partition's bench and power runs use, changed after that
(commit 2f02fb1, the enable of the scan_clk gates), and the top's levels check then
asked for the run again. The whole run at commit 70144b9 (``-j 6 --record``) also ended
in SIGNOFF PASS with 28 checks, and the top's ``--only levels`` then passed.

Sign-off's own extraction gives setup +0.184 ns and hold +0.055 ns, static IR drop
0.161% (1.93 mV) and 14.14 mW on the workload at the typical corner. The mutant draws
catch 27 of 30 and 15 of 20. The DRC check notes that density was not checked.

5 Not checked
=============

The stages up to the slow functional round (5_6_eco_slow) were not run again. Their
scripts changed in ways that do nothing at this level: the port buffer stage no longer
takes out buffers of ports that reach only partition pins (none here), and the shared
repair round sources the level's edits.
