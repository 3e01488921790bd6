# ==============================================================================
# config.mk            Lane partition flow settings
# ==============================================================================

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME     = ior_lane
export DESIGN_NICKNAME = ior_lane
export PLATFORM        = ihp-sg13g2

export VERILOG_FILES = $(filter-out %/ior_top.sv,$(wildcard $(PROJECT_ROOT)/rtl/ior_*.sv)) \
                       $(wildcard $(PROJECT_ROOT)/rtl/lane_*.sv) \
                       $(wildcard $(PROJECT_ROOT)/rtl/ring_station.sv)
export SDC_FILE      = $(PROJECT_ROOT)/constraints/ior_lane.func.sdc

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

export CORNERS              = slow fast
export ADDITIONAL_LEFS      = $(foreach s,$(SRAMS),$(SRAM_DIR)/lef/$(s).lef)
export ADDITIONAL_GDS       = $(foreach s,$(SRAMS),$(SRAM_DIR)/gds/$(s).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach s,$(SRAMS),$(SRAM_DIR)/lib/$(s)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach s,$(SRAMS),$(SRAM_DIR)/lib/$(s)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach s,$(SRAMS),$(SRAM_DIR)/lib/$(s)_typ_1p20V_25C.lib)

# Synthesis maps against the slow corner, where setup is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# Register enables become clock gates. One gate (31 um2) costs less than
# the enable muxes (18 um2 each) from four registers on.
export SYNTH_SCRIPT         = $(PROJECT_ROOT)/flow/scripts/synth.tcl
export CLOCK_GATE_CELL      = sg13g2_slgcp_1
export CLOCK_GATE_TEST_PORT = scan_mode
export CLOCK_GATE_MIN_FLOPS = 4

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The payload bank (784.48 um) spans the core, and about 240 nets cross it
# through the two side channels on Metal2 and Metal4. At 880 um the channels
# were 48 um wide and global routing overflowed there.
export CORE_WIDTH         = 960.0
# Outline fixed at RTL freeze (980.16 x 1,020.60 um die), which the top's
# floorplan and the locked die area assume. Utilization follows the netlist.
export CORE_HEIGHT        = 997.92
export CORE_MARGIN        = 10.0
# Repair and timing-driven placement add buffers, in percent of the cell area
# after the scan swap. The core is sized for the utilization after them.
export TARGET_UTILIZATION = 52
export PLACE_GROWTH       = 8
export MACRO_HALO         = 20.0
export MAIN_BAND_SHARE    = 0.55
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5
export PIN_LAYER_V        = Metal4
export PIN_LAYER_H        = Metal3
# Every north-south net crosses the payload bank in its side channels on
# Metal2 and Metal4. With root clock gates the core tree's root sits below
# the bank and 1,677 of its 2,486 sinks above it, and global routing came
# out about 15 nets short there (390 overflows) with Metal2 at 0.65 and
# Metal4 at 0.15.
export GRT_LAYER_ADJUSTMENTS = Metal2 0.60 Metal3 0.50 Metal4 0.10 Metal5 0.15 TopMetal1 0.15

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

export SCAN_FLOPS  = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
                     sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
export SCAN_CHAINS = rx_clk:0 core_clk:1 ring_clk:2
export SCAN_BAND   = 30.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY = 0.60

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Every tree net, gated ones included, starts at a root buffer, so a clock
# gate drives one. A buf_8 loads the weak sg13g2_slgcp_1 less than a buf_16.
export CTS_ROOT_BUF          = sg13g2_buf_8
export CTS_BUF_LIST          = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE      = 8
export CTS_CLUSTER_DIAMETER  = 60
export CTS_BUF_DISTANCE      = 125
# The unit gates behind the core root gate get copies. The root gate itself
# keeps one instance at the pin, so that its whole tree stops with it.
export CTS_GATE_COPIES       = core_stage_clock
export CTS_SKEW_TARGET       = 0.40
# Behind the core root gate, branch delay buffers go in beside a gate, and
# legalization put one copy 58 um from its gate.
export CTS_COPY_DISTANCE     = 60
export CTS_DELAY_BUF         = sg13g2_buf_4
export CTS_MAX_DELAY_BUFFERS = 4
# One typical-corner endpoint missed hold by 5 ps after repair at the slow
# and fast corners with 20 ps of margin.
export HOLD_MARGIN           = 0.05
export SHIFT_HOLD_MARGIN     = 0.10
