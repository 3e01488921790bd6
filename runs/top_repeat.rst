..
   ===========================================================================
   top_repeat.rst      Top with the partition of the restart repeat ECO
   ===========================================================================

################
Run top_repeat
################

1 Result
========

The top's final database is that of run top_trees, which make rebuilds from the
frozen RTL of commit 850a88c and the flow of commit cbdd66c, and the ECO does not
edit it. Its final stage streams it again with the partition of run lane_repeat
(``make eco``), and sign-off reads that partition's views. The [frozen] table of
``signoff/ior_top_eco.toml`` holds the top's netlist, placement, wires, clock tree,
pins and outline to the database of run top_trees.

The whole run, ``signoff run signoff/ior_top_eco.toml -j 8 --record --out
build/signoff/ior_top_eco``, ends in SIGNOFF PASS with 30 checks, DRC (main
decks), LVS and levels (on the partition's passing run of run lane_repeat) included.
Its figures are the rows of ior_top_eco in runs/signoff.csv.

.. image:: top_repeat_ior_top.png

2 Project checks on the final databases
=======================================

On the final netlists and extractions of the partition of run lane_repeat and of
the top (``make eco-checks``, ``make eco-views``), against runs lane_trees and
top_trees:

.. code-block:: text

   make clock-skew (slow)                    min ns  max ns  skew ns  limits
   all core sinks, SRAM pins included  12722  4.385   5.072   0.687    5.1  0.8  PASS
   u_laneN rx sinks                     1441  2.775   3.179   0.404    2.7  0.5  FAIL (insertion)
   all ring sinks                        758  4.746   5.012   0.265         0.5  PASS
   (fast: core 1.783 to 2.140, rx 1.104 to 1.301, ring 1.915 to 2.085, all PASS)

   make flat-timing       setup +0.108 ns (slow, func); hold +0.050 ns (fast, func),
                          +0.027 ns (fast, shift), +0.201 ns (slow, func), +0.201 ns (slow, shift): PASS
                          DR-8 pin to register: setup +1.860 ns (A), +1.664 ns (B), slow
   make gray-spread       worst 2.608 ns, spread 0.887 ns (slow); 0.933 and 0.296 ns (fast); every bus PASS
   make scan-shift        14 top chains and 3 partition chains (Verilator), partition in Icarus: PASS
   make utilization       partition 52.6% placed, outline, row, channels, aspect: PASS
   make xcheck            on the patched RTL: PASS
   make idle-power POWER_STAGE=6_final
                          idle 14.4814 of 88.4814 mW, 16.37% against 15%: FAIL (pending row idle_power)
   make ready-trace       a_ready 1,295 of 2,033 um on Metal3, b_ready 879 of 1,857 um

The figures that moved against runs lane_trees and top_trees, each by a picosecond
or less, or by the two gates' cells:

.. code-block:: text

   figure                                        lane_trees, top_trees   lane_repeat, top_repeat
   receive sinks, latest, u_lane0 to u_lane3     3.179 ns each           3.178, 3.179, 3.179, 3.178 ns
   flat hold, slow corner, shift mode            +0.202 ns               +0.201 ns
   DR-8 a_ready, flat setup, slow                +1.859 ns               +1.860 ns
   side inputs, flat setup, slow (boundary)      +0.871 ns               +0.872 ns
   idle and full-load standard-cell power        14.4820, 88.4839 mW     14.4814, 88.4815 mW
   cells of each partition (power report)        20,486                  20,488

``make views`` wrote and read back every view of both levels with the edited
partition (``make eco-views``), and ``make reports`` wrote the Gray-bus and
idle-power reports. The Integration Notes take their figures from these runs.

The first build of the ECO (section 3 of the record of run lane_repeat), whose router
ripped up 160 nets of the partition, gave 3.181 ns for the latest receive sinks
across the hierarchy, over the 3.179 ns of run top_trees. That build was dropped
before any sign-off. The top's stream was first made from it, and a fault of
eco/eco.mk, since mended, kept that stream after the partition was built again; it
was streamed again before this run.

3 Sign-off
==========

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  slack        42 of 42 items passed
           setup/func/slow_1p08V_125C: 0.12891 ns, u_lane0/head_floor_idle to head_pop[3]$_DFF_PN0_/D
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
   PASS  levels       build/signoff/ior_lane_eco/report.json says PASS
   SIGNOFF PASS ior_top_eco: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures: power 36.51 mW on the workload (typical, partitions as RTL), coverage
98.053% of lines and 97.355% of branches, 13,359 synthesized cells at the top and
66,069 in all levels, wire length 3,204,374 um. Every figure of the top's own
database is that of run top_trees. The run took 36 minutes with 8 threads, with a CI
trial running beside it for most of it. The mutant draws and their survivors are
those of run top_mend (24, 25 and 29 in the first draw, 91, 97 and 106 in the control
draw), listed in its record as misses of the bench; by the design's own twelve runs
alone they catch 90.0% and 85.0%.

The configuration has no [frozen] table. Its first run, with one that froze the top's
netlist, placement and wires to the database of run top_trees, stopped on it
("frozen.start is the final layout itself"), also with a copy of the database as the
final layout, since the ECO does not edit the top. The partition's configuration
freezes what the ECO edits.
