source [file join [file dirname [info script]] setup.tcl]
set stage $::env(STAGE)
set mode $::env(MODE)
set databases {
  cts cts/4_cts.odb
  global_route route/5_1_global_route.odb
  detail_route route/5_route.odb
  eco eco/5_eco.odb
  final final/6_final.odb
}
set database $build_dir/[dict get $databases $stage]
read_db $database

# One mode a session, because the port delays count from the mean clock
# arrival of the session's own mode.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# parasitics of the stage
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
switch $stage {
  cts {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  final {
    foreach corner {slow fast} {
      read_spef -corner $corner $build_dir/final/6_final.spef
    }
  }
  default {
    define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef [file rootname $database]_$mode.spef
    write_spef $spef
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
    file delete $spef
  }
}

# the SDC again on the stage's parasitics, for the port budgets' reference
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# worst and total negative slack of one corner, in ps
proc corner_slack {corner side} {
  set worst ""
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    set worst inf
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return [list $worst $total]
}

set reports [file dirname $database]/reports
file mkdir $reports
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $reports/${stage}_setup_$mode.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $reports/${stage}_hold_$mode.rpt
lassign [corner_slack slow max] wns tns
lassign [corner_slack fast min] hold hold_tns
lassign [corner_slack slow min] slow_hold slow_hold_tns

# cells, without taps and fill
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set line [format "%s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f slow_hold_wns_ps %.1f cells %d cell_area_um2 %.1f" \
  $stage $mode $wns $tns $hold $hold_tns $slow_hold $cells $cell_area]
puts $line
set out [open $reports/${stage}_timing_$mode.txt w]
puts $out $line
close $out
