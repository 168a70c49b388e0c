# usage: ODB=build/mmse_slot/place/3_place.odb SDC=constraints/func.sdc CORNER=SS [MODE=func] [SPEF=file] \
#          [STALL_REGISTERS=regexp] [STEP_REGISTERS=regexp] [LANE_REGISTERS=regexp] \
#          openroad -no_init -no_splash -exit scripts/report_critical.tcl

foreach name {ODB SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "report_critical: FAIL, no readable file in $name"
    exit 1
  }
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {$corner ni {SS FF}} {
  puts "report_critical: FAIL, CORNER must be SS or FF, not $corner"
  exit 1
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : [file rootname [file tail $::env(SDC)]]}]

# register names, as regular expressions
# Synthesis names the broadcast register after the scalar unit's step
# output, so its bits read u_scalar/step[N].
set stall_pattern [expr {[info exists ::env(STALL_REGISTERS)] ? $::env(STALL_REGISTERS) : {u_seq[/.].*stall}}]
set step_pattern [expr {[info exists ::env(STEP_REGISTERS)] ? $::env(STEP_REGISTERS) : {u_scalar[/.]step(_register)?\\?\[}}]
set lane_pattern [expr {[info exists ::env(LANE_REGISTERS)] ? $::env(LANE_REGISTERS) : {u_lane[/.]}}]

read_db $::env(ODB)
source [file join [file dirname [info script]] read_libs.tcl]
set lib_files [read_corner_libs $corner]

# clocks
# The tree builder names its nets clknet_*, so their presence marks a built
# tree. Port budgets in the SDC then count from the propagated latency.
set block [ord::get_db_block]
set built 0
foreach net [$block getNets] {
  if {[string match clknet_* [$net getName]]} {
    set built 1
    break
  }
}
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set built $::env(CLOCK_TREE_BUILT)
}
set ::clock_tree_built $built
read_sdc $::env(SDC)
if {$built} {
  set_propagated_clock [all_clocks]
}

# parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "report_critical: read $::env(ODB), SDC $::env(SDC) as mode $mode, corner $corner ([llength $lib_files] Liberty files), $parasitics, clocks [expr {$built ? {propagated} : {ideal}}]"

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] $cell
}

# Follows the start registers' outputs forward through combinational cells
# and gives every pin where the cone ends on a register or a clock gate.
proc cone_ends {starts} {
  global registers
  set ends {}
  set seen {}
  set front {}
  foreach cell $starts {
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      lappend front $pin
    }
  }
  while {[llength $front] > 0} {
    set next {}
    foreach driver $front {
      set net [$driver net]
      if {$net eq "NULL" || [dict exists $seen [get_full_name $net]]} {
        continue
      }
      dict set seen [get_full_name $net] 1
      foreach load [get_pins -of_objects $net -filter "direction==input"] {
        set inst [$load instance]
        set inst_name [get_full_name $inst]
        set cell_name [get_property $inst ref_name]
        if {[dict exists $registers $inst_name] || [string match ICG* $cell_name]} {
          lappend ends $load
        } elseif {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
          lappend next {*}[get_pins -of_objects $inst -filter "direction==output"]
        }
      }
    }
    set front $next
  }
  return $ends
}

proc registers_matching {pattern} {
  global registers
  set found {}
  dict for {name cell} $registers {
    if {[regexp $pattern $name]} {
      lappend found $cell
    }
  }
  return $found
}

# path groups
set groups {}
set patterns [dict create stall $stall_pattern broadcast $step_pattern]
set stall_starts [registers_matching $stall_pattern]
set stall_ends {}
foreach pin [cone_ends $stall_starts] {
  if {[get_property $pin lib_pin_name] eq "ENA" && [string match ICG* [get_property [$pin instance] ref_name]]} {
    lappend stall_ends $pin
  }
}
dict set groups stall [list $stall_starts $stall_ends "clock-gate enables"]

set step_starts [registers_matching $step_pattern]
set step_ends {}
foreach pin [cone_ends $step_starts] {
  set inst [$pin instance]
  if {[get_property $pin lib_pin_name] eq "D" && [regexp $lane_pattern [get_full_name $inst]]} {
    lappend step_ends $pin
  }
}
dict set groups broadcast [list $step_starts $step_ends "lane register inputs"]

