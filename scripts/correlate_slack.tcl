# usage: ODB=build/mmse_slot/final/6_final.odb SPEF=build/mmse_slot/final/6_final.spef SDC=constraints/func.sdc \
#          CORNER=FF ENDPOINTS=file [MODE=func] [WORST=n] [SPEF_FIRST=1] [SDC_OUT=file] [NUM_CORES=n] \
#          openroad -no_init -no_splash -exit scripts/correlate_slack.tcl
# Each line of ENDPOINTS names a check (setup or hold) and an endpoint, a
# pin (instance/pin) or a port, as sign-off names them.

foreach name {ODB SDC ENDPOINTS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "correlate_slack: FAIL, no readable file in $name"
    exit 1
  }
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {$corner ni {SS TT FF}} {
  puts "correlate_slack: FAIL, CORNER must be SS, TT or FF, not $corner"
  exit 1
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : [file rootname [file tail $::env(SDC)]]}]
if {[info exists ::env(NUM_CORES)] && $::env(NUM_CORES) ne ""} {
  set_thread_count $::env(NUM_CORES)
}

# endpoints
set requests {}
set stream [open $::env(ENDPOINTS)]
foreach line [split [read $stream] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split [string trim $line] "\t "] side name
  if {$side ni {setup hold} || $name eq ""} {
    puts "correlate_slack: FAIL, cannot read the endpoint line '$line'"
    exit 1
  }
  lappend requests [list $side $name]
}
close $stream
if {[llength $requests] == 0} {
  puts "correlate_slack: FAIL, $::env(ENDPOINTS) names no endpoint"
  exit 1
}

read_db $::env(ODB)
source [file join [file dirname [info script]] read_libs.tcl]
set lib_files [read_corner_libs $corner]

# parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne "" && ![file readable $::env(SPEF)]} {
  puts "correlate_slack: FAIL, no readable file in SPEF"
  exit 1
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set spef_first [expr {$spef ne "" && [info exists ::env(SPEF_FIRST)] && $::env(SPEF_FIRST)}]
if {$spef_first} {
  read_spef $spef
}

# clocks
set built 0
foreach net [[ord::get_db_block] getNets] {
  if {[string match clknet_* [$net getName]]} {
    set built 1
    break
  }
}
set ::clock_tree_built $built
read_sdc $::env(SDC)
if {$built} {
  set_propagated_clock [all_clocks]
}

# The SDC picks the port budgets' reference registers as it is read, on the
# parasitics loaded then. With SPEF_FIRST the SPEF is read before the SDC,
# and again after it so that the SDC's port loads are timed.
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef[expr {$spef_first ? { read before and after the SDC} : {}}]"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "correlate_slack: read $::env(ODB), SDC $::env(SDC) as mode $mode, corner $corner ([llength $lib_files] Liberty files), $parasitics, clocks [expr {$built ? {propagated} : {ideal}}]"
set_cmd_units -time ns -capacitance fF -resistance kohm
puts "correlate_slack: clock reconvergence pessimism removal [expr {[sta::crpr_enabled] ? "on, [sta::crpr_mode]" : "off"}]"
sta::redirect_string_begin
report_parasitic_annotation
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[string trim $line] ne ""} {
    puts "correlate_slack: [string trim $line]"
  }
}
if {[info exists ::env(SDC_OUT)] && $::env(SDC_OUT) ne ""} {
  write_sdc -no_timestamp -digits 6 $::env(SDC_OUT)
}

# Pins are looked up by their full names, which hold brackets and dots, so
# the brackets are escaped before the name is matched. A port's bus index
# is matched as it stands.
proc endpoint_object {name} {
  set found [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $found] == 0 && [set slash [string last / $name]] > 0} {
    # a macro's bus pin keeps its index unescaped
    set instance [string range $name 0 [expr {$slash - 1}]]
    set found [get_pins -quiet "[string map {[ \\[ ] \\]} $instance]/[string range $name [expr {$slash + 1}] end]"]
  }
  if {[llength $found] == 0} {
    set found [get_ports -quiet $name]
  }
  return $found
}

# values of one kind in a path report, in report order
proc report_values {text label} {
  set values {}
  foreach line [split $text "\n"] {
    if {[regexp "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+$label" $line -> value]} {
      lappend values $value
    }
  }
  return $values
}

suppress_message STA 1010
set failures 0
foreach request $requests {
  lassign $request side name
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set object [endpoint_object $name]
  if {[llength $object] != 1} {
    puts "correlate_slack: FAIL, no endpoint $name in the database"
    incr failures
    continue
  }
  set worst ""
  foreach path_end [find_timing_paths -to $object -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    if {[$path_end is_unconstrained]} {
      continue
    }
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    puts "untimed\t$side\t$mode\t$corner\t$name"
    puts "correlate_slack: FAIL, no $side check at $name in mode $mode"
    incr failures
    continue
  }

  set values [lmap value [list [$worst slack] [$worst data_arrival_time] [$worst data_required_time]] {expr {$value * 1e9}}]
  set start [get_full_name [get_property $worst startpoint]]

  # Clock latencies and the reconvergence credit are read from the path
  # report. The report frees the path ends found above, so their values are
  # taken first.
  sta::redirect_string_begin
  report_checks -to $object -path_delay $delay -format full -digits 6
  set text [sta::redirect_string_end]
  set latencies [report_values $text {clock network delay}]
  if {[llength $latencies] == 1} {
    set latencies [expr {[sta::object_type $object] eq "Port" ? [list $latencies 0] : [list 0 $latencies]}]
  }
  lappend values {*}[lrange [concat $latencies 0 0] 0 1] [lindex [concat [report_values $text {clock reconvergence pessimism}] 0] 0]
  puts [format "slack\t%s\t%s\t%s\t%s\t%s\t%.6f\t%.6f\t%.6f\t%.6f\t%.6f\t%.6f" $side $mode $corner $name $start {*}$values]
}

# the flow's own worst endpoints
if {[info exists ::env(WORST)] && $::env(WORST) > 0} {
  foreach side {setup hold} delay {max min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count $::env(WORST) -endpoint_path_count 1 -sort_by_slack]
    set ends [lsort -real -index 0 [lmap path_end $ends {list [$path_end slack] [get_full_name [$path_end pin]]}]]
    foreach item [lrange $ends 0 [expr {$::env(WORST) - 1}]] {
      puts [format "worst\t%s\t%s\t%s\t%s\t%.6f" $side $mode $corner [lindex $item 1] [expr {[lindex $item 0] * 1e9}]]
    }
  }
}

if {$failures > 0} {
  puts "correlate_slack: FAIL, $failures of [llength $requests] endpoints have no slack"
  exit 1
}
puts "correlate_slack: PASS, slack at [llength $requests] endpoints in mode $mode at $corner"
