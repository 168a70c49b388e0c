# usage: ODB=build/mmse_slot/final/6_final.odb SDC=constraints/func.sdc CORNER=SS [MODE=func] [SPEF=file] \
#          [SLEW_LIMIT=ps] [SKEW_LIMIT=ps] openroad -no_init -no_splash -exit scripts/check_clock_tree.tcl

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

# optional limits, in ps
set limits {}
foreach name {SLEW_LIMIT SKEW_LIMIT} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    if {![string is double -strict $::env($name)] || $::env($name) <= 0} {
      puts "check_clock_tree: FAIL, $name must be a positive number of ps, not $::env($name)"
      exit 1
    }
    dict set limits $name $::env($name)
  }
}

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

# The SDC picks its port budgets' reference registers on the parasitics
# loaded when it is read, so a SPEF is read ahead of it as well as after.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne "" && [file readable $::env(SPEF)]} {
  read_spef $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} else {
  # clock wires as the tree stage estimates them
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "check_clock_tree: read $::env(ODB), SDC $::env(SDC) as mode $mode, corner $corner ([llength $lib_files] Liberty files), $parasitics"

source [file join [file dirname [info script]] spare_cells.tcl]
set spares [spare_cells $block]
set isolation [spare_isolation $spares]
puts "check_clock_tree: [spare_summary $isolation] set apart"

proc spare_pin {pin} {
  global spares
  return [dict exists $spares [[sta::sta_to_db_inst [$pin instance]] getName]]
}

# sinks by clock
set sinks {}
set spare_sinks 0
set spare_clocked 0
foreach pin [all_registers -clock_pins] {
  if {[spare_pin $pin]} {
    incr spare_sinks
    if {[llength [get_property $pin clocks]] > 0} {
      incr spare_clocked
    }
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] $pin
  }
}
puts "check_clock_tree: $spare_sinks spare register clock pins left out, $spare_clocked of them reached by a clock"
set bank_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    if {[get_property $pin is_register_clock]} {
      lappend bank_pins $pin
      foreach clock [get_property $pin clocks] {
        dict lappend sinks [get_name $clock] $pin
      }
    }
  }
}

# Walks back from a clock net through buffers and inverters to the clock
# gate or port that feeds it, and gives that gate's name ("" for the port)
# and the number of cells on the way. Nets already seen are remembered.
set net_sources {}
proc net_source {net} {
  global net_sources
  set name [$net getName]
  if {[dict exists $net_sources $name]} {
    return [dict get $net_sources $name]
  }
  set result [list "" 0]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set result [list [$inst getName] 1]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set result [list "" 1]
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input isInputSignal] && [$input getNet] ne "NULL"} {
          lassign [net_source [$input getNet]] gate levels
          set result [list $gate [expr {$levels + 1}]]
          break
        }
      }
    } else {
      set result [list "other [$inst getName]" 1]
    }
    break
  }
  dict set net_sources $name $result
  return $result
}

proc sink_source {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  if {$net eq "NULL"} {
    return [list "" 0]
  }
  return [net_source $net]
}

proc stats {values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $count $low [expr {[tcl::mathop::+ {*}$values] / double($count)}] $high [expr {$high - $low}]]
}

set failures 0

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
  set groups {}
  set group_levels {}
  foreach pin [dict get $sinks $name] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      incr no_arrival
      continue
    }
    set arrival [expr {$arrival - $edge}]
    lappend late $arrival
    lappend early [expr {[get_property $pin arrival_min_rise] - $edge}]
    if {$pin in $bank_pins} {
      continue
    }
    lassign [sink_source $pin] gate levels
    dict lappend groups $gate $arrival
    dict lappend group_levels $gate $levels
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

  # registers alone, then by clock gate
  if {[dict size $groups] == 0} {
    continue
  }
  set arrivals [concat {*}[dict values $groups]]
  lassign [stats $arrivals] count low average high skew
  puts [format "clock %s %s %s registers insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps over %d registers" \
    $name $mode $corner $low $average $high $skew $count]
  if {[dict exists $limits SKEW_LIMIT] && $skew > [dict get $limits SKEW_LIMIT]} {
    puts [format "check_clock_tree: %s register skew %.1f ps over the limit of %s ps" $name $skew [dict get $limits SKEW_LIMIT]]
    incr failures
  }
  set worst_skew -1
  set means {}
  set gated 0
  foreach gate [lsort [dict keys $groups]] {
    lassign [stats [dict get $groups $gate]] count low average high skew
    lassign [stats [dict get $group_levels $gate]] - level_low - level_high
    set label [expr {$gate eq "" ? "ungated" : $gate}]
    puts [format "group %s %s: %d registers, insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps, %d to %d cells up to the gate or port" \
      $name $label $count $low $average $high $skew $level_low $level_high]
    if {$gate eq ""} {
      puts [format "clock %s %s %s ungated registers insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps over %d registers" \
        $name $mode $corner $low $average $high $skew $count]
      continue
    }
    incr gated
    lappend means [list $label $average]
    if {$skew > $worst_skew} {
      set worst_skew $skew
      set worst_gate $label
    }
  }
  if {$gated > 0} {
    set means [lsort -real -index 1 $means]
    lassign [lindex $means 0] early_gate early_mean
    lassign [lindex $means end] late_gate late_mean
    puts [format "clock %s %s %s %d gate groups, skew within a group at most %.1f ps (%s), group means %.1f (%s) to %.1f ps (%s)" \
      $name $mode $corner $gated $worst_skew $worst_gate $early_mean $early_gate $late_mean $late_gate]
  }
}

