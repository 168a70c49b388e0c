# usage: ODB=build/mmse_slot/final/6_final.odb SDC=constraints/func.sdc CORNER=SS [MODE=func] [SPEF=file] \
#          openroad -no_init -no_splash -exit scripts/check_clock_tree.tcl

foreach name {ODB SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "check_clock_tree: FAIL, no readable file in $name"
    exit 1
  }
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {$corner ni {SS TT FF}} {
  puts "check_clock_tree: FAIL, CORNER must be SS, TT or FF, not $corner"
  exit 1
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : [file rootname [file tail $::env(SDC)]]}]

read_db $::env(ODB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] read_libs.tcl]
set lib_files [read_corner_libs $corner]

set built 0
foreach net [$block getNets] {
  if {[string match clknet_* [$net getName]]} {
    set built 1
    break
  }
}
if {!$built} {
  puts "check_clock_tree: FAIL, $::env(ODB) has no built clock tree"
  exit 1
}

# clock path slew limits
# The SDC's own command is wrapped while it is read, so that the limits come
# from the file exactly as written, whatever objects or variables it uses.
set clock_limits {}
rename ::set_max_transition ""
proc ::set_max_transition {args} {
  global clock_limits
  set values [lsearch -all -inline -not -glob $args -*]
  if {"-clock_path" in $args && [llength $values] == 2} {
    lassign $values limit objects
    foreach object $objects {
      if {[string match *_p_Clock $object]} {
        set clocks [list $object]
      } else {
        set clocks [get_clocks $object]
      }
      foreach clock $clocks {
        set name [get_name $clock]
        if {![dict exists $clock_limits $name] || $limit < [dict get $clock_limits $name]} {
          dict set clock_limits $name $limit
        }
      }
    }
  }
  uplevel 1 [list ::sta::set_max_transition {*}$args]
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "check_clock_tree: read $::env(ODB), SDC $::env(SDC) as mode $mode, corner $corner ([llength $lib_files] Liberty files), $parasitics"

# sinks by clock
set sinks {}
foreach pin [all_registers -clock_pins] {
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] $pin
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    if {[get_property $pin is_register_clock]} {
      foreach clock [get_property $pin clocks] {
        dict lappend sinks [get_name $clock] $pin
      }
    }
  }
}

# insertion delay and skew
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[$clock is_virtual]} {
    continue
  }
  if {![dict exists $sinks $name]} {
    puts "check_clock_tree: $name reaches no register"
    continue
  }
  # OpenSTA passes no edge through a clock gate whose test enable is held at
  # 1 by case analysis, so in shift the sinks behind gates have no arrival.
  # The tree is the same in every mode, and func measures them.
  set edge [$clock time rise]
  set late {}
  set early {}
  set no_arrival 0
  foreach pin [dict get $sinks $name] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      incr no_arrival
      continue
    }
    lappend late [expr {$arrival - $edge}]
    lappend early [expr {[get_property $pin arrival_min_rise] - $edge}]
  }
  if {$no_arrival > 0} {
    puts "check_clock_tree: $no_arrival $name sinks have no clock arrival in mode $mode and are left out of insertion and skew"
  }
  set count [llength $late]
  if {$count == 0} {
    continue
  }
  set mean [expr {([tcl::mathop::+ {*}$late] + [tcl::mathop::+ {*}$early]) / (2.0 * $count)}]
  set late_max [tcl::mathfunc::max {*}$late]
  set late_min [tcl::mathfunc::min {*}$late]
  set early_min [tcl::mathfunc::min {*}$early]
  puts [format "clock %s %s %s insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps over %d sinks" \
    $name $mode $corner $early_min $late_max $mean [expr {$late_max - $late_min}] $count]
}

if {[dict size $clock_limits] == 0} {
  puts "check_clock_tree: the SDC sets no set_max_transition -clock_path, so clock slew is not judged"
  puts "check_clock_tree: PASS, insertion and skew reported"
  exit 0
}

# Walks each clock from its source pins through every buffer, inverter, gate
# and mux to the sinks, and gives every pin on the way.
proc tree_pins {clock} {
  set pins {}
  set seen {}
  set front [$clock sources]
  while {[llength $front] > 0} {
    set next {}
    foreach driver $front {
      lappend pins $driver
      if {[$driver is_top_level_port]} {
        set net [[$driver term] net]
      } else {
        set net [$driver net]
      }
      if {$net eq "NULL" || [dict exists $seen [get_full_name $net]]} {
        continue
      }
      dict set seen [get_full_name $net] 1
      foreach load [get_pins -of_objects $net -filter "direction==input"] {
        lappend pins $load
        set inst [$load instance]
        set gate [string match ICG* [get_property $inst ref_name]]
        if {([get_property $load is_register_clock] && !$gate) || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
          continue
        }
        lappend next {*}[get_pins -of_objects $inst -filter "direction==output"]
      }
    }
    set front $next
  }
  return [lsort -unique $pins]
}

set failures 0
dict for {name limit} $clock_limits {
  set pins [tree_pins [sta::find_clock $name]]
  set worst_slew 0
  set worst_pin ""
  set over {}
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  puts [format "clock %s %s %s slew at most %.1f ps (%s) on %d tree pins, limit %s ps" \
    $name $mode $corner $worst_slew $worst_pin [llength $pins] $limit]
  foreach entry [lsort -real -decreasing -index 1 $over] {
    lassign $entry pin slew
    puts [format "check_clock_tree: %s slew %.1f ps over the limit of %s ps" $pin $slew $limit]
  }
  incr failures [llength $over]
}

if {$failures > 0} {
  puts "check_clock_tree: FAIL, $failures clock tree pins over their slew limit in mode $mode at $corner"
  exit 1
}
puts "check_clock_tree: PASS, every clock tree pin within its slew limit in mode $mode at $corner"
