# usage: ODB=build/mmse_slot/final/6_final.odb [SPEF=build/mmse_slot/final/6_final.spef] \
#          SDC=constraints/func.sdc [CORNER=FF] [COUNT=100] openroad -no_init -no_splash -exit scripts/report_bank_paths.tcl

foreach name {ODB SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "report_bank_paths: FAIL, no readable file in $name"
    exit 1
  }
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "FF"}]
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 100}]

read_db $::env(ODB)
source [file join [file dirname [info script]] read_libs.tcl]
read_corner_libs $corner
# The SDC picks its port budgets' reference registers on the parasitics
# loaded when it is read, so a SPEF is read ahead of it as well as after.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne "" && [file readable $::env(SPEF)]} {
  read_spef $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file readable $::env(SPEF)]} {
    puts "report_bank_paths: FAIL, no readable file in SPEF"
    exit 1
  }
  read_spef $::env(SPEF)
  set parasitics $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# bank pins
set bank_inputs {}
set bank_outputs {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] ne "fakeram7_256x32"} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "output"} {
      lappend bank_outputs [get_full_name $pin]
    } elseif {[get_property $pin lib_pin_name] ne "clk"} {
      lappend bank_inputs [get_full_name $pin]
    }
  }
}
if {[llength $bank_inputs] == 0} {
  puts "report_bank_paths: FAIL, no bank found"
  exit 1
}
puts "report_bank_paths: $::env(ODB), $parasitics, [file tail $::env(SDC)], corner $corner, [llength $bank_inputs] bank inputs"

# worst hold paths, one per endpoint
proc bank_path {path_end} {
  global bank_inputs bank_outputs
  set end [get_full_name [$path_end pin]]
  if {$end in $bank_inputs} {
    return "into a bank"
  }
  foreach point [[$path_end path] pins] {
    if {[get_full_name $point] in $bank_outputs} {
      return "from a bank"
    }
  }
  return ""
}

set paths [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set paths [lrange [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} $paths] 0 [expr {$count - 1}]]
if {[llength $paths] == 0} {
  puts "report_bank_paths: FAIL, no hold path found"
  exit 1
}
set shares {}
set index 0
foreach path_end $paths {
  incr index
  set kind [bank_path $path_end]
  if {$kind ne ""} {
    dict incr shares $kind
    if {[dict get $shares $kind] <= 3} {
      puts [format "report_bank_paths: %3d %8.1f ps %s, %s to %s" $index [expr {[$path_end slack] * 1e12}] $kind \
        [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
    }
  }
}
set into [expr {[dict exists $shares "into a bank"] ? [dict get $shares "into a bank"] : 0}]
set from [expr {[dict exists $shares "from a bank"] ? [dict get $shares "from a bank"] : 0}]
puts [format "report_bank_paths: worst hold %.1f ps at %s" [expr {[[lindex $paths 0] slack] * 1e12}] [get_full_name [[lindex $paths 0] pin]]]
puts "report_bank_paths: of the worst [llength $paths] hold endpoints, $into end at a bank input and $from start at a bank output"

# worst hold into each bank
set banks [lsort -unique [lmap pin $bank_inputs {regsub {/[^/]+$} $pin {}}]]
foreach bank $banks {
  set pins [lsearch -all -inline -glob $bank_inputs "$bank/*"]
  set worst [lindex [find_timing_paths -path_delay min -to [get_pins $pins] -group_path_count 1] 0]
  set slack [expr {[$worst slack] * 1e12}]
  puts [format "report_bank_paths: %s input hold %.1f ps at %s" $bank $slack [get_full_name [$worst pin]]]
}

# bank gate enables, setup and hold at this corner
set gate_enables {}
foreach bank $banks {
  set clock_net [get_nets -of_objects [get_pins $bank/clk]]
  foreach pin [get_pins -of_objects $clock_net -filter "direction==output"] {
    set gate [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $gate ref_name]]} {
      lappend gate_enables [get_pins -of_objects $gate -filter "lib_pin_name==ENA"]
    }
  }
}
if {[llength $gate_enables] != [llength $banks]} {
  puts "report_bank_paths: FAIL, [llength $gate_enables] bank gates found for [llength $banks] banks"
  exit 1
}
# A path found is freed by the next search, so each is read at once.
foreach enable $gate_enables {
  set setup [lindex [find_timing_paths -path_delay max -to $enable -group_path_count 1] 0]
  if {$setup eq ""} {
    puts "report_bank_paths: FAIL, no timed setup path to [get_full_name $enable]"
    exit 1
  }
  set setup_slack [expr {[$setup slack] * 1e12}]
  set start [get_full_name [[[$setup path] start_path] pin]]
  set hold [lindex [find_timing_paths -path_delay min -to $enable -group_path_count 1] 0]
  if {$hold eq ""} {
    puts "report_bank_paths: FAIL, no timed hold path to [get_full_name $enable]"
    exit 1
  }
  puts [format "report_bank_paths: %s setup %.1f ps from %s, hold %.1f ps" [get_full_name $enable] \
    $setup_slack $start [expr {[$hold slack] * 1e12}]]
}
