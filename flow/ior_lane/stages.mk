# ==============================================================================
# stages.mk            Partition settings of the routed rounds
# ==============================================================================

# Ring tree delay of the shift round (eco_edits.tcl)
export RING_DELAY_BUF         = sg13g2_buf_4
export RING_DELAY_MAX_BUFFERS = 16
