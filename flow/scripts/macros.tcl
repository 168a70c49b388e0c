source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/floorplan/2_3_pins.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_height [expr {$core_y1 - $core_y0}]

# banks by name
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_bank(\d)} [$inst getName] -> bank]} {
    dict set banks $bank $inst
  }
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
  error "macros: expected banks 0 to 3 under u_bank*, found [dict keys $banks]"
}
set master [[dict get $banks 0] getMaster]
set bank_width [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]

# ingest and egress strips
# The stream units sit between the pins and the bank columns. Each strip is
# as wide as its unit's cells need at the starting utilization, on the
# 0.432 um grid that keeps the banks on sites and tracks.
proc unit_area {block prefix} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match "${prefix}*" [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}
# the level's starting utilization: 56% for the slot's outline, 62% for the
# compact slot's
set utilization [expr {$::env(START_UTILIZATION_PCT) / 100.0}]
set halo 2.0
set ingest_width [expr {[unit_area $block u_stream_in] / $utilization / $core_height}]
set egress_width [expr {[unit_area $block u_stream_out] / $utilization / $core_height}]
set west_x [expr {0.432 * ceil(($core_x0 + $ingest_width + $halo) / 0.432)}]
set east_x [expr {0.432 * floor(($core_x1 - $egress_width - $halo - $bank_width) / 0.432)}]
set north_y [expr {$core_y1 - $bank_height}]
set south_y $core_y0
puts [format "macros: ingest strip %.2f um, egress strip %.2f um, channel %.2f um" \
  $ingest_width $egress_width [expr {$core_height - 2 * $bank_height}]]

# bank placement
# Bank l sits beside lane l. Every fakeram pin is on its west edge, so the
# west banks are mirrored about the y axis and the east banks are not, and
# all pin edges face the lanes. The core edges are on the 2.16 um grid, so
# the banks stay on M4 tracks.
set placement [dict create \
  0 [list $west_x $north_y MY] \
  1 [list $east_x $north_y R0] \
  2 [list $west_x $south_y MY] \
  3 [list $east_x $south_y R0]]
dict for {bank spot} $placement {
  lassign $spot x y orient
  set inst [dict get $banks $bank]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [expr {round($halo * $dbu)}] [expr {round($halo * $dbu)}] \
    [expr {round($halo * $dbu)}] [expr {round($halo * $dbu)}]
  set box [$inst getBBox]
  puts [format "macros: B%d %s at %.3f %.3f .. %.3f %.3f" $bank $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# hold buffer bands
# fakeram needs 50 ps of hold on every input, which takes a few buffers per
# pin right at the pin edge. The 5 um beyond the halo in front of each pin
# edge is held to half density so that they fit.
set band 5.0
dict for {bank inst} $banks {
  set box [$inst getBBox]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {double([$box xMax]) / $dbu + $halo}]
    set x1 [expr {$x0 + $band}]
  } else {
    set x1 [expr {double([$box xMin]) / $dbu - $halo}]
    set x0 [expr {$x1 - $band}]
  }
  create_blockage -region [list $x0 $y0 $x1 $y1] -max_density 50
}

write_db $build_dir/floorplan/2_4_macros.odb
