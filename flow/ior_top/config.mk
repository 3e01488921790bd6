# ==============================================================================
# config.mk            Top level flow settings
# ==============================================================================

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        := RM_IHPSG13_1P_256x64_c2_bm_bist
LANE_DIR     := $(PROJECT_ROOT)/build/flow/ior_lane/abstract_tree

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME     = ior_top
export DESIGN_NICKNAME = ior_top
export PLATFORM        = ihp-sg13g2

# The partition's RTL gives its ports. Synthesis keeps it as a black box, and
# the stages read it as a hardened block.
export VERILOG_FILES          = $(wildcard $(PROJECT_ROOT)/rtl/*.sv)
export SYNTH_BLACKBOXES       = ior_lane
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/ior_top/canonicalize.tcl
export SDC_FILE               = $(PROJECT_ROOT)/constraints/ior_top.func.sdc

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

export CORNERS              = slow fast
export ADDITIONAL_LEFS      = $(foreach s,$(SRAMS),$(SRAM_DIR)/lef/$(s).lef) \
                              $(wildcard $(LANE_DIR)/ior_lane.lef)
export ADDITIONAL_GDS       = $(foreach s,$(SRAMS),$(SRAM_DIR)/gds/$(s).gds) \
                              $(wildcard $(PROJECT_ROOT)/build/flow/ior_lane/stages/6_final.gds)
export ADDITIONAL_SLOW_LIBS = $(foreach s,$(SRAMS),$(SRAM_DIR)/lib/$(s)_slow_1p08V_125C.lib) \
                              $(wildcard $(LANE_DIR)/ior_lane_slow.lib)
export ADDITIONAL_FAST_LIBS = $(foreach s,$(SRAMS),$(SRAM_DIR)/lib/$(s)_fast_1p32V_m55C.lib) \
                              $(wildcard $(LANE_DIR)/ior_lane_fast.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach s,$(SRAMS),$(SRAM_DIR)/lib/$(s)_typ_1p20V_25C.lib) \
                              $(wildcard $(LANE_DIR)/ior_lane_typ.lib)

# Synthesis maps against the slow corner, where setup is signed off. It reads
# the partition's SRAM views, only so that the partition's wrappers parse, and
# never the partition's own view, which would clash with its RTL black box.
LANE_SRAMS       := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(foreach s,$(SRAMS) $(LANE_SRAMS),$(SRAM_DIR)/lib/$(s)_slow_1p08V_125C.lib)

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

# Partitions in a row along the south edge, lane 0 west, with plain channels
# between them and rows below them for the lane ports' buffers. The die is
# twice as wide as it is high.
export PARTITION_CHANNEL  = 40.0
export PORT_BUFFER_ROWS   = 3
export PARTITION_MARGIN   = 40.0
export EPOCH_GAP          = 100.0
export CORE_MARGIN        = 10.0
export MACRO_HALO         = 20.0

# Partition outputs whose nets run further than this get a buffer of their own
# at the pin (detail_place.tcl), so that the partition's view no longer times
# the wire across the die at its pin.
export BLOCK_OUTPUT_BUFFER = sg13g2_buf_8
export BLOCK_OUTPUT_MIN_UM = 300
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = TopMetal1
export PIN_LAYER_V        = Metal4
export PIN_LAYER_H        = Metal3

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

export SCAN_FLOPS  = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
                     sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
export SCAN_CHAINS = core_clk:12 ring_clk:13
export SCAN_BAND   = 30.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY = 0.60

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The partitions' core_clk pins are macro sinks. Their timing views carry the
# partition's tree as clock tree paths, which the tree builder balances the
# top's registers against, so those pins are clocked early. The stage then
# shortens the builder's delay chains to CTS_INSERTION_TARGET, delays every
# register more than CTS_LEAF_SKEW ahead of the latest sink, and delays each
# pin with CTS_PIN_BUF until the partition's sinks meet the top's registers.
export CTS_ROOT_BUF          = sg13g2_buf_8
export CTS_BUF_LIST          = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE      = 8
export CTS_CLUSTER_DIAMETER  = 60
export CTS_BUF_DISTANCE      = 125
# The unit gates behind the top root gate get copies, and the root gate
# keeps one instance, so that its whole tree stops with it.
export CTS_GATE_COPIES       = top_stage_clock
export CTS_SKEW_TARGET       = 0.40
export CTS_COPY_DISTANCE     = 40
export CTS_DELAY_BUF         = sg13g2_buf_4
export CTS_MAX_DELAY_BUFFERS = 4
export CTS_INSERTION_TARGET  = 4.85
export CTS_LEAF_SKEW         = 0.30
export CTS_LEAF_PASSES       = 6
export CTS_PIN_BUF           = sg13g2_buf_4
export CTS_PIN_MAX_BUFFERS   = 8
export SKEW_MAX_BUFFERS      = 8
# One typical-corner endpoint missed hold by 5 ps after repair at the slow
# and fast corners with 20 ps of margin.
export HOLD_MARGIN           = 0.05
export SHIFT_HOLD_MARGIN     = 0.10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Each ready input crosses from its edge pin to its register on Metal5, with a
# repeater about every millimetre.
# The edge diodes come after repair, and with 20% of slew margin one diode
# net into a partition ended 36 ps over the kit's limit at the slow corner.
export REPAIR_SLEW_MARGIN         = 50
export PARTITION_DIODE            = sg13g2_antennanp
export CROSSING_PORTS             = a_ready b_ready
export CROSSING_REPEATER          = sg13g2_buf_4
export CROSSING_REPEATER_DISTANCE = 1000
export CROSSING_LAYER             = Metal5
export SETUP_MARGIN               = 0.30
