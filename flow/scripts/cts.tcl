source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_enable.tcl]
read_db $build_dir/place/3_place.odb
read_sdc $::env(SDC_FILE)
free_scan_enable
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M5-M7
file mkdir $build_dir/cts

# The platform's clock wire estimate (51 ohm/um) is nearly three times M5's,
# and the tree is routed on M5 and above.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# bank gates off the tree
# The tree builder would put the four bank gates, each of which drives
# nothing but its bank, on a tree of their own, balanced apart from the
# registers. Their clock pins are taken off the clock net here, and each is
# joined again once the tree is built.
set bank_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: [$inst getName] is not clocked by a clock gate"
  }
  lappend bank_gates [list $inst $gate]
  [$gate findITerm CLK] disconnect
}

# trees
# core_clk starts at its pin at the north centre, and the clock gates are
# sinks of its top tree, each with its own tree below it. apb_clk gets its
# own small tree.
# The clock nets carry a limit of 45 ps while the tree is built, and the
# builder takes BUFx16f for the leaves. It reads the design's fanout limit
# as the most sinks under one leaf of its H-tree, and nets of fewer than 200
# sinks, such as the ungated registers and every gated branch, are built by
# the H-tree alone. A limit of 12 keeps the worst register clock pin at
# 44 ps at TT with half the buffers that a limit of 8 took, and their power
# with them (runs/release_1_1.rst). The limit is lifted again once the tree
# is built. The clock gates are clustered tighter than the default, which
# let one leaf wire run 150 um. The builder's own characterization limits
# are left at their defaults: configure_cts_characterization takes seconds
# and farads, and a tree built to 40 ps and 40 fF in those units was worse.
set_max_transition -clock_path 45 [all_clocks]
set_max_fanout 12 [current_design]
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 25 \
  -macro_clustering_size 4 \
  -macro_clustering_max_diameter 30 \
  -repair_clock_nets
set_max_fanout 10000 [current_design]

# Follows a clock net through buffers and inverters, never through a clock
# gate, and returns every net on the way.
proc nets_below {top} {
  set nets {}
  set front [list $top]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          set output [[$inst getFirstOutput] getNet]
          if {$output ne "NULL" && $output ne $net} {
            lappend next $output
          }
        }
      }
    }
    set front $next
  }
  return $nets
}

