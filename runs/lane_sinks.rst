..
   ===========================================================================
   lane_sinks.rst      Partition with its late receive registers moved
   ===========================================================================

################
Run lane_sinks
################

1 Result
========

The partition of run lane_outline gets one more routed round,
``5_11_clock_sinks`` (``flow/ior_lane/clock_sinks.tcl``, flow of commit 4e87e45),
ahead of its final stage. The stages before it are those of run lane_outline,
unchanged. The round moves the three receive registers that hung on a slow leaf
net to nearby leaf nets of the same tree, and the whole ``signoff run`` is then
repeated.

The whole run, ``signoff run signoff/ior_lane.toml -j 6 --record --out
build/signoff/ior_lane``, ends in SIGNOFF PASS with 29 checks: the partition of
the HEAD RTL is signed off. Its figures are now the partition's rows of
runs/signoff.csv.

.. image:: lane_sinks_ior_lane.png

2 Cause
=======

The routed rounds' clock slew repair (``repair_slow_clock_leaves`` in
``flow/scripts/electrical.tcl``) gives a net's slow register clock pins one
``sg13g2_buf_8`` placed at the middle of their bounding box. On the free receive
tree three registers shared such a net although they lie up to 1,000 um apart:
``u_rx.u_align.data_q[14]`` (91.7, 41.6 um) and ``previous_q[0]`` (28.8, 90.7 um)
in the south-west corner, ``u_rx_bridge.req_sync`` (907.2, 737.1 um) in the
north-east. Two rounds each put a buffer in the middle of the partition
(``leaf_buffer8396``, ``leaf_buffer8420``), whose last net still spanned the
partition, so the three pins kept 170.62 ps of slew (typical) and arrived 0.55 ns
after the tree's other 44 registers.

3 The round
===========

Every register below the free receive tree's root net (``rx_clock_regs``) that
arrives more than 0.30 ns after the tree's median moves to the leaf net of the same
tree whose nearest register is closest to it, among the nets that drive fewer than
8 pins and whose registers arrive within 0.15 ns of the median. Where that net's
driver lies more than 500 um from the register, the register and the net's
registers near it get a leaf buffer beside them. Buffers left without loads are
removed, and only the touched nets are routed again. The log (slow corner, flow
timer):

.. code-block:: text

   tree rx_clock_regs: 29 nets, 47 registers, 2.724 to 3.544 ns, median 2.874
   moved u_rx_bridge.req_sync (3.544 ns) from leaf_clock8417 to clknet_3_3_0_rx_clock_regs, 8.6 um from its nearest register
   leaf buffer for 5 registers at 901.0 733.3, 785 um from clkbuf_3_3_0_rx_clock_regs
   moved u_rx.u_align.previous_q[0] (3.525 ns) from leaf_clock8417 to sink_delay_clock6828, 42.1 um from its nearest register
   moved u_rx.u_align.data_q[14] (3.525 ns) from leaf_clock8417 to leaf_clock8390, 5.2 um from its nearest register
   removed leaf_buffer8420 (sg13g2_buf_8) and net leaf_clock8417
   router violations left: 0
   tree rx_clock_regs after the moves: 47 registers, 2.731 to 2.994 ns (slow)
   worst slack max 0.042
   worst slack min 0.032

The first build of the round had no leaf buffer: ``req_sync`` then joined the
``sg13g2_buf_16`` net whose five registers lie 785 um from its driver, and the
rerouted net reached them at 161 ps of slew (typical), over the limit. The
round's leaf buffer for such nets came from that build. Its first placement of the
new buffers also failed (DPL-0036), because the fillers were locked with the other
cells before they were removed; they are now removed first.

The final stage's timing is that of the round (setup +0.042 ns, hold +0.032 ns in
the flow); the cell area is 703,748 um2 (73%).

4 Sign-off
==========

The verdict, with the clock items that failed in run lane_outline:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  lvs          11 of 11 items passed
   PASS  clocks       16 of 16 items passed
           port_skew/func/slow_1p08V_125C/rx_clk: 0.39669 ns (at most 0.5), u_rx.u_time_sync.gray_sync[1]$_DFF_PN0_/CLK at 3.098, mean 2.702; 0 of 21 port registers over
           slew/func/typ_1p20V_25C: 123.03 ps (at most 150), u_rx.u_time_sync.gray_sync[20]$_DFF_PN0_/CLK; 0 of 4083 pins over
   PASS  drc          3 of 3 items passed
   PASS  coverage     3 of 3 items passed      lines 98.232 %, branches 98.083 %
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed      all 26 of 30, control 15 of 20
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ior_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures: setup +0.042 ns (slow, func), hold +0.035 ns (fast, both modes), port
skew 0.538 ns worst of all clocks and modes (shift limit 1.2 ns), clock slew
123.03 ps (typical), IR drop 0.144% (1.73 mV), 0 DRC violations, power 7.06 mW on
the workload (4.58 mW of it in the clock group), cell area 457,379 um2, wire length
1,344,868 um. The pending rows ior_lane:clocks and ior_lane:record were removed
before the run.

5 Release bars
==============

``signoff run signoff/ior_lane.toml -j 7 --release --out build/signoff/release_ior_lane``
on the same databases:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
           note: survivor 1 (all): rtl/ior_clock_gate.sv:12: u_rx.u_align.u_symbol_clock_gate.scan_mode stuck at 1 at pin SCE of u_rx_root_gate.u_gate
           note: survivor 18 (all): rtl/ior_clock_mux.sv:12: u_rx_clock_mux.clk_scan stuck at 0 at pin A1 of u_rx_clock_mux.u_mux
   PASS  record       20 of 20 items passed
   SIGNOFF FAIL ior_lane (not signed off): 29 passed; failed: mutants

At a release only the design's own twelve runs count. The extra run with ring reads
in capture mode catches survivor 18 in the run without release bars and does not
count here; survivor 1 survives both runs, as do survivors 5, 10 and 21. They stay
as misses until one of the twelve runs reaches them.

6 Not done
==========

The receive tree still misses the insertion and skew limits of the specification as
``make clock-skew`` reads them across the hierarchy (section 14.6); that check
is not one of sign-off's.
