..
   ===========================================================================
   top_trees.rst       Top against the partition of run lane_trees
   ===========================================================================

################
Run top_trees
################

1 Result
========

The top of run top_mend (RTL of commit 850a88c) was taken on from its routed
database after ``5_10_eco_last``, whose stages read only the partition's tree view
(after its ``5_6_eco_slow``, unchanged in run lane_trees). The rounds from
``5_11_ring_delay`` on read the final views of run lane_trees and ran again, with
the flow of commit cbdd66c, whose top stages are those of run top_mend; the final
stage streams the partition's GDS of run lane_trees. These rounds and the final
stage ran with 8 threads.

The whole run, ``signoff run signoff/ior_top.toml -j 8 --record --out
build/signoff/ior_top``, ends in SIGNOFF PASS with 30 checks, DRC (main decks), LVS and levels (on the
partition's passing run of run lane_trees) included. Its figures are now the top's rows
of runs/signoff.csv.

.. image:: top_trees_ior_top.png

2 Routed rounds
===============

Worst slack as each round's log gives it (each round times its own corner and
mode, on the partition's final views):

.. code-block:: text

   5_11_ring_delay      min -0.938 -> 0.019, max -0.012; 3 chains, 48 sg13g2_buf_4
   5_12_eco_shift_slow  min -0.008 -> 0.123, 4 hold buffers, 3 cells resized
   5_13_eco_shift_fast  min -0.015 -> 0.008, 15 hold buffers
   5_14_eco_fast        min 0.052 -> 0.056, no change
   5_15_eco_last        max 0.129, min 0.052, 9 cells resized, 1 port hold delay cell

The counts are those of run top_mend: the partition's boundary timing moved by a few
picoseconds only, and the final cell area is again 4,575,618 um2.

3 Project checks on the final databases
=======================================

On the final netlists and extractions of runs lane_trees and top_trees:

.. code-block:: text

   make clock-skew (slow)                    min ns  max ns  skew ns  limits
   all core sinks, SRAM pins included  12722  4.385   5.072   0.687    5.1  0.8  PASS
     top registers                      2780  4.432   4.895
     top SRAMs                             2  4.385   4.394
     u_lane0 registers (entry 1.997)    2483  4.526   5.072
     u_lane3 SRAMs (entry 2.000)           2  4.397   4.844
   u_laneN rx sinks                     1441  2.775   3.179   0.404    2.7  0.5  FAIL (insertion)
   all ring sinks                        758  4.746   5.012   0.265         0.5  PASS
   (fast: core 1.783 to 2.140, rx 1.104 to 1.301, ring 1.915 to 2.085, all PASS)

   make flat-timing       setup +0.108 ns (slow, func); hold +0.050 ns (fast, func),
                          +0.027 ns (fast, shift), +0.201 ns (slow, func), +0.202 ns (slow, shift): PASS
                          DR-8 pin to register: setup +1.859 ns (A), +1.664 ns (B), slow
   make gray-spread       worst 2.608 ns, spread 0.887 ns (slow); 0.933 and 0.296 ns (fast); every bus PASS
   make scan-shift        14 top chains and 3 partition chains (Verilator), partition in Icarus: PASS
   make utilization       partition 52.6% placed, outline, row, channels, aspect: PASS
   make xcheck            PASS
   make idle-power POWER_STAGE=6_final
                          idle 14.4820 of 88.4839 mW, 16.37% against 15%: FAIL (pending row idle_power)
   make ready-trace       a_ready 1,295 of 2,033 um on Metal3, b_ready 879 of 1,857 um

Against runs lane_mend and top_mend the core tree across the hierarchy went from
4.057 to 5.168 ns (1.111 ns) to 4.385 to 5.072 ns (0.687 ns): the partition's bank
clock pin moved from 2.326 to 2.630 ns behind its pin and its latest core registers
from 3.349 to 3.252 ns. The receive tree went from 2.806 to 3.306 ns to 2.775 to
3.179 ns, still over its insertion limit of 2.7 ns (pending row clock_skew). Idle
power fell from 18.94% (17.25 of 91.05 mW) to 16.37% (14.48 of 88.48 mW): each
partition now idles at 1.98 mW against 2.67 mW, and the top at 6.56 mW as before.

The first build of run lane_trees, without the partition's shift round at the fast
corner, failed ``make flat-timing`` at the fast corner in shift mode: u_lane0's
acc_wdata bits missed hold by up to 0.050 ns (30 endpoints), from core_rdata, across
the partition's core and ring trees. The top's sign-off of that build was stopped.

``make views`` wrote and read back every view of both levels, and ``make
reports`` wrote the Gray-bus and idle-power reports. The top's Liberty model reads
the inputs up to 0.65 ns (setup) and 0.32 ns (hold) better than flat timing at the
slow corner (``make boundary-timing``); Integration Notes, section 8 has the table.

4 Sign-off
==========

.. code-block:: text

   PASS  slack        42 of 42 items passed
           setup/func/slow_1p08V_125C: 0.12864 ns, u_lane0/head_floor_idle to head_pop[3]$_DFF_PN0_/D
           hold/func/fast_1p32V_m40C: 0.069326 ns, scan_in[13] to u_ring_station.out_frame$_DFF_PN0_/SCD
           hold/shift/fast_1p32V_m40C: 0.030463 ns, same path
           hold/func/slow_1p08V_125C: 0.21418 ns
   PASS  clocks       13 of 13 items passed
           port_skew/func/slow_1p08V_125C/core_clk: 0.16026 ns (at most 0.5)
           slew/func/typ_1p20V_25C: 99.669 ps (at most 150)
   PASS  ir           drop/VDD 0.087917 % (at most 1.5), 1.06 mV
   PASS  lvs          11 of 11 items passed (981696 instances, 20881 nets, 435 ports)
   PASS  drc          3 of 3 items passed (590 rules, main decks)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      all 27 of 30, control 17 of 20
   PASS  levels       build/signoff/ior_lane/report.json says PASS
   SIGNOFF PASS ior_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures: power 36.51 mW on the workload (typical, partitions as RTL; 39.18 mW in
run top_mend), coverage 98.053% of lines and 97.355% of branches, 13,359
synthesized cells at the top and 65,773 in all levels, wire length 3,204,374 um.
The run took 53 minutes with 8 threads, with a CI trial running beside it. The
mutant draws and their survivors are those of run top_mend (24, 25 and 29 in the
first draw, 91, 97 and 106 in the control draw), listed in its record as misses of
the bench; by the design's own twelve runs alone they catch 90.0% and 85.0%.