# banks against the registers of their ports
foreach pin $bank_pins {
  set inst [$pin instance]
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max]
  set inputs [get_pins -of_objects $inst -filter "direction==input"]
  set outputs [get_pins -of_objects $inst -filter "direction==output"]
  set port_registers {}
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    if {[get_property $start is_register_clock] && [get_property [$start instance] ref_name] ne [get_property $inst ref_name]} {
      lappend port_registers $start
    }
  }
  foreach end [get_fanout -from $outputs -flat -endpoints_only] {
    foreach clock_pin [get_pins -of_objects [$end instance]] {
      if {[get_property $clock_pin is_register_clock]} {
        lappend port_registers $clock_pin
      }
    }
  }
  set port_arrivals {}
  foreach register [lsort -unique $port_registers] {
    set value [get_property $register arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e9} {
      lappend port_arrivals $value
    }
  }
  if {![string is double -strict $arrival] || abs($arrival) > 1e9 || [llength $port_arrivals] == 0} {
    puts [format "clock bank %s %s %s slew %.1f ps, no arrival to compare" [get_full_name $inst] $mode $corner $slew]
    continue
  }
  lassign [stats $port_arrivals] count low average high
  puts [format "clock bank %s %s %s arrival %.1f ps, slew %.1f ps, its %d port registers %.1f to %.1f ps, mean %.1f ps" \
    [get_full_name $inst] $mode $corner $arrival $slew $count $low $high $average]
}

# slew at the clock pins of registers, banks and clock gates
set gate_pins {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $spares [$inst getName]]} {
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        lappend gate_pins $pin
      }
    }
  }
}
set worst {}
foreach pin [concat [all_registers -clock_pins] $gate_pins] {
  if {[spare_pin $pin]} {
    continue
  }
  set ref [get_property [$pin instance] ref_name]
  set kind [expr {[string match ICG* $ref] ? "gates" : ($pin in $bank_pins ? "banks" : "registers")}]
  set slew [get_property $pin slew_max]
  if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew [get_full_name $pin]]
  }
  if {[dict exists $limits SLEW_LIMIT] && $slew > [dict get $limits SLEW_LIMIT]} {
    puts [format "check_clock_tree: %s clock pin slew %.1f ps over the limit of %s ps" [get_full_name $pin] $slew [dict get $limits SLEW_LIMIT]]
    incr failures
  }
}
set parts {}
foreach kind {registers banks gates} {
  if {[dict exists $worst $kind]} {
    lassign [dict get $worst $kind] slew pin
    lappend parts [format "%s %.1f ps (%s)" $kind $slew $pin]
  }
}
puts "clock pins $mode $corner slew at most [join $parts {, }]"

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

if {[dict size $clock_limits] == 0} {
  puts "check_clock_tree: the SDC sets no set_max_transition -clock_path, so the tree's inner pins are not judged"
}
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

set isolated_failed [spare_verdict check_clock_tree $spares $isolation]

set judged [concat [dict keys $limits] [expr {[dict size $clock_limits] > 0 ? "the SDC's clock path slew" : ""}]]
if {$failures > 0} {
  puts "check_clock_tree: FAIL, $failures results over their limits in mode $mode at $corner"
  exit 1
}
if {[llength $judged] == 0} {
  puts "check_clock_tree: PASS, insertion, skew and slew reported, no limit set"
} else {
  puts "check_clock_tree: PASS, within [join $judged {, }] in mode $mode at $corner"
}
exit $isolated_failed
