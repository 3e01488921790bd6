..
   ===========================================================================
   top_mend.rst        Top of the RTL with the three mends
   ===========================================================================

################
Run top_mend
################

1 Result
========

The top was built again from synthesis on the RTL of commit 850a88c, against the
partition of run lane_mend: its trees and rounds up to ``5_10_eco_last`` read the
partition's tree view (after its ``5_6_eco_slow``), the rounds from
``5_11_ring_delay`` on its final views, and the final stage streams the partition's
GDS of run lane_mend. The flow is that of commit 7c6fa73 with one more round,
``5_15_eco_last``, added in the run (commit 5893f44). The stages up to
``5_14_eco_fast`` ran with 6 threads, ``5_15_eco_last`` and the final stage with 8.

The whole run, ``signoff run signoff/ior_top.toml -j 8 --record --out
build/signoff/ior_top``, ends in SIGNOFF PASS with 30 checks, DRC (main decks), LVS
and levels (on the partition's passing run of run lane_mend) included. With run
lane_mend, both levels of the mended RTL are signed off. Its figures are now the
top's rows of runs/signoff.csv.

.. image:: top_mend_ior_top.png

2 Build
=======

The die is that of the outline fixed at RTL freeze, 4,140.96 um by 2,071.44 um, with
the four partitions in a row. Global routing ended without overflow (Metal3 20.5%,
Metal5 15.7% used), and detailed routing without violation.

3 Routed rounds
===============

Worst slack as each round's log gives it (each round times its own corner and
mode; the rounds up to ``5_10_eco_last`` read the partition's tree view, the later
ones its final views):

.. code-block:: text

   5_5_eco_fast         min -0.177 -> 0.011, 141 hold buffers, 2 partition pin drivers
   5_6_eco_slow         max -0.809 -> -0.100, min 0.080
   5_7_eco_shift_slow   min -0.395 -> 0.105, 3 hold buffers
   5_8_eco_shift_fast   min -0.025 -> 0.019, 33 hold buffers
   5_9_eco_fast         min 0.052 -> 0.055
   5_10_eco_last        max 0.148, min 0.081, 3 port hold delay cells
   5_11_ring_delay      min -0.936 -> 0.019, max -0.061; 3 chains, 48 sg13g2_buf_4
   5_12_eco_shift_slow  min -0.001 -> 0.123, 4 hold buffers
   5_13_eco_shift_fast  min -0.015 -> 0.008, 15 hold buffers
   5_14_eco_fast        min 0.052 -> 0.056, no change
   5_15_eco_last        max 0.100, min 0.052, 10 cells resized, 1 port hold delay cell

On the partition's final views the merge's ``head_pop[3]`` missed setup by
0.060 ns after ``5_11_ring_delay``. Its path starts at a partition's
head_floor_idle pin (4.021 ns from core_clk in the view) and runs through eight of
the merge's fanout buffers, most of them sg13g2_buf_1 and sg13g2_buf_2. The rounds
after the ring round repair hold only, so ``5_15_eco_last`` runs the last ECO again
(resizing to a setup margin of 0.10 ns, and the side port delay cells) before the
final stage.

4 Project checks on the final databases
=======================================

On the final netlists and extractions of runs lane_mend and top_mend:

.. code-block:: text

   make clock-skew (slow)
   all core sinks         12722    4.057   5.168   1.111   5.1   0.8   FAIL
   u_laneN rx sinks        1441    2.806   3.306   0.500   2.7   0.5   FAIL
   all ring sinks           758    4.746   5.012   0.265         0.5   PASS
   (fast: core 1.670 to 2.130, rx 1.119 to 1.343, ring 1.914 to 2.085, all PASS)

   make flat-timing       setup +0.031 ns (slow, func); hold +0.050 ns (fast, func),
                          +0.006 ns (fast, shift), +0.211 ns (slow, func), +0.135 ns (slow, shift): PASS
                          DR-8 pin to register: setup +1.898 ns (A), +1.703 ns (B), slow
   make gray-spread       time count worst 2.446 ns, spread 0.866 ns (slow); every bus PASS
   make scan-shift        14 top chains and 3 partition chains (Verilator), partition in Icarus: PASS
   make utilization       partition 52.6% placed, outline, row, channels, aspect: PASS
   make xcheck            PASS
   make idle-power POWER_STAGE=6_final
                          idle 17.2471 of 91.0533 mW, 18.94% against 15%: FAIL (pending row idle_power)
   make ready-trace       a_ready 1,295 of 2,033 um on Metal3, b_ready 879 of 1,857 um

The core tree across the hierarchy, which met its limits on runs lane_sinks and
top_ring (4.405 to 5.052 ns), misses them here. In the partition the latest core
registers are the core register bridge's, core_ack and head_floor_idle, 3.16 ns
after its pin, and one SRAM clock pin arrives about 2.1 ns after the pin, 0.3 ns
ahead of the earliest register. The flow's core chain trim and sink delay work on
the partition's own registers against fixed targets (3.05 and 2.65 ns) and do not
see the SRAM pins or the arrival across the hierarchy. This is open (pending row
clock_skew); sign-off's own clock checks pass at both levels.

``make views`` wrote and read back every view of both levels, and ``make
reports`` wrote the Gray-bus and idle-power reports. The top's Liberty model reads
the inputs up to 0.65 ns (setup) and 0.32 ns (hold) better than flat timing at the
slow corner (``make boundary-timing``); Integration Notes, section 8 has the table.

5 Sign-off
==========

.. code-block:: text

   PASS  slack        42 of 42 items passed
           setup/func/slow_1p08V_125C: 0.099956 ns, u_lane0/head_floor_idle to head_pop[3]$_DFF_PN0_/D
           hold/func/fast_1p32V_m40C: 0.069326 ns, scan_in[13] to u_ring_station.out_frame$_DFF_PN0_/SCD
           hold/shift/fast_1p32V_m40C: 0.030567 ns, same path
   PASS  clocks       13 of 13 items passed
           port_skew/func/slow_1p08V_125C/core_clk: 0.16002 ns (at most 0.5)
           slew/func/typ_1p20V_25C: 99.669 ps (at most 150)
   PASS  ir           drop/VDD 0.087917 % (at most 1.5), 1.06 mV
   PASS  lvs          11 of 11 items passed (981697 instances, 20881 nets, 435 ports)
   PASS  drc          3 of 3 items passed (590 rules, main decks)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      all 27 of 30, control 17 of 20
   PASS  levels       build/signoff/ior_lane/report.json says PASS
   SIGNOFF PASS ior_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures: power 39.18 mW on the workload (typical, partitions as RTL), coverage 98.053%
of lines and 97.355% of branches, 13,359 synthesized cells at the top and 65,773
in all levels, wire length 3,204,400 um. The run took 39 minutes with 8 threads.
The survivors of the draws stay listed as misses of the bench:

.. code-block:: text

   24  rtl/lane_time_sync.sv:26   bit 24 of the Gray prefix stuck at 0 (time bits 24 and up)
   25  rtl/top_time_count.sv:35   'high != count[55:32]' stuck at 0
   29  rtl/lane_rx_frame.sv:441   stamp select after a start in symbol 0 stuck at 1
   91  rtl/lane_rx_frame.sv:571   bit 3 of ack_guard_q's decrement inverted
   97  rtl/top_drain.sv:260       'head_lane == lane' stuck at 1 in the payload read address
   106 rtl/lane_elastic.sv:488    usable stuck at 1 in rec_valid
