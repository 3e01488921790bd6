..
   ===========================================================================
   lane_mend.rst       Partition of the RTL with the three mends
   ===========================================================================

################
Run lane_mend
################

1 Result
========

The partition was built again from synthesis on the RTL of commit 850a88c, which
restarts the credits after every dropped packet, counts the packet age in symbols
and keeps the ring command through a ring reset. The flow is that of commit
7c6fa73: the stages of run lane_sinks without its round ``5_11_clock_sinks``, and
three rounds after the last ECO. Every stage ran with 8 threads.

The whole run, ``signoff run signoff/ior_lane.toml -j 6 --record --out
build/signoff/ior_lane``, ends in SIGNOFF PASS with 29 checks, DRC, LVS, gate-level
simulation and both mutant draws included. Its figures are now the partition's rows
of runs/signoff.csv.

.. image:: lane_mend_ior_lane.png

2 Build
=======

The floorplan stage reports the synthesized netlist on the outline fixed at RTL
freeze:

.. code-block:: text

   cells 349515 um2 (4084 flops as scan), placed 377476 um2, macros 246369 um2
   core 960.00 x 997.92 um, die 980.16 x 1020.60 um, 53.0% placed

Global routing ended without overflow (Metal2 64.0%, Metal3 57.2% used), and
detailed routing without violation. The free receive tree needed no late-register
round: after the last ECO its 47 registers lie at 2.883 to 2.977 ns (slow), and
``clock_sinks.tcl``, which stops when no register is late, is no longer part of the
build. It runs with the flow of commit 9230412 (run lane_sinks).

3 Routed rounds
===============

Worst slack as each round's log gives it (each round times its own corner and
mode):

.. code-block:: text

   5_5_eco_fast         min -0.142 -> 0.019, 201 hold buffers, 11 clock leaf buffers
   5_6_eco_slow         max -0.513 -> 0.183, min -0.032, 20 chain buffers out, 16 sink delay buffers, 78 drive buffers
   5_7_eco_shift_slow   min -0.261 -> 0.058, 16 ring delay buffers, 16 hold buffers
   5_8_eco_shift_fast   min -0.009 -> 0.087, 263 hold buffers
   5_9_eco_fast         min 0.072 -> 0.087
   5_10_eco_last        max 0.109, min 0.066 (124 drive buffers, 28 cells resized)
   5_11_eco_slow        max 0.109 -> 0.258, 3 sink delay buffers for 4 registers
   5_12_eco_fast        min 0.067 -> 0.087, no change
   5_13_eco_shift_last  min 0.087 (shift), 6 port hold delay cells

The first build stopped at ``5_10_eco_last`` and was signed off there with its
stages up to that round. Two items failed, and the three rounds after the last ECO
come from them:

.. code-block:: text

   FAIL  slack   hold/shift/fast_1p32V_m40C: -0.03985 ns, time_gray[25] to
                 u_rx.u_time_sync.u_gray_sync.stage1[25]$_DFF_PN0_/D
   FAIL  clocks  port_skew/func/slow_1p08V_125C/core_clk: 0.52775 ns (at most 0.5),
                 u_payload.staging_count[1]$_DFFE_PN0P_/CLK at 2.262, mean 2.79

The four payload staging registers on the bank gate's branch (``staging_count``
and ``staging_tail``) arrived at 2.26 to 2.33 ns after the last ECO, while the slow
round had left every core register at 2.65 ns or later. ``5_11_eco_slow`` repeats
the sink delay of the slow round alone, and ``5_12_eco_fast`` repairs hold after it.
In shift mode the flow timed the time_gray[25] path at +0.036 ns, sign-off at
-0.040 ns. ``5_13_eco_shift_last`` runs the last ECO in shift mode, where every
register fed from an input port with less than 0.10 ns of hold slack (the flow's
shift hold margin) gets an sg13g2_dlygate4sd1_1 at its D pin: six time_gray
synchronizer stages, from -0.001 to 0.100 ns. The final cell area is 696,217 um2
(73%).

4 Sign-off
==========

.. code-block:: text

   PASS  slack        42 of 42 items passed
           setup/func/slow_1p08V_125C: 0.26003 ns, core_rst_n to u_payload_clock_gate.u_gate_copy10/GATE
           hold/func/fast_1p32V_m40C: 0.094699 ns
           hold/shift/fast_1p32V_m40C: 0.062924 ns, time_gray[6] to u_rx.u_time_sync.u_gray_sync.stage1[6]$_DFF_PN0_/D
   PASS  clocks       16 of 16 items passed
           port_skew/func/slow_1p08V_125C/core_clk: 0.39555 ns (at most 0.5), head_floor_idle$_DFF_PN0_/CLK at 3.187, mean 2.791
           port_skew/func/slow_1p08V_125C/rx_clk: 0.14208 ns (at most 0.5)
           slew/func/typ_1p20V_25C: 141.94 ps (at most 150), u_parse.select_valid$_DFF_PN0_/CLK
   PASS  ir           drop/VDD 0.0995 % (at most 1.5), 1.19 mV
   PASS  coverage     lines 98.088 %, branches 97.92 %
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      all 26 of 30, control 15 of 20
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PASS ior_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures: power 6.895 mW on the workload (typical), cell area 449,850 um2, wire
length 1,308,200 um, 14,353 synthesized cells. The run took 46 minutes with 6
threads. The mutant draws catch 26 of 30 and 15 of 20. By the design's own twelve
runs alone they catch 83.3% and 75.0%, which the release bars would judge. The survivors stay listed as misses of the
bench:

.. code-block:: text

   1   rtl/ior_clock_gate.sv:12   receive root gate's scan_mode stuck at 1
   5   rtl/lane_credit.sv:176     bit 2 of repeat_timer's increment inverted
   10  rtl/lane_payload.sv:180    used_beats never reset
   21  rtl/lane_parse.sv:228      'issue_kind != WORD_PAYLOAD_HIGH' inverted
   92  rtl/lane_elastic.sv:418    flush_req_q's case match stuck at 1
   100 rtl/lane_credit.sv:157     request_pending never reset
   101 rtl/ring_station.sv:192    posted's IDLE case match inverted
   104 rtl/ior_lane.sv:88         rx_awake_q never reset
   109 rtl/lane_rx_frame.sv:536   blocked_q's set condition stuck at 0 The first
build's sign-off (the stages up to ``5_10_eco_last``) was stopped once its failed
items were known and its files were being replaced.

5 Project checks
================

On the final database of this run: ``make xcheck`` and ``make
check-sim-scripts-bad`` pass, and ``make scan-shift-ior_lane`` passes the three
chains (1,440, 2,483 and 161 bits) in Verilator and in Icarus with four states.
The checks across the hierarchy are in the record of run top_mend.
