# usage: ODB=build/mmse_slot/final/6_final.odb MODE=func \
#          openroad -no_init -no_splash -exit scripts/check_unclocked.tcl

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "check_unclocked: FAIL, no readable database in ODB"
  exit 1
}
if {![info exists ::env(MODE)]} {
  puts "check_unclocked: FAIL, no MODE"
  exit 1
}
set mode $::env(MODE)

read_db $::env(ODB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] read_libs.tcl]
set lib_files [read_corner_libs SS]
puts "check_unclocked: read $::env(ODB), [llength $lib_files] Liberty files"

source [file join [file dirname [info script]] spare_cells.tcl]
set spares [spare_cells $block]
set isolation [spare_isolation $spares]
puts "check_unclocked: [spare_summary $isolation]"

# register clock pins without a clock
set failed 0
set sdc constraints/$mode.sdc
if {![file readable $sdc]} {
  puts "check_unclocked: FAIL, no SDC $sdc"
  exit 1
}
set ::clock_tree_built 1
read_sdc $sdc
set registers 0
set spare_pins {}
set design_pins {}
foreach pin [all_registers -clock_pins] {
  incr registers
  if {[llength [get_property $pin clocks]] > 0} {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[dict exists $spares [$inst getName]] && [llength [spare_problems $inst]] == 0} {
    lappend spare_pins [get_full_name $pin]
  } else {
    lappend design_pins [get_full_name $pin]
  }
}
if {$registers == 0} {
  puts "check_unclocked: FAIL $mode, no register found"
  exit 1
}
if {[llength $design_pins] > 0} {
  set failed 1
  puts "check_unclocked: FAIL $mode, [llength $design_pins] register clock pins without a clock that are not isolated spares: [join [lrange $design_pins 0 4] {, }]"
} else {
  puts "check_unclocked: PASS $mode, $registers register clock pins, [llength $spare_pins] without a clock, all on isolated spares"
}
if {[llength [dict get $isolation problems]] > 0} {
  set failed 1
  puts "check_unclocked: FAIL, spares not isolated: [spare_fault_text $isolation]"
}
exit $failed
