# ==============================================================================
# sdc_missing_port.sed Top constraints naming a port that does not exist
# ==============================================================================
s/a_marker_valid/a_marker_strobe/g
