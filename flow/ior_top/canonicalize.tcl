# ==============================================================================
# canonicalize.tcl     Partition black boxes and time taps
# ==============================================================================

# The partition is a black box here, and the netlist readers reject a
# parameter on a black-box instance. ior_top overrides none, so the default
# DESC_DEPTH that elaboration attached is dropped.
setparam -unset DESC_DEPTH t:ior_lane

# The four time taps hold equal registers, which a flat synthesis merges into
# one set driving every partition across the die. Each tap keeps its own
# module, so that every partition gets its Gray copy beside its pins.
setattr -mod -set keep_hierarchy 1 top_time_tap$*
