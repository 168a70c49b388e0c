source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/place/3_place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/place/reports
file mkdir $reports

proc capture {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

proc worst_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# setup at the slow corner
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -format end > $reports/setup_end.rpt
set wns [worst_slack [find_timing_paths -path_delay max -scenes slow -group_path_count 1]]
regexp {tns max (\S+)} [capture {report_tns -max}] -> tns
check_setup -verbose > $reports/check_setup.rpt

# hold with ideal clocks at the fast corner, before the tree and hold repair
set hold [worst_slack [find_timing_paths -path_delay min -scenes fast -group_path_count 1]]
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $reports/hold_end.rpt

# stall paths, from the stall register to every clock gate enable
# Synthesis names each register after the wire that it drives, so the stall
# register is u_seq.stall and the step register u_scalar.step.
set stall_registers [get_cells -filter "ref_name =~ SDFH*" u_seq*stall*]
set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
set stall_paths [find_timing_paths -from $stall_registers -to $enables -path_delay max -scenes slow \
  -group_path_count 100000 -endpoint_path_count 1]
set stall_slack [worst_slack $stall_paths]
report_checks -from $stall_registers -to $enables -path_delay max -scenes slow \
  -fields {slew capacitance fanout} > $reports/stall.rpt

# broadcast paths, from the step register to the lanes
set step_registers [get_cells -regexp -filter "ref_name =~ SDFH*" {u_scalar[./](.*[./])?step(_register)?\[\d+\].*}]
set lane_registers [get_cells -filter "ref_name =~ SDFH*" lane_block*u_lane*]
set broadcast_paths [find_timing_paths -from $step_registers -to $lane_registers -path_delay max -scenes slow \
  -group_path_count 100000 -endpoint_path_count 1]
set broadcast_slack [worst_slack $broadcast_paths]
report_checks -from $step_registers -to $lane_registers -path_delay max -scenes slow \
  -fields {slew capacitance fanout} > $reports/broadcast.rpt

# area and cells
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set spares 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match ecospare_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]

# fill of the half-density bands in front of the bank pins
set bands {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] >= 100} {
    continue
  }
  set band [$blockage getBBox]
  set filled 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set dx [expr {min([$box xMax], [$band xMax]) - max([$box xMin], [$band xMin])}]
    set dy [expr {min([$box yMax], [$band yMax]) - max([$box yMin], [$band yMin])}]
    if {$dx > 0 && $dy > 0 && ![[$inst getMaster] isBlock]} {
      set filled [expr {$filled + double($dx) * $dy}]
    }
  }
  lappend bands [format "%.0f" [expr {100 * $filled / ([$band getDX] * double([$band getDY]))}]]
}

set summary [open $build_dir/place/summary.txt w]
puts $summary [format "wns_ps %.1f" $wns]
puts $summary [format "tns_ps %.1f" $tns]
puts $summary [format "hold_ideal_ps %.1f" $hold]
puts $summary [format "stall_slack_ps %.1f" $stall_slack]
puts $summary "stall_enables [llength $stall_paths] of [llength $enables]"
puts $summary [format "broadcast_slack_ps %.1f" $broadcast_slack]
puts $summary "broadcast_endpoints [llength $broadcast_paths]"
puts $summary [format "utilization_pct %.1f" $utilization]
puts $summary "band_fill_pct [join $bands { }]"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary "cells $cells"
puts $summary "spare_cells $spares"
puts $summary [format "spare_area_um2 %.1f" $spare_area]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $summary
puts [read [open $build_dir/place/summary.txt]]
