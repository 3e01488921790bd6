# ==============================================================================
# ior_top.toml         Top level sign-off configuration
# ==============================================================================

include = "signoff/ior_top.limits.toml"
design  = "designs/ior_top.json"

[vars]
lane = "build/flow/ior_lane/abstract"

[files]
synth = "build/flow/ior_top/results/ihp-sg13g2/ior_top/base/1_2_yosys.v"
odb   = "build/flow/ior_top/stages/6_final.odb"
gds   = "build/flow/ior_top/stages/6_final.gds"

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
name = "ior_lane"
lef  = "$lane/ior_lane.lef"
gds  = "build/flow/ior_lane/stages/6_final.gds"
lib  = { slow = "$lane/ior_lane_slow.lib", typical = "$lane/ior_lane_typ.lib", fast = "$lane/ior_lane_fast.lib" }

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Scan ports in functional mode, on the tree of their chain
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 5.2]
output_ns = [0.0, 5.2]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched by location after global placement"
