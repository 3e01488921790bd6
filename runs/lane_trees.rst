..
   ===========================================================================
   lane_trees.rst      Partition with its clock trees kept within their limits
   ===========================================================================

################
Run lane_trees
################

1 Result
========

The partition of run lane_mend (RTL of commit 850a88c) was taken on from its routed
database after ``5_10_eco_last``: the stages up to that round are those of run
lane_mend, unchanged, and the rounds after it are those of commit cbdd66c. Every
stage ran with 8 threads.

The whole run, ``signoff run signoff/ior_lane.toml -j 6 --record --out
build/signoff/ior_lane``, ends in SIGNOFF PASS with 29 checks, DRC, LVS, gate-level
simulation and both mutant draws included. Its figures are now the partition's rows
of runs/signoff.csv.

.. image:: lane_trees_ior_lane.png

2 Why the rounds after the last ECO changed
===========================================

Across the hierarchy (``make clock-skew`` on runs lane_mend and top_mend, slow
corner) the core tree spanned 4.057 to 5.168 ns against 5.1 ns of insertion and
0.8 ns of skew, the receive tree reached 3.306 ns (3.277 ns listed before), and idle
power was 18.94% of full load (18.53% listed before). In the partition alone, on
its final extraction of run lane_mend (slow):

.. code-block:: text

   core sinks      2.326 (u_payload.u_bank.u_ram/A_CLK) to 3.349 ns
                   (u_core_bridge.u_req_sync.stage1, core_ack, core_reg_rd/wr,
                   head_floor_idle, u_core_bridge.req_sync)
   receive sinks   2.787 to 3.287 ns (u_rx.u_time_sync.u_gray_sync.stage1[0..7])

- The payload bank's clock pin hangs on the bank gate's branch with no register
  beside it, and the core sink delay of the slow rounds left SRAM pins out.
- The six latest core registers sit behind the free core chain (20 buffers) and a
  leaf buffer that the fast round added for slew, 0.3 ns after the chain's other
  leaves.
- The six latest receive registers sit behind a leaf buffer that a buffer of
  sg13g2_buf_8 (clkbuf_5_24__f of the receive register tree) drove across the
  payload bank, 0.287 ns of slew at the leaf buffer.
- Of the idle power, the lane's ungated delay chains took 1.08 mW a partition:
  57 core and 49 receive sg13g2_buf_8 that run through every idle cycle
  (per-instance report_power on the idle run of ``make idle-power``). Swapping the
  102 that drive a chain buffer to sg13g2_buf_2 on the same activity gave 14.55 mW
  at idle in place of 17.25 mW.

3 Routed rounds
===============

Worst slack as each round's log gives it (each round times its own corner and
mode):

.. code-block:: text

   5_11_eco_slow        max 0.109 -> 0.255, min 0.223 -> 0.136; 1 late receive buffer to
                        sg13g2_buf_16, 98 chain buffers to sg13g2_buf_2 (52 core, 46 receive),
                        10 chain buffers out, 14 sink delay buffers (bank clock pin included)
   5_12_eco_fast        min 0.025 -> 0.045, 3 hold buffers
   5_13_eco_shift_fast  min -0.079 -> 0.100, 84 crossing hold delay cells, 19 hold buffers
   5_14_eco_shift_last  min 0.050 (shift), 33 port hold delay cells, 10 slew buffers
   5_15_eco_shift_last  no register under the threshold, no change

The chain trims, read on the resized chains before any buffer came out:

.. code-block:: text

   chain at delaybuf_133_core_clk (free, 20 buffers): 3.346 ns before, 3.521 resized, 3 out, 3.068 left
   chain at delaybuf_97_core_clk  (free, 17 buffers): 3.059 ns before, 3.386 resized, 3 out, 2.956 left
   chain at delaybuf_115_core_clk (free, 18 buffers): 3.041 ns before, 3.116 resized, 1 out, 2.994 left
   chain at delaybuf_87_core_clk  (gated, 9 buffers): 3.163 ns before, 1 out to 3.05 ns
   chain at delaybuf_58_rx_clk    (free, 17 buffers): 2.972 ns before, 3.106 resized, 1 out, 2.993 left
   chain at delaybuf_80_rx_clk    (free, 16 buffers): 3.011 ns before, 3.096 resized, 1 out, 2.982 left

The trimmed chain at delaybuf_133 came out 0.17 ns later once routed than the trim
read (3.238 ns against 3.068), since the nets that took over the removed buffers'
loads are timed without wires until the next extraction.

The first build of this run went from ``5_12_eco_fast`` straight to the last ECO in
shift mode. There the flat top (``make flat-timing``) missed shift hold at the fast
corner by 0.050 ns in u_lane0: the core register bridge's read data into the ring
station's write data (core_rdata to acc_wdata), core tree to ring tree, at +0.04 ns
in the partition alone. The slow round had moved the bridge registers 0.3 ns
earlier, and no shift round repaired hold after it. ``5_13_eco_shift_fast`` was
added for it (commit cbdd66c). The partition's whole sign-off of that first build
had ended in SIGNOFF PASS; the top's sign-off of it was stopped once flat timing
showed the miss.

4 Clock trees of the partition
==============================

On the final extraction (slow corner, the partition alone):

.. code-block:: text

   core sinks      2.630 (u_payload.u_bank.u_ram/A_CLK) to 3.252 ns
                   (u_core_bridge.u_req_sync.stage1)
   receive sinks   2.756 to 3.160 ns

The figures across the hierarchy are in the record of run top_trees.

5 Sign-off
==========

.. code-block:: text

   PASS  slack        42 of 42 items passed
           setup/func/slow_1p08V_125C: 0.13259 ns, time_gray[20] to
             u_rx.u_time_sync.u_gray_sync.stage1[20]$_DFF_PN0_/D
           hold/func/fast_1p32V_m40C: 0.094446 ns
           hold/shift/fast_1p32V_m40C: 0.094431 ns, core_reg_addr[5] to u_payload.free_pointer[1]/SCD
           hold/func/slow_1p08V_125C: 0.20143 ns
   PASS  clocks       16 of 16 items passed
           port_skew/func/slow_1p08V_125C/core_clk: 0.27419 ns (at most 0.5), head_floor_idle at 3.094, mean 2.82
           port_skew/func/slow_1p08V_125C/rx_clk: 0.13688 ns (at most 0.5)
           port_skew/func/slow_1p08V_125C/ring_clk: 0.058512 ns (at most 1.2)
           slew/func/typ_1p20V_25C: 141.34 ps (at most 150), u_parse.select_valid$_DFF_PN0_/CLK
   PASS  ir           drop/VDD 0.090583 % (at most 1.5), 1.09 mV
   PASS  coverage     lines 98.088 %, branches 97.92 %
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      all 26 of 30, control 15 of 20
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PASS ior_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures: power 6.229 mW on the workload (typical; 6.895 mW in run lane_mend),
cell area 450,472 um2, wire length 1,310,637 um, 20,484 placed cells, 14,353
synthesized cells. The run took 48 minutes with 6 threads. The mutant draws are
those of run lane_mend (the RTL and bench are unchanged): 26 of 30 and 15 of 20,
83.3% and 75.0% by the design's own twelve runs alone, with the same survivors (1,
5, 10, 21 in the first draw, 92, 100, 101, 104 and 109 in the control draw), listed
in the record of run lane_mend as misses of the bench.

6 Project checks
================

The checks across the hierarchy, on the final databases of this run and of run
top_trees, are in the record of run top_trees.