proc ungated_nets {block port} {
  return [nets_below [[$block findBTerm $port] getNet]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# late arrival at SS, or with min the early one at FF
proc pin_arrival {pin {side max}} {
  set arrival [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    return ""
  }
  return $arrival
}

# mean clock arrival of the registers that drive a bank's inputs or read its output
proc port_register_arrival {inst {side max}} {
  set registers {}
  foreach start [get_fanin -to [get_pins -of_objects $inst -filter "direction==input"] -flat -startpoints_only] {
    if {[get_property $start is_register_clock]} {
      lappend registers $start
    }
  }
  foreach end [get_fanout -from [get_pins -of_objects $inst -filter "direction==output"] -flat -endpoints_only] {
    foreach pin [get_pins -of_objects [$end instance]] {
      if {[get_property $pin is_register_clock]} {
        lappend registers $pin
      }
    }
  }
  set arrivals {}
  foreach pin [lsort -unique $registers] {
    set arrival [pin_arrival $pin $side]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# nets with the arrivals at their driver, as {net inst slow fast}
proc tap_candidates {nets} {
  set candidates {}
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set pin [sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"]
    set slow [pin_arrival $pin max]
    set fast [pin_arrival $pin min]
    if {$slow ne "" && $fast ne ""} {
      lappend candidates [list $net $inst $slow $fast]
    }
  }
  return $candidates
}

# the candidate driven within reach whose arrivals come nearest both wanted
# ones, by the larger of the two errors
proc nearest_at_both {candidates x y slow_wanted fast_wanted reach} {
  global dbu
  set best ""
  foreach candidate $candidates {
    lassign $candidate net inst slow fast
    lassign [$inst getLocation] inst_x inst_y
    if {double(abs($inst_x - $x) + abs($inst_y - $y)) / $dbu > $reach} {
      continue
    }
    set cost [expr {max(abs($slow - $slow_wanted), abs($fast - $fast_wanted))}]
    if {$best eq "" || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}

# the candidate driven within reach whose arrival is nearest the one wanted
proc nearest_in_time {candidates x y wanted reach skip} {
  global dbu
  set best ""
  foreach candidate $candidates {
    lassign $candidate net inst arrival
    if {[$net getName] in $skip} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    if {double(abs($inst_x - $x) + abs($inst_y - $y)) / $dbu > $reach} {
      continue
    }
    set cost [expr {abs($arrival - $wanted)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}

# The pin that moves a register's clock: the clock pin of the gate above
# it, or for an ungated register the input of its leaf buffer.
proc tap_of {net ungated} {
  global taps
  set name [$net getName]
  if {[dict exists $taps $name]} {
    return [dict get $taps $name]
  }
  set tap ""
  set driver [net_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set clock [$inst findITerm CLK]
      if {[dict exists $ungated [[$clock getNet] getName]]} {
        set tap $clock
      }
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set input [$inst findITerm A]
      if {[dict exists $ungated [[$input getNet] getName]]} {
        set tap $input
      } else {
        set tap [tap_of [$input getNet] $ungated]
      }
    }
  }
  dict set taps $name $tap
  return $tap
}

# far register sinks
# Registers whose clock slew at SS, as the placement estimate gives it, is
# over 50 ps get a buffer beside them, one for each group within 20 um of
# each other on one net, and the repair below then sees their new arrival.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_slew_limit 50
set groups {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew_limit} {
    continue
  }
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set found 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] group_net group_x group_y pins
    if {$group_net eq $net && abs($x - $group_x) + abs($y - $group_y) < 20} {
      lset groups $index 3 [concat $pins [list $pin]]
      set found 1
      break
    }
  }
  if {!$found} {
    lappend groups [list $net $x $y [list $pin]]
  }
  puts [format "cts: %s slew %.1f ps on %s" [get_full_name $pin] $slew [$net getName]]
}
foreach group $groups {
  lassign $group net x y pins
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
    -buffer_name clkbuf_far -net_name clknet_far
  # the resizer appends a number to the names that it is given
  set load [sta::sta_to_db_inst [[lindex $pins 0] instance]]
  set new_net [[$load findITerm [get_property [lindex $pins 0] lib_pin_name]] getNet]
  $new_net setSigType CLOCK
  puts "cts: [$new_net getName] takes [llength $pins] clock pins off [$net getName]"
}
puts "cts: [llength $groups] far register groups"

# clock gate branches to the median
# The builder hangs each clock gate on its top tree by an estimate of the
# delay below the gate, and in release 1.3 it placed the large branches
# (128 to 224 registers, four cells below the gate, about 110 ps) up to
# 116 ps earlier on the top tree than the small ones (36 registers, three
# cells, about 73 ps), so that the large branches' registers came 80 ps
# before the small ones' at SS: the 77.3 ps of skew at TT over the core_clk
# registers (runs/clock_gate_branches.rst). Each core_clk gate on the top
# tree whose registers' mean arrival at SS is more than 12 ps from the
# median of all core_clk registers moves its CLK pin to the top tree net
# within 60 um whose arrival makes up the difference: a late branch to an
# earlier net, an early one to a later net. A net takes at most two moved
# gates in a round, and a move that leaves over 40 ps of slew at the gate,
# or gains less than 5 ps, is undone. A gate moved earlier leaves its
# enable paths as much less time, which the repair below sees.
proc gate_branches {block} {
  set branches {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {[$clock getNet] eq "NULL"} {
      continue
    }
    set arrivals {}
    foreach end [get_fanout -from [get_pins "[get_full_name [sta::find_instance [$inst getName]]]/GCLK"] -flat -endpoints_only] {
      if {![get_property $end is_register_clock]} {
        continue
      }
      set clocks [get_property $end clocks]
      if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne "core_clk"} {
        continue
      }
      set arrival [pin_arrival $end]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] > 0} {
      dict set branches [$inst getName] [list $inst [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}] \
        [llength $arrivals]]
    }
  }
  return $branches
}

proc core_register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set clocks [get_property $pin clocks]
    if {[$inst getMaster] ne "NULL" && ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]
        && [llength $clocks] > 0 && [get_name [lindex $clocks 0]] eq "core_clk"} {
      set arrival [pin_arrival $pin]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals 0] [lindex $arrivals [expr {[llength $arrivals] / 2}]] [lindex $arrivals end]]
}

