# usage: ODB=build/mmse_slot/place/3_place.odb SDC=constraints/func.sdc CORNER=SS [MODE=func] [SPEF=file] \
#          [STALL_REGISTERS=regexp] [STEP_REGISTERS=regexp] [LANE_REGISTERS=regexp] [NUM_CORES=n] \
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
if {[info exists ::env(NUM_CORES)] && $::env(NUM_CORES) ne ""} {
  set_thread_count $::env(NUM_CORES)
}

# register names, as regular expressions
# Synthesis names the broadcast register after the scalar unit's step
# output, so its bits read u_scalar/step[N].
set stall_pattern [expr {[info exists ::env(STALL_REGISTERS)] ? $::env(STALL_REGISTERS) : {u_seq[/.].*stall}}]
set step_pattern [expr {[info exists ::env(STEP_REGISTERS)] ? $::env(STEP_REGISTERS) : {u_scalar[/.]step(_register)?\\?\[}}]
set lane_pattern [expr {[info exists ::env(LANE_REGISTERS)] ? $::env(LANE_REGISTERS) : {u_lane[/.]}}]

read_db $::env(ODB)
source [file join [file dirname [info script]] read_libs.tcl]

# Gives a copy of a SEQ view in which the condition of every clock gate's
# CLK to GCLK fall arc is taken out, and any other view as it is.
proc clock_gate_view {folder file} {
  if {![string match *_SEQ_* [file tail $file]]} {
    return $file
  }
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set cell ""
  set cut {}
  set previous ""
  set index 0
  foreach line $lines {
    set text [string trim $line]
    if {[regexp {^cell\s*\(\s*([^ )]+)} $text -> cell]} {
      if {[string match ICG* $cell]} {
        dict set cut $cell 0
      }
    } elseif {[string match ICG* $cell] && $previous eq {timing_type : combinational_fall;}
              && $text eq {when : "(ENA) + (!ENA * SE)";}} {
      lset lines $index ""
      dict incr cut $cell
    }
    if {$text ne ""} {
      set previous $text
    }
    incr index
  }
  if {[dict size $cut] == 0} {
    error "no clock gate in $file"
  }
  dict for {name count} $cut {
    if {$count != 1} {
      error "$name in $file has $count conditional CLK to GCLK fall arcs, not 1"
    }
  }
  set copy [file join $folder [file tail $file]]
  set channel [open $copy w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
  return $copy
}

# Liberty
# In shift, scan_en holds SE of every clock gate at 1. The kit's SEQ views
# give the gates' CLK to GCLK fall arc the condition ENA + !ENA * SE, which
# OpenSTA then finds true, and a true condition disables the unconditional
# CLK to GCLK arc that carries the rising edge, so no gated register would be
# clocked. Shift therefore reads copies without that condition, written to a
# temporary folder and removed once read.
set gate_views {}
if {$mode eq "shift"} {
  set folder [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] report_critical_[pid]]
  file mkdir $folder
  set status [catch {read_corner_libs $corner [list clock_gate_view $folder]} result]
  set gate_views [glob -nocomplain -tails -directory $folder *]
  file delete -force $folder
  if {$status} {
    puts "report_critical: FAIL, the clock gate views for shift: $result"
    exit 1
  }
  set lib_files $result
} else {
  set lib_files [read_corner_libs $corner]
}

# exceptions as loaded
# Every exception command is wrapped while the constraints are read, so that
# each one is kept with its objects exactly as the mode applies it, and can be
# traced to the endpoints below. OpenSTA reads each calling frame as a list
# to find the SDC line, so the wrapper's lines must be plain lists.
set exceptions {}
set exception_source "SDC"
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing} {
  rename ::$command ::sta_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    lappend ::exceptions [list COMMAND $args $::exception_source]
    uplevel 1 [linsert $args 0 ::sta_COMMAND]
  }]
}

