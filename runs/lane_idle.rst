   ===========================================================================
   lane_idle.rst       Root clock gates, first partition build
   ===========================================================================

################
Run lane_idle
################

1 Result
========

The partition was built from synthesis to global routing on the RTL with root clock
gates (RTL and flow of commit 8fbc8a9), to judge
the gates' cost in insertion before a full pass. Global routing stopped with 2
overflows on Metal3 (GRT-0116), and the receive tree came out 0.5 to 0.7 ns over its
insertion limit. No routed database, no sign-off run and no routed power figure
exist for this RTL. On the synthesis netlists of both levels the idle figure falls
from 35.34% of full load (frozen RTL) to 12.68%, against 15%. Synthesis netlists
have no clock trees, so that figure leaves out most of what was measured before.

2 Breakdown before the change
=============================

The idle and workload activity of run top_skew was summed per leaf cell with
``report_power -instances`` on its routed netlists and typical extraction, and each
cell was given the clock that reaches its pins. The table is in the specification,
section 12.1. In short, 33.34 of the 45.48 idle mW were clock tree cells and gates
(1,204 of 4,560 cells in the four partitions' core trees, 564 of 2,876 in the
receive trees and 529 of 1,458 in the top's tree ran at idle), and 3,595 registers
stayed clocked. The unit gates sat near their registers, so the trees above them ran,
with 448 delay buffers in the partitions' core trees and 280 in the top's. The
registers that ran were mostly the floor pipeline, the time count copies and the
snapshot path of each lane (about 520 core and 270 receive registers a lane).

3 Change
========

Each partition got a receive root gate behind its clock mux and a core root gate at
its core_clk pin, with the unit gates below them, and the top got a root gate over
the merge, the epoch banks, the drain and the side outputs. An idle lane raises
head_floor_idle and the merge bounds it by the top's count less 16 cycles, so the
floor pipeline sleeps with its lane. The floor handshake slows to a heartbeat every
32 receive cycles, and the time synchronizer, the time count registers and the write
pointers' synchronizers sleep with their root gates (specification, sections 6.2 and
12). The bench passes at both levels. On the synthesis netlists:

.. code-block:: text

   make idle-power POWER_STAGE=synthesis
                    frozen RTL   first version   second version
   sequential, mW   (n/a)        9.43            4.43
   idle / load      35.34%       26.41%          12.68% (5.04 of 39.76 mW)

The first version left the time registers, the receive time synchronizer and the
write pointers' synchronizers on the free clocks (3.9 of its 9.7 idle mW in
registers and gates).

4 Clock trees
=============

The tree builder moves every clock gate to the middle of its sinks, the root gates
and the receive mux included. A repeat of the stage with both root gates and the
mux first moved beside their clock pins gave the same tree to the picosecond, so
that step was not kept. At placement parasitics, slow corner, 4_1_cts:

.. code-block:: text

   core_clk pin -> u_core_root_gate CLK 0.612 ns, GCLK 0.855 ns
   rx_clk pin   -> u_rx_clock_mux A0 0.287, X 0.659 -> u_rx_root_gate CLK 0.980, GCLK 1.349
   core sinks   2.6 to 3.2 ns (1,747 of 2,486 between 2.8 and 3.0)
   rx sinks     2.4 to 3.4 ns (1,047 of 1,441 between 3.2 and 3.4)
   free receive input register 1.10 ns, worst hold -2.631 ns before repair

============================  ================  ================
Figure                        lane_skew (CTS)   lane_idle (CTS)
============================  ================  ================
Receive insertion, limit 2.7  2.335 (routed)    3.2 to 3.4
Core insertion in partition   2.98 (routed)     3.2
Hold buffers, 4_2_hold_fast   (not kept)        654
Global routing overflow       0                 2 (Metal3)
============================  ================  ================

The receive root gate adds the gate (0.37 ns into the tree's root buffer) and the
wire from the mux to it (0.32 ns), and the registers left on the free branch are not
padded to the gated branch, so hold repair has to cover 2 ns on the input register's
paths. The core root gate adds 0.24 ns, which takes the latest partition sink past
the 5.1 ns insertion limit across the hierarchy with the partition pins at 2.05 ns.

5 Next
======

The gates must stay in front of the trees, so the next build has to recover the
insertion elsewhere: the receive mux and gate placed together and held there through
the tree builder, the free receive and core registers padded to their gated branch
below the gate (a delay chain on the free branch only, which runs at idle but drives
few sinks), and the core nets that the payload bank takes round, as section 14.6 of
the specification lists. The top was not built on this RTL.
