..
   ===========================================================================
   lane_core_tree.rst  Lane core tree insertion and the Gray bound
   ===========================================================================

####################
Run lane_core_tree
####################

1 Result
========

The lane's clock tree stage was changed and run again on the placed lane of run placed_d8,
which the flow rebuilt from the same netlist with the same figures, to bring the core tree down towards the partition's planned 2.2 ns share of the
5.1 ns insertion limit. The latest core sink now arrives at 2.441 ns, against 2.991 ns
in run lane_cts, and the core skew is 0.428 ns. The planned share is still missed, by
0.24 ns. The 32 Gray bits of the time count, which failed their 6.0 ns bound by
1.07 ns after the tree, now meet it with 1.589 ns to spare, because ``time_gray`` is
constrained at the pin. The receive tree still meets its limits, but its skew rose to
0.485 ns of the 0.5 ns allowed.

The figures are the late arrival at every register and SRAM clock pin, measured from the
partition's clock pin at the slow corner with the 5% derate, after hold repair. They are
compared with run lane_cts in the following table.

==========================  =================  =================
Figure                      lane_cts           lane_core_tree
==========================  =================  =================
core_clk min / max          2.438 / 2.991 ns   2.012 / 2.441 ns
core_clk skew               0.553 ns           0.428 ns
core_clk at fast            1.175 / 1.429 ns   0.895 / 1.123 ns
rx_clk min / max            1.830 / 2.178 ns   1.744 / 2.229 ns
rx_clk skew                 0.348 ns           0.485 ns
ring_clk skew               0.084 ns           0.018 ns
Gray bound (rx_clk)         -1.070 ns          +1.589 ns
Clock buffers               1,244              1,213
Delay buffers in the trees  136                105 + 13
Cells after hold repair     17,320             17,501
Utilization                 60.8%              58.6%
==========================  =================  =================

2 What sets the core insertion
==============================

The core tree has three kinds of branch. The unit-root gates that the RTL places
(``u_parse_clock_gate``, ``u_queue_clock_gate``, ``u_payload_clock_gate``) clock synthesis
gates below them, so their registers sit behind two gates. Other synthesis gates and 423
registers, with the elastic buffer's read clock, hang straight on ``core_clk``. The tree
builder builds the gated subtrees first and then pads the shallower branches at the root
to match, with chains of ``sg13g2_buf_16`` delay buffers. In run lane_cts the latest sink,
``rx_floor[25]``, was such a padded branch behind 13 delay buffers.

The deepest branch that was not padded ran through the payload bank's gate. Its clock path
after the tree of lane_cts, with early derates, reads:

.. code-block:: text

     2    0.132    0.203    0.212    8.908 ^ core_clk (in)
     2    0.037    0.048    0.199    9.107 ^ clkbuf_0_core_clk/X (sg13g2_buf_16)
     ...
     3    0.088    0.054    0.164    9.491 ^ clkbuf_leaf_1_core_clk/X (sg13g2_buf_16)
     2    0.077    0.494    0.445    9.936 ^ u_payload_clock_gate.u_gate/GCLK (sg13g2_slgcp_1)
     2    0.041    0.060    0.273   10.210 ^ clkbuf_0_bank_clock/X (sg13g2_buf_16)
     2    0.069    0.046    0.118   10.328 ^ clkbuf_1_0__f_bank_clock/X (sg13g2_buf_16)
     2    0.054    0.040    0.108   10.437 ^ delaybuf_39_core_clk/X (sg13g2_buf_16)
     1    0.021    0.149    0.235   10.672 ^ _18534_/GCLK (sg13g2_slgcp_1)
     ...
     4    0.089    0.047    0.110   11.298 ^ clkbuf_4_15_0__09042_/X (sg13g2_buf_16)
                   0.087    0.035   11.333 ^ u_payload.staging[122]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)