# derates as loaded
set derates {}
rename ::set_timing_derate ::sta_set_timing_derate
proc ::set_timing_derate {args} {
  set words {}
  foreach arg $args {
    if {[regexp {^_[0-9a-f]+_p_} $arg]} {
      lappend words [join [lmap object $arg {get_name $object}] ,]
    } else {
      lappend words $arg
    }
  }
  lappend ::derates [join $words]
  uplevel 1 [linsert $args 0 ::sta_set_timing_derate]
}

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
# The SDC picks its port budgets' reference registers on the parasitics
# loaded when it is read, so a SPEF is read ahead of it as well as after.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne "" && [file readable $::env(SPEF)]} {
  read_spef $::env(SPEF)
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
if {[llength $derates] == 0} {
  puts "report_critical: FAIL, the SDC sets no timing derate"
  exit 1
}
if {$mode eq "shift"} {
  puts "report_critical: shift reads [llength $gate_views] SEQ views without the clock gates' CLK to GCLK fall condition[expr {[llength $gate_views] ? " ([join [lsort $gate_views] {, }])" : ""}]"
}
puts "report_critical: derates [join $derates {; }]"
puts "report_critical: clock reconvergence pessimism removal [expr {[sta::crpr_enabled] ? "on, [sta::crpr_mode]" : "off"}]"
set counts {}
foreach exception $exceptions {
  dict incr counts [lindex $exception 0]
}
puts "report_critical: mode $mode loads [llength $exceptions] exceptions[expr {[llength $exceptions] ? " ([join [lmap {command count} $counts {expr {"$count $command"}}] {, }])" : ""}]"

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] $cell
}

proc cell_kind {master_name} {
  if {[regexp {^(BUF|HB)} $master_name]} {
    return buffer
  }
  if {[regexp {^INV} $master_name]} {
    return inverter
  }
  return logic
}

