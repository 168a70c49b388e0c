set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram7_256x32.lef
source [file join [file dirname [info script]] setup.tcl]

read_verilog $build_dir/synth/1_synth.v
link_design mmse_slot

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# area after the scan swap
# Each DFFHQNx<n> is counted at the area of its SDFHx<n> twin, because the
# swap follows the floorplan and the outline must hold the scanned netlist.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# Set by the level (flow/levels.mk): the slot's core of 167.184 x 127.440 um,
# which 56% utilization of the scanned netlist and a 1.3:1 aspect gave at
# RTL freeze, or the compact slot's 157.680 x 120.960 um at 62%. Core
# heights are multiples of 2.16 um, the common multiple of the row height
# (0.27) and the M4 pitch (0.048), so that banks flush with either core edge
# keep their pins on M4 tracks. Widths step by 0.432 um (site 0.054, M5
# pitch 0.048), and so does the margin.
set margin 2.16
set core_width $::env(CORE_WIDTH_UM)
set core_height $::env(CORE_HEIGHT_UM)
foreach {value step} [list $core_width 0.432 $core_height 2.16] {
  set steps [expr {$value / $step}]
  if {abs($steps - round($steps)) > 1e-6} {
    error "floorplan: core side $value um is not a multiple of $step um"
  }
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# tie cells
# Every tie load gets its own cell, placed beside it.
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H

write_db $build_dir/floorplan/2_1_floorplan.odb
