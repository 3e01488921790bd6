# ==============================================================================
# ior_lane_eco.toml    Lane partition sign-off after the restart repeat ECO
# ==============================================================================

include = "signoff/ior_lane.limits.toml"
design  = "designs/ior_lane_eco.json"

# Equivalence is proved against the patched RTL's own synthesis
[files]
synth = "build/eco/ior_lane/synth/results/ihp-sg13g2/ior_lane/base/1_2_yosys.v"
odb   = "build/eco/ior_lane/6_final.odb"
gds   = "build/eco/ior_lane/6_final.gds"

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Two gates join request_pending's next state on filler sites. Every other
# cell, the clock trees, the pins and the outline stay as the frozen build
# left them.
[frozen]
start  = "build/flow/ior_lane/stages/6_final.odb"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "functional ECO of the restart repeat term: two sg13g2_nor2b_1 gates ahead of request_pending's D pin"

[[goal]]
figure = "cells_added"
max    = 2

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The router writes every routed net back, and 143 clock nets lose the taper
# marks on their segments into pins with their shapes unchanged. With the
# three nets that the ECO reroutes they make the count.
[[goal]]
figure = "nets_rerouted"
max    = 146

# The patched testbench must fail on the frozen RTL
[[fault]]
name  = "eco_rtl_patch_missing"
patch = "tests/cases/eco_rtl_patch_missing.patch"
build = "make eco-src"
fails = "bench:run/test=offline_restart"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ior_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ior_lane.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The top's epoch banks, which the bench builds around the partition
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Extra bench runs
# ------------------------------------------------------------------------------

# The design's twelve runs are all in use. These two count for coverage and
# mutants only: the merge rate with the shortest packets, and ring reads with
# every root on scan_clk (capture mode). Wake-up from idle and the resets at
# idle run inside the markers and reset_ring runs, so gate-level simulation
# covers them. The partition is tested where it stands, so the top's RTL comes
# with the extra runs as in the bench.
[[extra_bench]]
top      = "ior_tb"
files    = ["build/eco/src/rtl/ior_reset_sync_edge.sv", "build/eco/src/rtl/ior_sram_1p_256x64.sv",
            "build/eco/src/rtl/ior_top.sv", "build/eco/src/rtl/top_boundary.sv",
            "build/eco/src/rtl/top_drain.sv", "build/eco/src/rtl/top_epoch.sv",
            "build/eco/src/rtl/top_merge.sv", "build/eco/src/rtl/top_side.sv",
            "build/eco/src/rtl/top_time_count.sv", "build/eco/src/rtl/top_time_tap.sv",
            "build/eco/src/tb/ior_tb_pkg.sv", "build/eco/src/tb/ior_tb_adapter.sv",
            "build/eco/src/tb/ior_tb.sv"]
plusargs = ["+test=rate", "+test=idle_capture"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The partition's share of the top's core cycle, derived in the func SDC
[[timing.port]]
name     = "rx_data"
modes    = ["func"]
input_ns = [0.7, 4.3]
against  = "pin"

# The Gray bound counts from the launching register, so time_gray is held
# against the pin like rx_data.
[[timing.port]]
name     = "time_gray"
modes    = ["func"]
input_ns = [0.0, 4.0]
against  = "pin"

[[timing.port]]
name     = ["time_high", "core_rst_n"]
modes    = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = ["credit", "ack"]
modes     = ["func"]
output_ns = [0.0, 4.9]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 24.0]
output_ns = [0.0, 24.0]

[[timing.port]]
name      = ["head_*", "pay_*", "scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 5.2]
output_ns = [0.0, 5.2]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Names are the registers' output nets in the placed netlist.
[[crossing]]
scheme = "synchroniser"
from   = ["time_gray"]
to     = ["u_rx.u_time_sync.u_gray_sync.stage1"]
reason = "Gray time count, launched by the top's core registers beside the pins"

[[crossing]]
scheme = "synchroniser"
from   = ["u_elastic.u_word_wr_sync.d", "u_elastic.u_word_rd_sync.d",
          "u_elastic.rec_wr_gray_q", "u_elastic.rec_rd_gray_q"]
reason = "elastic buffer and record queue Gray pointers, one bit changes a step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_elastic.flush_req_q", "u_elastic.flush_ack_q", "u_elastic.ready_q",
          "u_elastic.snapshot_req_q", "u_elastic.snapshot_ack_q", "restart_toggle"]
reason = "four-phase flush and floor snapshot handshakes, and the restart toggle level"

[[crossing]]
scheme = "synchroniser"
from   = ["rx_awake_q"]
to     = ["u_rx_awake_sync.stage1"]
reason = "receive stages awake, a level that keeps the core root gate open"

[[crossing]]
scheme = "synchroniser"
from   = ["core_req", "rx_req", "core_ack", "rx_ack"]
reason = "each bridge's ring access request and acknowledge, four-phase"

[[crossing]]
scheme = "qualified"
from   = ["u_elastic.records_q"]
to     = ["rec_stamp", "rec_words", "rec_status"]
reason = "record array entries are read only after the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from   = ["u_elastic.snapshot_pointer_q", "u_elastic.snapshot_floor_q"]
to     = ["u_elastic.pending_pointer_q", "u_elastic.pending_floor_q"]
reason = "floor snapshot, held stable while the snapshot request is up"

[[crossing]]
scheme = "qualified"
from   = ["u_core_bridge.write", "u_rx_bridge.write", "acc_addr"]
reason = "ring command and address, held stable while the request is up and not reset by ring_rst_n, so a bridge that saw the request before a ring reset takes it unchanged; the station keeps one command per domain, which synthesis names after the bridge input it drives"

[[crossing]]
scheme = "qualified"
from   = ["core_rdata", "rx_rdata"]
to     = ["acc_wdata"]
reason = "bridge read data, held stable while its acknowledge is up"

# scan_mode bypasses u_rx_reset_sync, but crossings are searched in func only.
[[crossing]]
scheme = "reset"
from   = ["rx_rst_n"]
modes  = ["func"]
reason = "raw lane reset, released through u_rx_reset_sync"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched by location after global placement"

# The RTL's register enables carry no test input, while synthesis gives each
# clock gate it adds scan_mode on its test enable.
[[inserted]]
hold   = { scan_mode = 0 }
stage  = "synthesis"
reason = "synthesis clock gates take scan_mode on their test enable"
