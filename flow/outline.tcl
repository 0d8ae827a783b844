# OUTLINE
set outline_aspect 5.0
set lane_count 4
set lane_channel 24.0
set column_min 300.0
set north_strip 130.0
# Die margin, four rows of port buffers and the lane keep-out
set south_gap 31.38
set side_margin 7.68

# ROWS
# Rows are cut every 240 um with a gap of six sites, and no piece is left under 80 um, a stripe pitch
# of the supply with room: see flow/rows.tcl.
set row_segment 240.0
set row_segment_min 80.0
set row_gap_sites 6
