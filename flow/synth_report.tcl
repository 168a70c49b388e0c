source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# worst paths at the slow corner
report_checks -path_delay max -corner slow -group_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1

# stall and step broadcast
set stall [get_cells -quiet {u_seq?stall$*}]
set step {}
foreach cell [get_cells -quiet {u_scalar?step*}] {
  if {[regexp {step\[[0-9]+\]\$} [get_full_name $cell]]} {
    lappend step $cell
  }
}
puts "stall_registers [llength $stall]"
puts "step_registers [llength $step]"
if {[llength $stall]} {
  report_checks -path_delay max -corner slow -from $stall -format end -group_path_count 5 -digits 1
}
if {[llength $step]} {
  report_checks -path_delay max -corner slow -from $step -format end -group_path_count 5 -digits 1
}

# flops behind clock gates
set flops 0
set gated 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  incr flops
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    if {[string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
      incr gated
    }
  }
}
puts "flops $flops"
puts "gated_flops $gated"
puts "gated_share [format %.3f [expr {double($gated) / max($flops, 1)}]]"
puts "clock_gates [llength [get_cells -filter "ref_name=~ICG*" *]]"
puts "cells [llength [get_cells *]]"
puts "macros [llength [get_cells -filter "ref_name==fakeram7_256x32" *]]"
