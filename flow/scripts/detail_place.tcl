source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/place/3_3_resize.odb

# The half-density bands in front of the bank pins have done their work in
# global placement. The legalizer reads any blockage as full, so they are
# made soft, which leaves the bands open to the hold buffers to come.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    $blockage setSoft
  }
}

detailed_placement
optimize_mirroring
check_placement -verbose

# supply pins of the new cells
global_connect

write_db $build_dir/place/3_place.odb