estimate_parasitics -placement
lassign [core_register_arrivals] first median last
set target $median
puts [format "cts: core_clk registers %.1f to %.1f ps, median %.1f ps, before the gate moves" $first $last $median]
set gate_held {}
set gate_moves_total 0
for {set round 0} {$round < 3} {incr round} {
  set branches [gate_branches $block]
  set top_nets [ungated_nets $block core_clk]
  set top {}
  foreach net $top_nets {
    dict set top [$net getName] 1
  }
  set candidates [tap_candidates $top_nets]
  set loads {}
  set moves {}
  set order {}
  dict for {name entry} $branches {
    lassign $entry inst mean count
    lappend order [list $name [expr {abs($mean - $target)}] [expr {$mean - $target}]]
  }
  foreach entry [lsort -real -decreasing -index 1 $order] {
    lassign $entry name - offset
    if {abs($offset) <= 12} {
      continue
    }
    set inst [lindex [dict get $branches $name] 0]
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    # A gate below another gate keeps its clock, which the upper gate
    # enables, and a gate that is the only load of its net stays, so that
    # no buffer is left without a load.
    if {![dict exists $top [$net getName]]} {
      continue
    }
    set loads_here 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr loads_here
      }
    }
    if {$loads_here < 2} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set driver_arrival [pin_arrival [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
    if {$driver_arrival eq ""} {
      continue
    }
    set wanted [expr {$driver_arrival - $offset}]
    set skip [list [$net getName]]
    if {[dict exists $gate_held $name]} {
      lappend skip {*}[dict get $gate_held $name]
    }
    dict for {load_net count} $loads {
      if {$count >= 2} {
        lappend skip $load_net
      }
    }
    lassign [$inst getLocation] x y
    set best [nearest_in_time $candidates $x $y $wanted 60 $skip]
    if {$best eq ""} {
      continue
    }
    lassign $best best_net best_inst best_arrival
    if {abs($best_arrival - $wanted) > abs($offset) - 5} {
      continue
    }
    $clock disconnect
    $clock connect $best_net
    dict incr loads [$best_net getName]
    lappend moves [list $name $clock $net $offset]
    puts [format "cts: gate %s %+.1f ps off the target, CLK from %s to %s (%+.1f ps)" $name $offset \
      [$net getName] [$best_net getName] [expr {$best_arrival - $driver_arrival}]]
  }
  puts "cts: gate round $round moved [llength $moves] gates"
  if {[llength $moves] == 0} {
    break
  }
  estimate_parasitics -placement
  set after [gate_branches $block]
  set undone 0
  foreach move $moves {
    lassign $move name clock net offset
    set slew [get_property [sta::find_pin "$name/CLK"] slew_max]
    set new_offset [expr {[dict exists $after $name] ? [lindex [dict get $after $name] 1] - $target : 1e9}]
    if {$slew > 40 || abs($new_offset) > abs($offset) - 5} {
      dict lappend gate_held $name [[$clock getNet] getName]
      $clock disconnect
      $clock connect $net
      incr undone
      puts [format "cts: gate %s back on %s, slew %.1f ps, %+.1f ps off the target" $name [$net getName] $slew $new_offset]
    } else {
      incr gate_moves_total
    }
  }
  if {$undone > 0} {
    estimate_parasitics -placement
  }
}

