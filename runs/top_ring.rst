..
   ===========================================================================
   top_ring.rst        Top with the partition's ring delay mirrored
   ===========================================================================

################
Run top_ring
################

1 Result
========

The top of run top_outline (stages up to ``5_10_eco_last``, flow of commit 11c30a1
with the round script of 6e086eb) gets four more routed rounds with the flow of commit
4e87e45, reads the final views of run lane_sinks from the first of them on, and is
streamed to GDS with the partition's GDS of run lane_sinks.

The whole run, ``signoff run signoff/ior_top.toml -j 8 --record --out
build/signoff/ior_top``, ends in SIGNOFF PASS with 30 checks, DRC (main decks), LVS
and levels (on the partition's passing run of run lane_sinks) included. With run
lane_sinks, both levels of the HEAD RTL are signed off. Its figures are now the top's
rows of runs/signoff.csv.

.. image:: top_ring_ior_top.png

2 Cause
=======

The top's trees and rounds up to ``5_10_eco_last`` read the partition's tree view,
written after its routed slow round (``5_6_eco_slow``). The partition's shift round
(``5_7_eco_shift_slow``) then puts 16 sg13g2_buf_4 between its ring_clk pin and its
ring tree. The final view carries that chain, the tree view does not:

.. code-block:: text

   ring_out_frame clock-to-output, slow view, smallest load
     tree view (5_6_eco_slow)   3.080 ns
     final view (6_final)       5.270 ns

Timed with the final views, the final top of run top_outline missed hold at 15
endpoints in func mode and 9 in shift mode, all at partition ring inputs (the
top station's frame to u_lane0, and the ring chains' scan inputs):

.. code-block:: text

   u_lane1/scan_in[2] (ior_lane)           3.947    2.995   -0.953 (VIOLATED)
   u_lane2/scan_in[2] (ior_lane)           3.958    3.184   -0.775 (VIOLATED)
   u_lane0/ring_in_frame (ior_lane)        3.832    3.288   -0.543 (VIOLATED)
   u_lane0/ring_in_data[3] (ior_lane)      3.878    3.336   -0.542 (VIOLATED)

``make clock-skew`` on the same netlists put the top station's ring sinks at 2.82 to
3.00 ns and the partitions' at 5.08 to 5.25 ns (slow), 2.425 ns apart against 0.5 ns.

3 Rounds
========

``5_11_ring_delay`` (``flow/ior_top/ring_delay.tcl``) counts the partition's chain in
its final netlist and puts the same chain, the same cell the same number of times,
ahead of each part of the top's ring tree below the ring clock mux that reaches no
partition. Only the new cells are placed, and only the touched nets are routed
again. Its log, and the hold rounds after it (each round's own corner and mode,
final views):

.. code-block:: text

   partition ring delay: 16 sg13g2_buf_4
   chain ahead of 1 pins (delaybuf_22_ring_clk ...), arrival 0.878 ns before; after: 3.122 ns
   chain ahead of 1 pins (delaybuf_12_ring_clk ...), arrival 1.106 ns before; after: 3.407 ns
   chain ahead of 1 pins (delaybuf_2_ring_clk ...),  arrival 1.257 ns before; after: 3.597 ns
   ring delay chains: 3, buffers: 48; router violations left: 0

   5_11_ring_delay      min -0.953 -> -0.038 (both corners, func)
   5_12_eco_shift_slow  min -0.176 -> 0.066, 48 cells changed
   5_13_eco_shift_fast  min -0.066 -> 0.068, 36 cells changed
   5_14_eco_fast        min 0.068, max 2.832 (fast), no change

The cell area is 4,579,147 um2 (54%). The first build of the ring round stopped in
legalization (DPL-0036): the fillers were locked with the other cells before they
were removed. They are now removed first.

4 Project checks on the final databases
=======================================

On the final netlists and extractions of runs lane_sinks and top_ring:

.. code-block:: text

   make clock-skew (slow)
   all core sinks         12722    4.405   5.052   0.647   5.1   0.8   PASS
   u_laneN rx sinks        1440    2.749   3.277   0.528   2.7   0.5   FAIL
   top station              114    4.939   5.260   0.321
   u_laneN station          161    5.054   5.218   0.055
   all ring sinks           758    4.939   5.260   0.321         0.5   PASS
   (fast: core 1.829 to 2.189, rx 1.109 to 1.348, ring 1.997 to 2.121, all PASS)

   make flat-timing       setup +0.042 ns (slow, func), hold +0.032 ns (fast, func and shift),
                          +0.204 ns (slow, func), +0.108 ns (slow, shift): PASS
   make gray-spread       time count worst 2.099 ns, spread 0.822 ns (slow); every bus PASS
   make scan-shift        14 top chains and 3 partition chains, Verilator and Icarus: PASS
   make utilization       partition 52.4% placed, outline, row, channels, aspect: PASS
   make xcheck            PASS
   make idle-power POWER_STAGE=6_final
                          idle 17.2083 of 92.8608 mW, 18.53% against 15%: FAIL (pending row idle_power)

``make views`` wrote and read back every view of both levels. Its boundary timing
(``make boundary-timing``) puts the top's Liberty model within 0.30 ns of flat timing
on the outputs and up to 0.67 ns (setup) and 0.39 ns (hold) better on the inputs at
the slow corner; Integration Notes, section 8 has the table.

5 Sign-off
==========

The verdict (times are seconds into the run, on 8 cores beside other runs):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 2724 s
   PASS  lvs          11 of 11 items passed, 3058 s
   PASS  slack        42 of 42 items passed, 3392 s
   PASS  gatesim      24 of 24 items passed, 3498 s
   PASS  clocks       13 of 13 items passed, 3517 s
   PASS  ir           2 of 2 items passed, 3733 s
   PASS  mutants      2 of 2 items passed, 3960 s      all 26 of 30, control 17 of 20
   PASS  drc          3 of 3 items passed, 4253 s      590 KLayout rules, main decks
   PASS  levels       1 of 1 items passed              ior_lane build/signoff/ior_lane/report.json says PASS
   PASS  goals        3 of 3 items passed              die 8.5778e+06 um2, drain 6951.2 Mb/s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ior_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures: setup +0.116 ns (slow, func), hold +0.078 ns (fast, both modes), +0.273 ns
(slow), port skew 0.331 ns worst (shift, slow; core 0.154 ns, ring 0.192 ns in func),
clock slew 100.19 ps (typical), IR drop 0.085% (1.02 mV), 0 DRC violations, power
39.66 mW on the workload (the top's own cells and SRAM), coverage 98.17% of lines and
97.48% of branches, 65,919 logic cells in all levels.

6 Release bars
==============

``signoff run signoff/ior_top.toml -j 7 --release --out build/signoff/release_ior_top``
on the same databases ends in SIGNOFF PASS with 31 checks, record included. The
partition's release run fails its mutant bar (run lane_sinks).

7 Not done
==========

The receive tree misses its insertion and skew limits across the hierarchy, and idle
power stays at 18.53% of full load. As committed, the top's trees still read the
partition's view from before its shift round, and the ring round mirrors the chain
once the top is routed. Writing the tree view after the partition's shift round
would let the tree builder balance the ring sinks itself; that was not tried.
