# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Leave out the rails and the straps above M6, which would hide the cells
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer != "NULL" && [lsearch {M1 M2 M7 M8 M9} [$layer getName]] >= 0} {
        odb::dbSBox_destroy $box
      }
    }
  }
}

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