estimate_parasitics -placement
lassign [core_register_arrivals] first median last
puts [format "cts: %d gates moved, core_clk registers %.1f to %.1f ps, median %.1f ps" $gate_moves_total $first $last $median]

# ungated registers to the median
# The builder balances the 35 ungated registers against the gated branches
# only coarsely, and the far register buffers above add their own delay.
# Each leaf buffer of the ungated registers whose registers' mean arrival is
# more than 20 ps from the median arrival at SS is moved to the ungated net
# within 50 um whose arrival makes up the difference. The delay buffers that
# the builder puts in for balancing give a ladder of arrivals to choose from.
# A net takes at most two moved buffers in a round, and a move that leaves
# over 40 ps of slew at the buffer is undone. The clock gates were moved by
# the step above; at 909 ps in release 1.1, moving gates earlier had taken
# setup at SS from -49 to -66 ps before repair, through the paths into the
# gates' enables, so the median here is taken again after their moves.
estimate_parasitics -placement
set core_registers {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set clocks [get_property $pin clocks]
  if {![[$inst getMaster] isBlock] && [llength $clocks] > 0 && [get_name [lindex $clocks 0]] eq "core_clk"} {
    lappend core_registers [list $pin [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
  }
}
set arrivals [lsort -real [lsearch -all -inline -not [lmap entry $core_registers {pin_arrival [lindex $entry 0]}] {}]]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "cts: core_clk registers %.1f to %.1f ps, median %.1f ps" [lindex $arrivals 0] [lindex $arrivals end] $median]
set held {}
for {set round 0} {$round < 4} {incr round} {
  set ungated {}
  foreach net [ungated_nets $block core_clk] {
    dict set ungated [$net getName] 1
  }
  set taps {}
  set branches {}
  foreach entry $core_registers {
    lassign $entry pin net
    set tap [tap_of $net $ungated]
    set arrival [pin_arrival $pin]
    if {$tap ne "" && $arrival ne ""} {
      dict lappend branches $tap $arrival
    }
  }
  set candidates [tap_candidates [ungated_nets $block core_clk]]
  set loads {}
  set moves {}
  set moved 0
  set order {}
  dict for {tap values} $branches {
    lappend order [list $tap [expr {[tcl::mathop::+ {*}$values] / double([llength $values]) - $median}]]
  }
  foreach entry [lsort -real -decreasing -index 1 [lmap entry $order {list [lindex $entry 0] [expr {abs([lindex $entry 1])}] [lindex $entry 1]}]] {
    lassign $entry tap - offset
    if {abs($offset) < 20 || [string match ICG* [[[$tap getInst] getMaster] getName]]} {
      continue
    }
    set inst [$tap getInst]
    set net [$tap getNet]
    set driver [net_driver $net]
    set driver_arrival [pin_arrival [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
    set wanted [expr {$driver_arrival - $offset}]
    set skip [list [$net getName]]
    if {[dict exists $held $tap]} {
      lappend skip {*}[dict get $held $tap]
    }
    dict for {name count} $loads {
      if {$count >= 2} {
        lappend skip $name
      }
    }
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend skip [[[$inst getFirstOutput] getNet] getName]
    }
    lassign [$inst getLocation] x y
    set best [nearest_in_time $candidates $x $y $wanted 50 $skip]
    if {$best eq ""} {
      continue
    }
    lassign $best best_net best_inst best_arrival
    if {abs($best_arrival - $wanted) > abs($offset) - 5} {
      continue
    }
    $tap disconnect
    $tap connect $best_net
    dict incr loads [$best_net getName]
    lappend moves [list $tap $net]
    incr moved
    puts [format "cts: %s %.1f ps off the median, from %s to %s (%+.1f ps)" [$inst getName] $offset \
      [$net getName] [$best_net getName] [expr {$best_arrival - $driver_arrival}]]
  }
  puts "cts: round $round moved $moved branches"
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement

  set undone 0
  foreach move $moves {
    lassign $move tap net
    set name "[[$tap getInst] getName]/[[$tap getMTerm] getName]"
    set slew [get_property [sta::find_pin $name] slew_max]
    if {$slew > 40} {
      dict lappend held $tap [[$tap getNet] getName]
      $tap disconnect
      $tap connect $net
      incr undone
      puts [format "cts: %s back on %s, slew %.1f ps" $name [$net getName] $slew]
    }
  }
  if {$undone > 0} {
    estimate_parasitics -placement
  }
}
set arrivals [lsort -real [lsearch -all -inline -not [lmap entry $core_registers {pin_arrival [lindex $entry 0]}] {}]]
puts [format "cts: core_clk registers %.1f to %.1f ps after the moves" [lindex $arrivals 0] [lindex $arrivals end]]

# bank gates at their port registers' latency
# Each bank gate drives its bank's clock pin (25 fF) from beside the bank.
# The gate is fed from the ungated net of core_clk, among nets driven within
# 60 um, whose arrivals plus the gate's own delay come nearest the mean
# arrival of the registers on the bank's ports, late at SS and early at FF
# alike. A tap chosen at SS alone put bank 1 21 ps after its write-data
# register at FF. The gate's delay at each corner is first guessed, then
# measured, and the choice made again. Every round's tap is measured, and
# the one that came nearest is kept, since a new tap moves the gate's delay.
estimate_parasitics -placement
set candidates [tap_candidates [ungated_nets $block core_clk]]
set banks {}
foreach entry $bank_gates {
  lassign $entry bank gate
  set sta_bank [sta::find_instance [$bank getName]]
  set slow_target [port_register_arrival $sta_bank max]
  set fast_target [port_register_arrival $sta_bank min]
  lassign [$gate getLocation] gate_x gate_y
  set choice [nearest_at_both $candidates $gate_x $gate_y [expr {$slow_target - 30.0}] [expr {$fast_target - 15.0}] 60]
  if {$choice eq ""} {
    error "cts: no ungated clock net within 60 um of [$gate getName]"
  }
  [$gate findITerm CLK] connect [lindex $choice 0]
  lappend banks [dict create bank $bank gate $gate slow $slow_target fast $fast_target choice $choice best "" best_cost 1e9]
}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set moved 0
  for {set index 0} {$index < [llength $banks]} {incr index} {
    set entry [lindex $banks $index]
    dict with entry {
      lassign $choice net inst tap_slow tap_fast
      set clock_pin [sta::find_pin "[$bank getName]/clk"]
      set measured_slow [pin_arrival $clock_pin max]
      set measured_fast [pin_arrival $clock_pin min]
      set cost [expr {max(abs($measured_slow - $slow), abs($measured_fast - $fast))}]
      puts [format "cts: %s clock %.1f ps at SS, %.1f ps at FF, slew %.1f ps, from %s, its port registers %.1f and %.1f ps" \
        [$bank getName] $measured_slow $measured_fast [get_property $clock_pin slew_max] [$net getName] $slow $fast]
      if {$cost < $best_cost} {
        set best $choice
        set best_cost $cost
      }
      if {$round < 3 && $cost >= 3} {
        lassign [$gate getLocation] gate_x gate_y
        set better [nearest_at_both $candidates $gate_x $gate_y \
          [expr {$slow - $measured_slow + $tap_slow}] [expr {$fast - $measured_fast + $tap_fast}] 60]
        if {[lindex $better 0] ne $net} {
          set clock [$gate findITerm CLK]
          $clock disconnect
          $clock connect [lindex $better 0]
          set choice $better
          incr moved
        }
      }
    }
    lset banks $index $entry
  }
  if {$moved == 0} {
    break
  }
}
foreach entry $banks {
  dict with entry {
    if {[lindex $best 0] ne [lindex $choice 0]} {
      set clock [$gate findITerm CLK]
      $clock disconnect
      $clock connect [lindex $best 0]
    }
    puts [format "cts: %s kept on %s, %.1f ps from its port registers" [$bank getName] [[lindex $best 0] getName] $best_cost]
  }
}
estimate_parasitics -placement
foreach entry $banks {
  set clock_pin [sta::find_pin "[[dict get $entry bank] getName]/clk"]
  puts [format "cts: %s clock %.1f ps at SS, %.1f ps at FF" [[dict get $entry bank] getName] \
    [pin_arrival $clock_pin max] [pin_arrival $clock_pin min]]
}

# chains in tree order
source [file join [file dirname [info script]] scan_reorder.tcl]

# port registers to the mean
# Scan reorder links each leaf to the one whose capture clock trails least,
# so every chain ends on about the latest leaf that it holds, and the tail
# that drives scan_out is a port register. Release 1.2.1 ended chain 3 on a
# VRF x register 43 ps after the mean arrival at SS, against 41.6 ps allowed
# at 833 ps. Each core_clk register on a port path that lies more than 15 ps
# from the mean, late at SS or early at FF, is moved to another net of its
# own branch within 30 um: below its own clock gate, so that its enable
# stays, or among the ungated nets. A gate's own output is left out, since a
# register there delayed the 35 others of its branch by 9 ps at SS. The
# smallest move that lands within 15 ps at both corners is taken, else the
# one nearest the mean, and a move that gains less than 5 ps or leaves over
# 40 ps of slew is undone. A late register moved earlier loses as much setup
# on its own inputs, which the repair below sees.
estimate_parasitics -placement
set slow_arrivals {}
set fast_arrivals {}
set clocked {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  set clocks [get_property $pin clocks]
  if {[$master isBlock] || [string match ICG* [$master getName]] || [llength $clocks] == 0
      || [get_name [lindex $clocks 0]] ne "core_clk"} {
    continue
  }
  set slow [pin_arrival $pin max]
  set fast [pin_arrival $pin min]
  if {$slow ne "" && $fast ne ""} {
    lappend slow_arrivals $slow
    lappend fast_arrivals $fast
    dict set clocked [get_full_name [$pin instance]] $pin
  }
}
set slow_mean [expr {[tcl::mathop::+ {*}$slow_arrivals] / double([llength $slow_arrivals])}]
set fast_mean [expr {[tcl::mathop::+ {*}$fast_arrivals] / double([llength $fast_arrivals])}]

set port_registers {}
set inputs {}
foreach port [get_ports -filter "direction==input"] {
  if {[get_name $port] ni {core_clk apb_clk scan_en}} {
    lappend inputs $port
  }
}
foreach end [get_fanout -from $inputs -flat -endpoints_only] {
  set name [get_full_name [$end instance]]
  if {[dict exists $clocked $name]} {
    dict set port_registers $name 1
  }
}
foreach start [get_fanin -to [get_ports -filter "direction==output"] -flat -startpoints_only] {
  if {[get_property $start is_register_clock]} {
    set name [get_full_name [$start instance]]
    if {[dict exists $clocked $name]} {
      dict set port_registers $name 1
    }
  }
}

set ungated {}
foreach net [ungated_nets $block core_clk] {
  dict set ungated [$net getName] 1
}
set ungated_candidates [tap_candidates [ungated_nets $block core_clk]]
set band 15
set moves {}
foreach name [dict keys $port_registers] {
  set pin [dict get $clocked $name]
  set slow_offset [expr {[pin_arrival $pin max] - $slow_mean}]
  set fast_offset [expr {[pin_arrival $pin min] - $fast_mean}]
  if {max(abs($slow_offset), abs($fast_offset)) <= $band} {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  set driver [net_driver $net]
  set driver_pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set slow_load [expr {[pin_arrival $pin max] - [pin_arrival $driver_pin max]}]
  set fast_load [expr {[pin_arrival $pin min] - [pin_arrival $driver_pin min]}]

  # its branch, from the clock gate above it down
  set top $net
  while {![dict exists $ungated [$top getName]]} {
    set above [net_driver $top]
    set master [[[$above getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      break
    }
    set top [[[$above getInst] findITerm A] getNet]
  }
  if {[dict exists $ungated [$top getName]]} {
    set candidates $ungated_candidates
  } else {
    set candidates [tap_candidates [nets_below $top]]
  }

  lassign [$inst getLocation] x y
  set best ""
  foreach candidate $candidates {
    lassign $candidate candidate_net candidate_inst slow fast
    lassign [$candidate_inst getLocation] candidate_x candidate_y
    if {$candidate_net eq $net || [string match ICG* [[$candidate_inst getMaster] getName]]
        || double(abs($candidate_x - $x) + abs($candidate_y - $y)) / $dbu > 30} {
      continue
    }
    set slow_error [expr {$slow + $slow_load - $slow_mean}]
    set fast_error [expr {$fast + $fast_load - $fast_mean}]
    set error [expr {max(abs($slow_error), abs($fast_error))}]
    set cost [expr {$error <= $band ? abs($slow_error - $slow_offset) : 1e6 + $error}]
    if {$best eq "" || $cost < $best_cost} {
      set best $candidate_net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    puts [format "cts: %s %+.1f ps at SS, %+.1f ps at FF, no net of its branch within reach" $name $slow_offset $fast_offset]
    continue
  }
  $iterm disconnect
  $iterm connect $best
  lappend moves [list $name $iterm $net [expr {max(abs($slow_offset), abs($fast_offset))}]]
  puts [format "cts: %s %+.1f ps at SS, %+.1f ps at FF, from %s to %s" $name $slow_offset $fast_offset \
    [$net getName] [$best getName]]
}
estimate_parasitics -placement
set undone 0
foreach move $moves {
  lassign $move name iterm net before
  set pin [dict get $clocked $name]
  set slow_offset [expr {[pin_arrival $pin max] - $slow_mean}]
  set fast_offset [expr {[pin_arrival $pin min] - $fast_mean}]
  set slew [get_property $pin slew_max]
  set verdict kept
  if {max(abs($slow_offset), abs($fast_offset)) > $before - 5 || $slew > 40} {
    $iterm disconnect
    $iterm connect $net
    incr undone
    set verdict "moved back"
  }
  puts [format "cts: %s now %+.1f ps at SS, %+.1f ps at FF, slew %.1f ps, %s" $name $slow_offset $fast_offset $slew $verdict]
}
if {$undone > 0} {
  estimate_parasitics -placement
}
puts "cts: [dict size $port_registers] port registers on core_clk, [llength $moves] moved, $undone moved back"

write_db $build_dir/cts/4_1_tree.odb

# constraints on the built tree
# The SDC is read again with the tree built, so that its port delays count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# repair
# Setup is repaired at SS and hold at FF, setup first by Vt and then with
# 10 ps in hand, since after the tree the placement estimate read the
# compact's routed setup at most 6.7 ps optimistic (slack correlation after
# the tree, release 1.4). Hold keeps 15 ps. The estimate read hold up to
# 17.5 ps optimistic there, which the repair after global route takes back,
# and 18 ps here doubled the hold buffers on the scan inputs (6,621 against
# 2,926).
# Shift adds no path of its own: the flow leaves scan_en free
# (free_scan_enable), so the scan paths into the SI pins are timed and
# repaired together with function.
repair_design
estimate_parasitics -placement
source [file join [file dirname [info script]] vt_swap.tcl]
swap_to_slvt 20 0.20
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -skip_last_gasp
estimate_parasitics -placement
# The banks' inputs lost 12 ps of hold from this estimate to the routed
# layout of release 1.1 (u_bank1 wd_in[4], repaired to 15 ps here and
# signed off at 2.8 ps), so their repair asks 10 ps more through an
# uncertainty on the banks' clock pins alone.
set_clock_uncertainty -hold 18 [get_pins u_bank_ctrl.u_bank*.u_ram/clk]
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# supply pins of the new cells
global_connect

write_db $build_dir/cts/4_cts.odb
