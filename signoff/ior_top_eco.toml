# ==============================================================================
# ior_top_eco.toml     Top level sign-off after the restart repeat ECO
# ==============================================================================

include = "signoff/ior_top.limits.toml"
design  = "designs/ior_top_eco.json"

# DRC on the full die runs for hours, so every tool gets three times its
# time-out.
patience = 3

[vars]
lane = "build/eco/ior_lane/abstract"

# The top's own database is the frozen build's. Its stream carries the edited
# partition.
[files]
synth = "build/flow/ior_top/results/ihp-sg13g2/ior_top/base/1_2_yosys.v"
odb   = "build/flow/ior_top/stages/6_final.odb"
gds   = "build/eco/ior_top/6_final.gds"

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# The ECO leaves the top's database as built, so there is no [frozen] table:
# signoff refuses a start that is the final layout itself. The partition's
# configuration freezes what the ECO edits, and levels reads its run.

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ior_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ior_top.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The partition's SRAMs, named at both levels
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name   = "ior_lane"
lef    = "$lane/ior_lane.lef"
gds    = "build/eco/ior_lane/6_final.gds"
report = "build/signoff/ior_lane_eco/report.json"
lib    = { slow = "$lane/ior_lane_slow.lib", typical = "$lane/ior_lane_typ.lib", fast = "$lane/ior_lane_fast.lib" }

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's extra decks run flat on one thread, and two of them had not ended
# after 180 minutes on the top's GDS. A release run leaves them out above
# 10,000 cells, so every top run does the same.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Extra bench runs
# ------------------------------------------------------------------------------

# The design's twelve runs are all in use. The merge rate with the shortest
# packets counts for coverage and mutants only. Wake-up from idle and the
# resets at idle run inside the markers and reset_ring runs, so gate-level
# simulation covers them.
[[extra_bench]]
top      = "ior_tb"
files    = ["build/eco/src/tb/ior_tb_pkg.sv", "build/eco/src/tb/ior_tb_adapter.sv",
            "build/eco/src/tb/ior_tb.sv"]
plusargs = ["+test=rate"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Scan ports in functional mode, on the tree of their chain. Nothing uses them
# in this mode, and the shift mode's hold delay on them leaves 2.0 ns outside.
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Names are the registers' output nets in the placed netlist. Crossings inside
# the partitions are listed in their own configuration.
[[crossing]]
scheme = "synchroniser"
from   = ["acc_req", "acc_ack"]
reason = "ring access request and the register bridge's acknowledge, four-phase"

[[crossing]]
scheme = "qualified"
from   = ["acc_write", "acc_addr", "acc_wdata"]
to     = ["reg_wr", "reg_rd", "reg_addr", "reg_wdata"]
reason = "ring command, address and write data, held stable while the request is up and not reset by ring_rst_n, so a bridge that saw the request before a ring reset takes it unchanged"

[[crossing]]
scheme = "qualified"
from   = ["acc_rdata"]
to     = ["acc_wdata"]
reason = "bridge read data, held stable while its acknowledge is up"

[[crossing]]
scheme = "other"
from   = ["u_time_tap*.gray_out"]
to     = ["u_lane*.time_gray"]
reason = "Gray time count into each partition, whose own synchronizer u_rx.u_time_sync is checked in the partition's configuration"

# The reset synchronizers pass their raw input in scan mode, but crossings are
# searched in func only.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "raw core reset, asserted and released at a core edge by u_core_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "raw ring reset, released through u_ring_reset_sync"

[[crossing]]
scheme = "other"
from   = ["lane*_rx_rst_n"]
to     = ["u_lane*.rx_rst_n"]
modes  = ["func"]
reason = "raw lane reset, passed to its partition, which releases it through its own u_rx_reset_sync"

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
