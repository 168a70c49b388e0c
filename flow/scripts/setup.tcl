set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)
source $platform_dir/liberty_suppressions.tcl

# corners
define_corners slow fast
set lib_dir $platform_dir/lib/NLDM
foreach corner {slow fast} tag {SS FF} {
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
}

# cells kept out of repair
# DFFHQx4 has no scan twin, and scan flops and clock gates are placed by the
# scan scripts alone.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
