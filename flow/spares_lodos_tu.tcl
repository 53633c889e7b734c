# Top spare cells

# About 5% of the top's 13,111 placed cells of release 1.1, in groups along the west strip, the east strip and
# the three channels. The east strip builds the east link's formats, so each of its groups holds eight AND-OR
# gates, and any 45 capture registers in a row of one slice's region find that many within 36 um.
set spare_layout strips
set spare_target_cells 710
set spare_west_pitch 25
set spare_channel_pitch 25
set spare_east_pitch 12
set spare_east_and_or 7
set spare_tie_loads 24
set spare_run_um 4.0
