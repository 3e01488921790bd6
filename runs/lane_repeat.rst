..
   ===========================================================================
   lane_repeat.rst     Partition after the restart repeat ECO
   ===========================================================================

#################
Run lane_repeat
#################

1 Result
========

The restart repeat ECO (``make eco``, eco/eco.mk) edits the final database of run
lane_trees, which make rebuilds from the frozen RTL of commit 850a88c and the flow of
commit cbdd66c. Two sg13g2_nor2b_1 gates are added ahead of request_pending's D pin,
and five nets are routed. The ECO ran with 8 threads.

The whole run, ``signoff run signoff/ior_lane_eco.toml -j 6 --record --out
build/signoff/ior_lane_eco``, ends in SIGNOFF PASS with 31 checks, the
[frozen] table, equivalence with the patched RTL's synthesis, DRC, LVS, gate-level
simulation, both mutant draws and the planted fault included. Its figures are the
rows of ior_lane_eco in runs/signoff.csv.

.. image:: lane_repeat_ior_lane.png

2 Cause
=======

A lane could hang for good, with no error shown, when a RESTART_ACK record was
consumed in the one core cycle in which the 4097-cycle repeat of a restart request
fell due. restart_done cleared restart_wait, while the repeat term
(``restart_wait && repeat_timer == 12'hfff``) set request_pending in the same cycle,
and the set took priority over the clear by restart_done. The next cycle sent a
request with restart_wait low. The request put the receive side back into its
restart wait, and the core side granted credits one cycle later. The adapter takes
the first new credit as the end of the restart and stops sending K28.3 (Integration
Notes, section 10, item 5), so the receive side then dropped every symbol while the
core side reported a healthy lane.

The RTL patch (eco/restart_repeat_rtl.patch) adds ``!restart_done`` to the repeat
term. request_pending then rises only together with restart_wait (a restart
trigger) or while restart_wait stays high, and restart_wait falls only through
restart_done, which needs request_pending low and clears it. A request can
therefore leave the core side only inside its restart wait.

The testbench patch (eco/restart_repeat_tb.patch) adds a phase to run
offline_restart. With lane 0's answers withheld the adapter sends one K28.3 near
each repeat: the first about 17 core cycles ahead of it, which is consumed two or
three cycles late, and each further one a receive edge earlier against its request
(4.6 ns, less than a core cycle). The first answer that ends the restart is
therefore consumed exactly in the due cycle. A probe bound into lane_credit in a
scratch build showed it to be the fifth:

.. code-block:: text

   answer   sent after its request     consumed
   1, 2     4080.54, 4080.01 cycles    2 cycles late, request repeated
   3, 4     4079.47, 4078.94 cycles    1 cycle late, request repeated
   5        4078.41 cycles             in the due cycle (repeat_timer 12'hfff, restart_done 1)

Four packets held back for the phase must then be acknowledged. On the frozen RTL
the run fails:

.. code-block:: text

   ERROR cycle 63304: lane 0 granted a credit 2 core cycles after it repeated its restart
                      request, with no answer sent
   ERROR cycle 63305: lane 0 credit granted before a K28.3 sent after the guard of the last
                      request  (the adapter model's rule, 8 times)
   ERROR cycle 66305: lane 0 acknowledged 0 of 4 packets in 3000 core cycles after its
                      restart ended as the repeat fell due

With the RTL patch all twelve runs pass at both levels, and run offline_restart
lasts 687 us of simulated time (506 us before). The sign-off configuration plants
the RTL patch's absence as a fault, which run offline_restart must catch.

3 ECO
=====

The new next state of request_pending is its old next state AND NOT restart_done,
exactly: when restart_done is high the patched RTL clears the register, and
otherwise nothing changes. restart_done is the only way restart_wait falls, so it
equals restart_wait AND NOT its next state. restart_wait's register resets to 1 and
is mapped with an inverted output, so on that register restart_done is NOT Q AND D.
Two sg13g2_nor2b_1 gates give both terms (eco/restart_repeat.tcl):

.. code-block:: text

   eco_restart_done_gate   A = restart_wait$_DFFE_PN1P_/Q (_00913_), B_N = its D (_01039_)
   eco_pending_next_gate   A = eco_restart_done, B_N = old next state (_01032_)
                           Y -> u_credit.request_pending$_DFFE_PN0P_/D

The first try placed the gates on fillers beside the register. Metal2 wires of other
nets (u_rx.time_now[28], net6365) ran over their pins, and the router needed four
iterations and ripped up 160 nets, most of them clock nets. The receive tree across
the hierarchy then reached 3.181 ns against 3.179 ns before (``make clock-skew``),
and that build was dropped. Read back from the database, the routed partition shows
the router 580 Metal Spacing markers of its own at clock buffer pins, which the
kit's DRC does not flag (the same 580 with no edit at all). Its fourth iteration
rips up the nets around every marker. The ECO now puts the gates on filler sites
with no Metal2 wire over them, found in the frozen DEF, and stops the router after
three iterations:

.. code-block:: text

   fillers removed: 6
   eco_restart_done_gate at 792.48 449.82 um, R0
   eco_pending_next_gate at 795.84 453.60 um, MX
   router markers: 580, on the ECO's nets and gates: 0
   nets rerouted: _00913_, _01039_, _01032_, eco_restart_done, eco_request_pending_next

The 580 markers are the same set as with no edit. The router writes every net back,
and 143 clock nets lose the taper marks on their segments into pins. Compared
segment by segment in the DEF, with the marks left out, only the three nets that the
ECO reroutes differ. The [frozen] check gives:

.. code-block:: text

   cells_added 2, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 146
   ports, clock_tree, placement, pins, pin_order, outline: 0 changes

The request_pending D pin before and after the ECO:

.. code-block:: text

                        before     after
   setup, slow (ns)     +4.082     +3.420    from u_parse.state[2] through eco_restart_done_gate
   hold, fast (ns)      +0.139     +0.205
   cell area (um2)      696,841    696,859

The partition's views for the top differ from those of run lane_trees by at most
0.86 ps (slow), 0.25 ps (fast) and 0.55 ps (typical), and its LEF is unchanged.

4 Sign-off
==========

.. code-block:: text

   PASS  slack        42 of 42 items passed
           setup/func/slow_1p08V_125C: 0.13259 ns, time_gray[20] to
             u_rx.u_time_sync.u_gray_sync.stage1[20]$_DFF_PN0_/D
           hold/func/fast_1p32V_m40C: 0.094426 ns
           hold/shift/fast_1p32V_m40C: 0.094432 ns, core_reg_addr[5] to u_payload.free_pointer[1]/SCD
           hold/func/slow_1p08V_125C: 0.20127 ns
   PASS  clocks       16 of 16 items passed
           port_skew/func/slow_1p08V_125C/core_clk: 0.27418 ns (at most 0.5), head_floor_idle at 3.094, mean 2.82
           port_skew/func/slow_1p08V_125C/rx_clk: 0.13688 ns (at most 0.5)
           port_skew/func/slow_1p08V_125C/ring_clk: 0.058491 ns (at most 1.2)
           slew/func/typ_1p20V_25C: 141.34 ps (at most 150), u_parse.select_valid$_DFF_PN0_/CLK
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed (against the patched RTL's synthesis)
   PASS  rtl          7 of 7 items passed (1 of 13092 compare points on random cycles, acc_addr[3])
   PASS  ir           drop/VDD 0.090583 % (at most 1.5), 1.09 mV
   PASS  coverage     lines 98.088 %, branches 97.92 %
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      all 26 of 30, control 15 of 20
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed (77196 instances, 20622 nets, 375 ports)
   PASS  goals        6 of 6 items passed
   PASS  faults       1 of 1 items passed (eco_rtl_patch_missing fails run offline_restart)
   SIGNOFF PASS ior_lane_eco: 31 passed; not applicable: rebuilt, levels, record

Figures: power 6.228 mW on the workload (typical; 6.229 mW in run lane_trees), cell
area 450,490 um2, wire length 1,310,684 um, 20,486 placed cells, 14,402 cells in the
patched RTL's synthesis (the layout holds the frozen synthesis of 14,353 cells and the
two ECO gates). The run took 63 minutes with 6 threads, 14 minutes of it in the
planted fault. The mutant draws catch 26 of 30 and 15 of 20, 83.3% and 75.0% by the design's
own twelve runs alone. The survivors are the mutations that survived in run lane_mend,
where they are listed as misses of the bench: 1, 5, 10 and 21 in the first draw, and
in the control draw 92, 109 and, numbered differently here, 100 (the ring station's
IDLE match), 103 (rx_awake_q never reset) and 105 (request_pending never reset).

The first whole run of this configuration was stopped when the bench of its planted
fault passed: with the RTL patch taken away, ``make eco-src`` found its stamp newer
than every remaining input and kept the patched copy. eco/eco.mk now keeps the
list of patches in a file of its own (commit 4320cb7).

5 Weaknesses and what was not run
=================================

- The phase finds the due cycle through port timing alone. The probe that showed
  the fifth answer landing in it was bound into the RTL of the partition's
  configuration in a scratch build. On the synthesis and final netlists all eight
  gate-level runs of offline_restart send the same five answers at the same times
  and end the restart on the fifth.
- The phase starts the restart with a receive reset on lane 0 and sends one K28.3
  near each repeat, not a stream of them after an ORPHAN record.
- That no request leaves the core side outside its restart wait is argued in
  section 2, not proved formally.
- The frozen configuration (signoff/ior_lane.toml) was not run again, since its
  database is that of run lane_trees.