# Gives the number of clock periods between launch and capture, from the
# required time with the capture latency and the library margin taken out.
# Uncertainty and reconvergence pessimism are far below half a period, so the
# rounding leaves a single-cycle setup at 1 and a hold at 0.
proc path_cycles {path_end side period} {
  set required [$path_end data_required_time]
  set latency [$path_end target_clk_delay]
  set margin [$path_end margin]
  if {$side eq "setup"} {
    return [expr {round(($required - $latency + $margin) / $period)}]
  }
  return [expr {round(($required - $latency - $margin) / $period)}]
}

set failures {}
set core_period [[sta::find_clock core_clk] period]
dict for {group spec} $groups {
  lassign $spec starts ends what
  set start_names [lmap cell $starts {get_full_name $cell}]
  if {[llength $starts] == 0} {
    puts "report_critical: $group starts at no register matching [dict get $patterns $group]"
  } else {
    puts "report_critical: $group starts at [llength $starts] registers: [join [lrange $start_names 0 3] {, }][expr {[llength $starts] > 4 ? {, ...} : {}}]"
  }
  puts "report_critical: $group reaches [llength $ends] $what"
  if {[llength $starts] == 0 || [llength $ends] == 0} {
    lappend failures "$group has no paths"
    foreach side {setup hold} {
      puts "$group $side $mode $corner none"
    }
    continue
  }
  foreach side {setup hold} delay {max min} {
    set path_ends [find_timing_paths -from $starts -to $ends -path_delay $delay \
      -group_path_count [expr {[llength $ends] + 10}] -endpoint_path_count 1]
    set timed {}
    set excepted {}
    set worst ""
    foreach path_end $path_ends {
      set end_pin [get_full_name [$path_end pin]]
      dict set timed $end_pin 1
      set cycles [path_cycles $path_end $side $core_period]
      if {[$path_end is_path_delay] || [$path_end is_unconstrained] || $cycles != ($side eq "setup" ? 1 : 0)} {
        lappend excepted $end_pin
      }
      if {$worst eq "" || [$path_end slack] < [$worst slack]} {
        set worst $path_end
      }
    }
    # In shift, scan_en holds every scan flop's SE at 1, which leaves its D
    # input without a check, so those endpoints do not exist in that mode.
    set untimed {}
    set held 0
    foreach pin $ends {
      if {[dict exists $timed [get_full_name $pin]]} {
        continue
      }
      set select [get_pins -quiet -of_objects [$pin instance] -filter "lib_pin_name==SE"]
      if {[get_property $pin lib_pin_name] eq "D" && $select ne "" && [sta::pin_sim_logic_value $select] eq "1"} {
        incr held
      } else {
        lappend untimed [get_full_name $pin]
      }
    }
    if {$held > 0} {
      puts "report_critical: $held $group endpoints have no check in mode $mode, because their flops' SE is held at 1"
    }
    if {$worst eq "" && $held == [llength $ends]} {
      puts "$group $side $mode $corner unchecked"
      continue
    }
    if {$worst eq ""} {
      puts "$group $side $mode $corner none"
      lappend failures "$group $side has no timed path"
      continue
    }
    set slack_ns [expr {[$worst slack] * 1e9}]
    puts [format "%s %s %s %s %.3f ns" $group $side $mode $corner $slack_ns]
    puts "report_critical: worst $group $side path from [get_full_name [[[$worst path] start_path] pin]] to [get_full_name [$worst pin]]"
    if {$slack_ns < 0} {
      lappend failures "$group $side slack is negative"
    }
    if {[llength $excepted] > 0} {
      lappend failures "$group $side: an exception covers [llength $excepted] endpoints, such as [lindex $excepted 0]"
    }
    if {[llength $untimed] > 0} {
      lappend failures "$group $side: [llength $untimed] endpoints are not timed from the group's registers, such as [lindex $untimed 0]"
    }
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "report_critical: FAIL, $failure"
  }
  exit 1
}
puts "report_critical: PASS, every checked stall and broadcast path meets setup and hold in mode $mode at $corner with no exception"