The unit-root gate (``sg13g2_slgcp_1``, the kit's only gate with a test enable) drives
0.077 pF of net and root buffers, so its output edge takes 0.49 ns and the next buffer
needs another 0.27 ns to recover. Two tree levels and a delay buffer follow before the
synthesis gate, and five levels below it, because the 64 ``staging`` registers spread
along the bank's 784 um pin edge. The SRAM clock pins do not set the insertion. The
payload bank's ``A_CLK`` sits under its unit gate and was padded, and so was the elastic
buffer's ``B_CLK`` on the root.

3 Trials
========

The tree was built on the placed database of run placed_d8 with each setting, from a
scratch copy of the stage's commands that was not kept. The figures are late arrivals at
the slow corner straight after the tree, before repair and legalization, so they run
0.04 to 0.07 ns below the stage's final figures. The following table lists them.

=============================================  ===============  =====  ===============  ===========
Setting                                        core min/max ns  skew   rx max/skew ns   fanout > 8
=============================================  ===============  =====  ===============  ===========
Stage of lane_cts (root buf_16, 100 um)        2.406 / 2.924    0.518  2.173 / 0.345    0
``-balance_levels``                            2.406 / 2.924    0.518  2.173 / 0.345    0
Clusters 100 um across                         2.406 / 2.924    0.518  2.177 / 0.334    0
Gates moved to their sinks' centre             2.476 / 2.910    0.433  2.193 / 0.365    0
Root buffer buf_8                              2.348 / 2.842    0.493  2.124 / 0.398    0
Buffers every 150 um                           2.287 / 2.772    0.485  2.079 / 0.319    2
Buffers every 200 um                           2.311 / 2.772    0.461  2.097 / 0.340    3
Buffers every 300 um                           2.242 / 2.717    0.475  2.129 / 0.372    11
Root buf_8, 150 um                             2.052 / 2.630    0.578  1.974 / 0.339    2
Root buf_8, 125 um                             2.101 / 2.624    0.523  2.140 / 0.374    0
Root buf_8, 125 um, gate copies                1.982 / 2.403    0.421  2.237 / 0.474    2
Same, ``-no_insertion_delay``                  1.119 / 2.676    1.557  2.437 / 0.831    2
Same, ``-delay_buffer_derate`` 0.9 or 0.8      1.982 / 2.403    0.421  2.237 / 0.474    2
Root buf_8, 100 um, gate copies                2.137 / 2.555    0.417  2.054 / 0.365    2
Root buf_8, 150 um, gate copies                1.953 / 2.447    0.494  2.049 / 0.315    4
=============================================  ===============  =====  ===============  ===========

With buffers 150 um or more apart, the root buffer of a small gated subtree drove all 16
leaf buffers (``clkbuf_0__09050_``, fanout 16), because no H-tree level was long enough to
get a buffer of its own. The two violations left with the copies are the unit gates'
enable nets, which now reach the copies too; the stage's repair_design buffers them.

Two other ideas failed in the tool. A buffer inserted behind each unit-root gate made the
tree builder skip the gate's net (``CTS-0105 Net "bank_clock" already has clock buffer``),
so those registers got no tree. A second ``clock_tree_synthesis`` call with its own settings
for rx_clk and ring_clk stopped with ``CTS-0065 Normalized values in the LUT should be in
the range [1, 1023]``, so every tree still takes the same settings.

4 Fix
=====

Three changes were kept, and each is in flow/scripts/cts.tcl and the level's settings:

- Root buffer ``sg13g2_buf_8`` and a trunk buffer every 125 um. A gated net starts at a root
  buffer, and the smaller one loads the weak gate less. At 125 um no clock net exceeded
  the fanout limit in the trials, while 150 um left two root buffers driving 16.
- Copies of the unit-root gates. Before the tree, each of the 21 synthesis gates below a
  unit-root gate on ``core_clk`` gets its own copy of that gate, placed beside it and sharing
  its enable, test enable and clock. The copy drives one gate over a short net, so the
  slow edge and the tree level between the two gates are gone. Every register is gated as
  before. The stage log shows ``copied unit-root clock gates: 21``.
- Early branches raised. After the tree, repair and legalization, any gate whose earliest
  sink is more than 0.40 ns ahead of its clock's latest sink gets ``sg13g2_buf_4`` buffers in
  front of its clock pin, one at a time, until it is within that. The tree builder left the
  payload bank's copied branches up to 0.61 ns ahead of the latest sink once the cells
  were legalized. The stage log shows ``branch delay buffers: 13``.

The latest core sinks now sit behind synthesis gates that hang straight on ``core_clk``.
The branch report of the stage (``reports/stages/4_3_hold_slow_slow.branches``) starts:

.. code-block:: text

   branch                                sinks  gates   min ns   max ns
   _18500_                                   8      0    2.440    2.441
   _18488_                                   6      0    2.420    2.422
   _18498_                                  38      0    2.381    2.415
   _18487_                                  42      0    2.382    2.403
   _18491_                                  11      0    2.399    2.401
   _18490_                                   9      0    2.393    2.395
   _18489_                                   9      0    2.392    2.394
   u_payload_clock_gate.u_gate               7      0    2.299    2.385

5 Time count
============

``time_gray`` is now constrained at the ``core_clk`` pin (``-clock core_clk``, no reference
pin), and signoff/ior_lane.toml holds it with ``against = "pin"``. Its bound then reads the
launching register's edge, 4.0 ns outside and the wire inside, and the worst Gray bit has
1.589 ns left of the 6.0 ns. ``time_high`` reaches only core registers and has no
bound, so it stays against the mean. ``signoff run --early`` on the placed lane passed
sdc, constrained and exceptions with the change (25, 19 and 3 items).

The core register that also captures ``time_gray`` (``u_parse.gray_pin``) now sees a
launch at the pin. Its setup gains the partition's core insertion and its hold loses it,
while the top's balanced tree really clocks the launching register near the mean arrival.
report_timing.tcl therefore times it again with the launch moved to the mean. After hold
repair, at the slow corner, it reads:

.. code-block:: text

   time_gray to core_clk: setup 3.018 ns at the pin, 0.932 ns from the mean (2.086 ns); hold 0.323 ns at the pin, 2.409 ns from the mean

Hold repair padded each of the 32 paths with four ``sg13g2_dlygate4sd3_1`` cells (128 in
all), which a launch at the mean would not need. The padding sits on the register's own
branch, since the synchronizer's branch has no hold check.

6 Slack after the tree
======================

The worst slack of each clock at the slow corner after hold repair is given in the
following table, in ns.

==========  =============  =============  =============  =============  =============
Clock       Setup          Bound          Recovery       Hold, slow     Hold, fast
==========  =============  =============  =============  =============  =============
core_clk    +0.761         +3.583         +1.303         +0.046         +0.016
rx_clk      +1.303         +1.589         +4.904         +0.021         +0.024
ring_clk    +12.832        +4.825         +13.083        +0.151         +0.031
==========  =============  =============  =============  =============  =============

7 Not checked
=============

Parasitics are estimates from placement, and nothing was routed. The figures of section 3
come from a script outside the repository. Shift mode was not timed after the tree. The
gate copies change the netlist after synthesis, and neither sign-off's equivalence nor the
scan shift simulation has been run on a netlist that holds them. The skew across the
hierarchy needs the top's tree and flat timing (run top_cts).

.. image:: lane_core_tree_ior_lane.png
   :width: 400
