# ==============================================================================
# rows.tcl             Rows cut around macros with their halo
# ==============================================================================

source $::env(ROOT)/flow/scripts/load.tcl

# The kit has no well taps or end caps, so the rows only need to clear the
# macros. The halo left free of rows is the keep-out for standard cells.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

write_db $::env(STAGE_OUT)
