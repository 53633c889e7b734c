# Top spare cells

# Groups along the west strip, the east strip and the three channels. The east strip builds the east link's
# formats, so each of its groups holds eight AND-OR gates, and any 45 capture registers in a row of one slice's
# region find that many within 36 um. The west strip holds the settings and the ingress state that a patch
# carries across the die, and its SDFHx1 registers can't drive a crossing within the slew limit, so its groups
# stand as close as the east strip's and each holds four strong inverters and two strong buffers.
set spare_layout strips
set spare_target_cells 924
set spare_west_pitch 12
set spare_channel_pitch 25
set spare_east_pitch 12
set spare_extra {east AO21x1 7 west INVx3 3 west BUFx4 1}
set spare_tie_loads 24
set spare_run_um 4.0
