# Routing tracks

# M1 to M7 on the kit's pitches, M8 and M9 for the power mesh
foreach {layer pitch_x pitch_y offset_x offset_y} {
  M1 0.036 0.036 0.009 0.009
  M3 0.036 0.036 0.009 0.009
  M4 0.036 0.048 0.009 0.012
  M5 0.048 0.048 0.012 0.012
  M6 0.048 0.064 0.012 0.016
  M7 0.064 0.064 0.016 0.016
  M8 0.080 0.080 0.116 0.116
  M9 0.080 0.080 0.116 0.116
} {
  make_tracks $layer -x_pitch $pitch_x -y_pitch $pitch_y -x_offset $offset_x -y_offset $offset_y
}

# Seven M2 tracks in each cell row, on the cells' pin grid
foreach offset_y {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_pitch 0.036 -y_pitch 0.270 -x_offset 0.009 -y_offset $offset_y
}
