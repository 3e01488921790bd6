# ==============================================================================
# stages.mk            Partition settings from clock trees on
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Receive tree delay chains and leaf delay (cts.tcl). The chains pad the
# registers on the free receive clock (input register, reset and flush
# synchronizers, bridge) to the branches behind the root gate; they are
# trimmed to the latest gated sink only. A fixed target of 2.30 ns took
# them back to 1.10 ns, 2.4 ns ahead of the gated stages (run lane_idle).
export CTS_TRIM_CLOCKS        = rx_clk
export CTS_TRIM_TARGET        = gated
export CTS_LEAF_CLOCKS        = rx_clk
export CTS_LEAF_SKEW          = 0.25
export CTS_LEAF_PASSES        = 4

# ------------------------------------------------------------------------------
# Routed rounds
# ------------------------------------------------------------------------------

# Ring tree delay of the shift round (eco_edits.tcl)
export RING_DELAY_BUF         = sg13g2_buf_4
export RING_DELAY_MAX_BUFFERS = 16

# Core delay chains and early core registers of the slow round
# (eco_edits.tcl). Behind the core root gate the routed core registers lie
# between 2.59 and 3.21 ns, apart from the payload gate's branch. The floor
# is the latest sinks' 3.2 ns less a 0.55 ns window, which keeps the port
# registers within 0.5 ns of their mean.
export ECO_GATE_SLEW          = 0.40
export ECO_GATE_BUF           = sg13g2_buf_16
export ECO_CHAIN_TARGET       = 3.05
export ECO_SINK_FLOOR         = 2.65
export ECO_SINK_MAX_BUFFERS   = 3

# Setup margin of the routed slow round (eco.tcl)
export ROUTED_SETUP_MARGIN    = 0.40

# Hold at the fast corner again after the slow round's chain edits
$(eval $(call stage_rule,5_9_eco_fast,$(STAGE_DIR)/5_8_eco_shift_fast.odb,eco))

# ------------------------------------------------------------------------------
# Last routed ECO
# ------------------------------------------------------------------------------

# Routed slew and load misses and setup by resizing, on the extraction of
# the last round (eco_last.tcl). Sign-off's session put the core inputs'
# reference 0.30 ns later than the flow's (crc_error_count[10] at 2.462 ns
# against consumed_stamp[12] at 2.164 ns), and core_rst_n's paths to the
# payload gate copies missed setup by 0.119 ns there. The margin covers that.
export ECO_SETUP_MARGIN       = 0.45
# Routed nets over 1.5 ns of slew at the slow corner get drive buffers in the
# same stage, since its routing can move them. The core root gate's enable
# crosses the partition on two nets of weak drivers (a nand3_1 on 0.121 pF at
# 1.63 ns, a nor2_2 on 0.295 pF at 1.90 ns), and resizing alone left it
# 1.12 ns short on the frozen outline. At 1.5 ns about 40 nets qualify.
export ECO_SLEW_LIMIT         = 1.5
$(eval $(call stage_rule,5_10_eco_last,$(STAGE_DIR)/5_9_eco_fast.odb,eco_last))

# ------------------------------------------------------------------------------
# Clock trees after the last ECO
# ------------------------------------------------------------------------------

# The last ECO's buffers and resizing move branches of the trees again. A
# slow round (eco_edits.tcl) speeds the paths of receive sinks later than
# ECO_LATE_CEILING, makes the free delay chains of ECO_CHAIN_CELL and trims
# them back, and puts every core register and SRAM clock pin ahead of
# ECO_SINK_FLOOR behind delay buffers; a fast round repairs hold after it.
# After the last ECO, four payload staging registers arrived 0.53 ns ahead of
# the core port registers' mean, the bank's clock pin 0.3 ns ahead of the
# earliest core register and six receive registers 0.3 ns after the rest
# (run lane_mend). A buffer of sg13g2_buf_2 takes 0.11 ns in a chain against
# 0.10 ns for the builder's sg13g2_buf_8, for about a third of the power.
export ECO_LATE_CLOCKS        = rx_clk
export ECO_LATE_CEILING       = 3.20
export ECO_CHAIN_CELL         = sg13g2_buf_2
$(eval $(call stage_rule,5_11_eco_slow,$(STAGE_DIR)/5_10_eco_last.odb,eco))
$(eval $(call stage_rule,5_12_eco_fast,$(STAGE_DIR)/5_11_eco_slow.odb,eco))

# The slow round moves core and receive registers against the ring tree. In
# shift mode, where every tree runs on scan_clk, the core register bridge's
# read data into the ring station's write data (acc_wdata) came out at
# +0.04 ns of hold in the partition and -0.050 ns in u_lane0 of the flat top
# (run lane_trees), whose clock pins differ from the partition's view by
# about 0.09 ns there. A shift round at the fast corner repairs hold, and
# first gives each register whose worst hold path starts at a register of
# another clock port, with less than ECO_CROSS_HOLD_SLACK, a delay cell
# (eco_edits.tcl). 4,026 endpoints lie under 0.20 ns in shift mode, so the
# flow's margin is not raised for all of them.
export ECO_CROSS_HOLD_SLACK   = 0.20
$(eval $(call stage_rule,5_13_eco_shift_fast,$(STAGE_DIR)/5_12_eco_fast.odb,eco))

# ------------------------------------------------------------------------------
# Last routed ECO, shift mode
# ------------------------------------------------------------------------------

# The last ECO again in shift mode at both corners, for hold at the input
# port registers (eco_last_edits.tcl). The threshold is the flow's shift hold
# margin.
export ECO_PORT_HOLD_SLACK    = 0.10
export ECO_PORT_HOLD_CELL     = sg13g2_dlygate4sd1_1
$(eval $(call stage_rule,5_14_eco_shift_last,$(STAGE_DIR)/5_13_eco_shift_fast.odb,eco_last))

# The shift round of the last ECO runs a second time on its own extraction,
# for a register that one delay cell leaves under the threshold (one cell
# took time_gray[25] from -0.121 ns only to +0.027 ns in a build without the
# shift round at the fast corner; in run lane_trees it found none).
LAST_REPAIR := 5_15_eco_shift_last
$(eval $(call stage_rule,5_15_eco_shift_last,$(STAGE_DIR)/5_14_eco_shift_last.odb,eco_last))