# Follows the start registers' outputs forward through combinational cells
# and gives every pin where the cone ends on a register or a clock gate. The
# cells passed are counted by kind in cone_cells, and cone_depth keeps, for
# each end pin, the most buffers met on the way to it.
proc cone_ends {starts} {
  global registers cone_cells cone_depth
  set cone_cells {}
  set cone_depth {}
  set ends {}
  set seen {}
  set front {}
  foreach cell $starts {
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      lappend front [list $pin 0]
    }
  }
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item driver buffers
      set net [$driver net]
      if {$net eq "NULL"} {
        continue
      }
      set net_name [get_full_name $net]
      if {[dict exists $seen $net_name] && [dict get $seen $net_name] >= $buffers} {
        continue
      }
      dict set seen $net_name $buffers
      foreach load [get_pins -of_objects $net -filter "direction==input"] {
        set inst [$load instance]
        set inst_name [get_full_name $inst]
        set cell_name [get_property $inst ref_name]
        if {[dict exists $registers $inst_name] || [string match ICG* $cell_name]} {
          set load_name [get_full_name $load]
          if {![dict exists $cone_depth $load_name]} {
            lappend ends $load
            dict set cone_depth $load_name $buffers
          } elseif {[dict get $cone_depth $load_name] < $buffers} {
            dict set cone_depth $load_name $buffers
          }
        } elseif {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
          set kind [cell_kind $cell_name]
          dict set cone_cells $inst_name $kind
          set passed [expr {$buffers + ($kind eq "buffer")}]
          foreach output [get_pins -of_objects $inst -filter "direction==output"] {
            lappend next [list $output $passed]
          }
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

# Buffers, inverters and logic cells of the last cone, and the most buffers
# on one path to the given end pins.
proc cone_summary {ends} {
  global cone_cells cone_depth
  set kinds {buffer 0 inverter 0 logic 0}
  dict for {name kind} $cone_cells {
    dict incr kinds $kind
  }
  set deepest 0
  foreach pin $ends {
    set deepest [expr {max($deepest, [dict get $cone_depth [get_full_name $pin]])}]
  }
  return [format "%d buffers, %d inverters and %d logic cells in the cone, at most %d buffers on one path" \
    [dict get $kinds buffer] [dict get $kinds inverter] [dict get $kinds logic] $deepest]
}

# path groups
set groups {}
set patterns [dict create stall $stall_pattern broadcast $step_pattern]
set stall_starts [registers_matching $stall_pattern]
set stall_ends {}
set stall_others {}
foreach pin [cone_ends $stall_starts] {
  if {[get_property $pin lib_pin_name] eq "ENA" && [string match ICG* [get_property [$pin instance] ref_name]]} {
    lappend stall_ends $pin
  } else {
    lappend stall_others [get_full_name $pin]
  }
}
set stall_cone [cone_summary $stall_ends]
set stall_cells [dict keys $cone_cells]
dict set groups stall [list $stall_starts $stall_ends "clock-gate enables" $stall_others $stall_cone $stall_cells]

set step_starts [registers_matching $step_pattern]
set step_ends {}
set step_others {}
foreach pin [cone_ends $step_starts] {
  set inst [$pin instance]
  if {[get_property $pin lib_pin_name] eq "D" && [regexp $lane_pattern [get_full_name $inst]]} {
    lappend step_ends $pin
  } else {
    lappend step_others [get_full_name $pin]
  }
}
set step_cone [cone_summary $step_ends]
set step_cells [dict keys $cone_cells]
dict set groups broadcast [list $step_starts $step_ends "lane operand register inputs" $step_others $step_cone $step_cells]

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

# The worst path in report_checks form, cut to its start, its last cells and
# the slack, so that a run shows where the margin goes.
proc path_excerpt {path_end side} {
  set start [[[[$path_end path] start_path] pin] instance]
  sta::redirect_string_begin
  report_checks -from $start -to [$path_end pin] -path_delay [expr {$side eq "setup" ? "max" : "min"}] \
    -format full -digits 1
  set text [sta::redirect_string_end]
  set lines {}
  foreach line [split $text "\n"] {
    set trimmed [string trim $line]
    if {$trimmed ne "" && ![regexp {^-+$} $trimmed] && ![string match {\[*} $trimmed]} {
      lappend lines $line
    }
  }
  set head [lsearch -regexp $lines {^\s*Delay\s+Time}]
  set arrival [lsearch -regexp $lines {data arrival time}]
  set kept [lsearch -all -inline -regexp [lrange $lines 0 [expr {max(0, $head - 1)}]] {^(Startpoint|Endpoint):}]
  if {$head >= 0 && $arrival > $head} {
    set data [lrange $lines [expr {$head + 1}] $arrival]
    if {[llength $data] > 10} {
      set data [concat [lrange $data 0 3] [list "   ... [expr {[llength $data] - 8}] cells"] [lrange $data end-3 end]]
    }
    lappend kept {*}$data
  }
  set required 0
  foreach line [lrange $lines [expr {$arrival + 1}] end] {
    if {[regexp {clock network delay|clock reconvergence|clock uncertainty|library (setup|hold)|slack} $line]} {
      lappend kept $line
    } elseif {[regexp {data required time} $line] && !$required} {
      lappend kept $line
      set required 1
    }
  }
  foreach line $kept {
    puts "report_critical: | $line"
  }
}

# Reads an exception's arguments and asks the timer whether any path that
# the exception covers ends on one of the pins. The exception's own -to
# objects narrow the pins first: a clock keeps all of them when it captures
# them, a pin, port or instance keeps its own.
proc exception_reaches {command arguments ends cells capture_clock} {
  if {$command eq "set_disable_timing"} {
    set objects [lsearch -all -inline -not -glob $arguments -*]
    foreach object [concat {*}$objects] {
      set type [sta::object_type $object]
      if {$type eq "Instance" && [get_full_name $object] in $cells} {
        return [get_full_name $object]
      }
      if {$type eq "Pin" && [get_full_name [$object instance]] in $cells} {
        return [get_full_name $object]
      }
    }
    return ""
  }
  set from {}
  set throughs {}
  set to {}
  set has_to 0
  set reset {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -regexp -- $word {
      {^-(rise_|fall_)?from$} {
        lappend from {*}[lindex $arguments [incr i]]
        lappend reset $word [lindex $arguments $i]
      }
      {^-(rise_|fall_)?through$} {
        lappend throughs [lindex $arguments [incr i]]
        lappend reset $word [lindex $arguments $i]
      }
      {^-(rise_|fall_)?to$} {
        lappend to {*}[lindex $arguments [incr i]]
        lappend reset $word [lindex $arguments $i]
        set has_to 1
      }
      {^-(setup|hold)$} {
        lappend reset $word
      }
      {^-comment$} {
        incr i
      }
    }
  }
  set targets $ends
  if {$has_to} {
    set targets {}
    set names {}
    set all 0
    foreach object $to {
      switch [sta::object_type $object] {
        Clock {
          if {[get_name $object] eq $capture_clock} {
            set all 1
          }
        }
        Instance {
          dict set names [get_full_name $object] 1
        }
        default {
          dict set names [get_full_name $object] 1
        }
      }
    }
    foreach pin $ends {
      if {$all || [dict exists $names [get_full_name $pin]] || [dict exists $names [get_full_name [$pin instance]]]} {
        lappend targets $pin
      }
    }
  }
  if {[llength $targets] == 0} {
    return ""
  }
  set search [list -to $targets -path_delay min_max -unconstrained -group_path_count 1 -endpoint_path_count 1]
  if {[llength $from] > 0} {
    lappend search -from $from
  }
  foreach through $throughs {
    lappend search -through $through
  }
  # A false path takes its paths out of the search altogether, so every
  # exception is lifted while the timer looks and then set again as it was.
  # The paths found are freed when the exception is set again, so only the
  # name is kept.
  uplevel #0 [linsert $reset 0 unset_path_exceptions]
  set reached ""
  foreach path_end [find_timing_paths {*}$search] {
    set reached [get_full_name [$path_end pin]]
    break
  }
  uplevel #0 [linsert $arguments 0 ::sta_$command]
  return $reached
}

proc describe_exception {exception} {
  lassign $exception command arguments source
  set words [list $command]
  foreach word $arguments {
    if {[string match -* $word] || [string is double -strict $word]} {
      lappend words $word
    } else {
      set names [lmap object $word {get_full_name $object}]
      lappend words [expr {[llength $names] == 1 ? [lindex $names 0] : "([llength $names] objects)"}]
    }
  }
  return "[join $words { }] from $source"
}

# Holds every loaded exception against one group's end pins, and gives the
# failures it finds.
proc check_exceptions {group ends cells capture_clock first} {
  global exceptions mode
  set touching {}
  set checked 0
  foreach exception [lrange $exceptions $first end] {
    lassign $exception command arguments
    incr checked
    set reached [exception_reaches $command $arguments $ends $cells $capture_clock]
    if {$reached ne ""} {
      lappend touching "$group: [describe_exception $exception] covers $reached"
    }
  }
  if {[llength $touching] == 0} {
    puts "report_critical: $group: none of the $checked exceptions checked covers a path to its [llength $ends] endpoints"
  }
  return $touching
}

proc timed_count {starts ends delay} {
  set count 0
  foreach path_end [find_timing_paths -from $starts -to $ends -path_delay $delay -unconstrained \
    -group_path_count [expr {[llength $ends] + 10}] -endpoint_path_count 1] {
    if {![$path_end is_unconstrained]} {
      incr count
    }
  }
  return $count
}

# endpoints timed with scan_en at 0
# A clock gate that still blocks the rising edge with SE at 1 leaves its
# registers out of the count in shift, so shift must time at least as many
# endpoints of each group as the same session times with function's value of
# scan_en.
set floor {}
if {$mode eq "shift"} {
  set_case_analysis 0 [get_ports scan_en]
  dict for {group spec} $groups {
    lassign $spec starts ends
    foreach side {setup hold} delay {max min} {
      dict set floor $group $side [expr {[llength $starts] && [llength $ends] ? [timed_count $starts $ends $delay] : 0}]
    }
  }
  set_case_analysis 1 [get_ports scan_en]
}

set failures {}
set core_period [[sta::find_clock core_clk] period]
dict for {group spec} $groups {
  lassign $spec starts ends what others cone cells
  set start_names [lmap cell $starts {get_full_name $cell}]
  if {[llength $starts] == 0} {
    puts "report_critical: $group starts at no register matching [dict get $patterns $group]"
  } else {
    puts "report_critical: $group starts at [llength $starts] registers: [join [lrange $start_names 0 3] {, }][expr {[llength $starts] > 4 ? {, ...} : {}}]"
  }
  puts "report_critical: $group reaches [llength $ends] $what"
  if {[llength $others] > 0} {
    puts "report_critical: $group leaves out [llength $others] other inputs in its cone, such as [join [lrange [lsort $others] 0 1] {, }]"
  }
  puts "report_critical: $group: $cone"
  if {[llength $starts] == 0 || [llength $ends] == 0} {
    lappend failures "$group has no paths"
    foreach side {setup hold} {
      puts "$group $side $mode $corner none"
    }
    continue
  }
  foreach side {setup hold} delay {max min} {
    # Unconstrained ends are asked for too, so that an end without a check
    # is named as one. A false path takes its paths out of the search, so its
    # end shows up below as not timed.
    set path_ends [find_timing_paths -from $starts -to $ends -path_delay $delay -unconstrained \
      -group_path_count [expr {[llength $ends] + 10}] -endpoint_path_count 1]
    set timed {}
    set excepted {}
    set worst ""
    foreach path_end $path_ends {
      set end_pin [get_full_name [$path_end pin]]
      if {[$path_end is_unconstrained]} {
        lappend excepted "$end_pin (no check)"
        continue
      }
      dict set timed $end_pin 1
      set cycles [path_cycles $path_end $side $core_period]
      if {[$path_end is_path_delay]} {
        lappend excepted "$end_pin (path delay)"
      } elseif {$cycles != ($side eq "setup" ? 1 : 0)} {
        lappend excepted "$end_pin ($cycles cycles)"
      }
      if {$worst eq "" || [$path_end slack] < [$worst slack]} {
        set worst $path_end
      }
    }
    set excepted [lsort -unique $excepted]
    set untimed {}
    foreach pin $ends {
      if {![dict exists $timed [get_full_name $pin]]} {
        lappend untimed [get_full_name $pin]
      }
    }
    set reference ""
    if {[dict exists $floor $group $side]} {
      set reference ", [dict get $floor $group $side] with scan_en at 0"
      if {[dict size $timed] < [dict get $floor $group $side]} {
        lappend failures "$group $side: [dict size $timed] endpoints timed in mode $mode, fewer than the [dict get $floor $group $side] timed with scan_en at 0"
      }
    }
    if {$worst eq ""} {
      puts "$group $side $mode $corner none"
      puts "report_critical: $group $side timed at 0 of [llength $ends] endpoints$reference"
      lappend failures "$group $side has no timed path"
      foreach item [lrange $excepted 0 4] {
        lappend failures "$group $side: an exception covers $item"
      }
      continue
    }
    set slack_ns [expr {[$worst slack] * 1e9}]
    puts [format "%s %s %s %s %.3f ns" $group $side $mode $corner $slack_ns]
    puts "report_critical: $group $side timed at [dict size $timed] of [llength $ends] endpoints$reference"
    puts "report_critical: worst $group $side path from [get_full_name [[[$worst path] start_path] pin]] to [get_full_name [$worst pin]]"
    path_excerpt $worst $side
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
  set failures [concat $failures [check_exceptions $group $ends $cells core_clk 0]]
}

# flow constraints
# The flow's stages after the tree free scan_en and add a false path from it.
# That exception is loaded here as the flow loads it and held against both
# groups as well.
source [file join [file dirname [info script]] .. flow scripts scan_enable.tcl]
set first [llength $exceptions]
set exception_source "free_scan_enable"
free_scan_enable
dict for {group spec} $groups {
  lassign $spec starts ends what others cone cells
  if {[llength $ends] > 0} {
    set failures [concat $failures [check_exceptions $group $ends $cells core_clk $first]]
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "report_critical: FAIL, $failure"
  }
  exit 1
}
puts "report_critical: PASS, every checked stall and broadcast path meets setup and hold in mode $mode at $corner, and no exception covers one"
