set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock tree above a net
# Each entry is a net and the early clock arrival at its driver, leaf first.
proc clock_ancestors {block net} {
  set path {}
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      lappend path [list [$net getName] 0.0]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set pin [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]
    lappend path [list [$net getName] [get_property $pin arrival_min_rise]]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

# Follows a net back through buffers to the scan flop or port that drives it.
proc scan_source {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[$driver findITerm SI] ne "NULL"} {
      return [$driver getName]
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# A repair buffer that feeds one SI alone moves with it, so that it keeps
# its load.
proc scan_entry {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} {
      return $iterm
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $iterm
    }
    set input [$driver findITerm A]
    if {[llength [[$input getNet] getBTerms]] > 0} {
      return $iterm
    }
    set iterm $input
  }
  return $iterm
}

# chains as stitched
set chain_file [open $build_dir/place/scan_chains.txt]
set chains [dict create]
while {[gets $chain_file line] >= 0} {
  lassign [split $line " "] chain name
  dict lappend chains $chain $name
}
close $chain_file

# modelled hold skew between two leaf nets
# The late clock arrival at FF is about 1.16 times the early one, from the
# SDC's derates and the larger late slews. Only the part of the capture
# clock path below the nets that both share counts, as clock reconvergence
# pessimism removal takes back the rest.
set ::scan_late_ratio 1.16
set ::scan_clock_paths [dict create]
set ::scan_link_skews [dict create]
proc link_skew {launch capture} {
  set key "$launch $capture"
  if {[dict exists $::scan_link_skews $key]} {
    return [dict get $::scan_link_skews $key]
  }
  set capture_path [dict get $::scan_clock_paths $capture]
  set capture_arrivals [dict create]
  foreach entry $capture_path {
    dict set capture_arrivals {*}$entry
  }
  set common 0.0
  foreach entry [dict get $::scan_clock_paths $launch] {
    if {[dict exists $capture_arrivals [lindex $entry 0]]} {
      set common [lindex $entry 1]
      break
    }
  }
  set launch_arrival [lindex [dict get $::scan_clock_paths $launch] 0 1]
  set capture_arrival [lindex $capture_path 0 1]
  set skew [expr {$capture_arrival - $launch_arrival + ($::scan_late_ratio - 1) * ($capture_arrival - $common)}]
  dict set ::scan_link_skews $key $skew
  return $skew
}

set record [open $build_dir/cts/scan_chains.txt w]
set total_before 0.0
set total_after 0.0
dict for {chain names} [lsort -stride 2 -integer -index 0 [dict get $chains]] {

  # units
  # A synchronizer's second stage takes its SI from its own D net and stays
  # behind its first stage.
  set units {}
  set previous ""
  set wire_before 0.0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan reorder: $name of chain $chain is not in the database"
    }
    set scan_net [[$inst findITerm SI] getNet]
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    if {$scan_net eq [[$inst findITerm D] getNet]} {
      if {$previous eq ""} {
        error "scan reorder: chain $chain starts on the second stage $name"
      }
      lset units end 1 $inst
      set previous $name
      continue
    }
    set source [scan_source $scan_net]
    if {$previous eq ""} {
      if {$source ne "scan_in\[$chain\]"} {
        error "scan reorder: chain $chain starts at $name, whose SI comes from '$source'"
      }
      set chain_input [[scan_entry [$inst findITerm SI]] getNet]
    } else {
      if {$source ne [[$block findInst $previous] getName]} {
        error "scan reorder: $name of chain $chain follows '$source', not $previous"
      }
      lassign [[$block findInst $previous] getLocation] previous_x previous_y
      set wire_before [expr {$wire_before + abs($x - double($previous_x) / $dbu) + abs($y - double($previous_y) / $dbu)}]
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $::scan_clock_paths $leaf]} {
      dict set ::scan_clock_paths $leaf [clock_ancestors $block [[$inst findITerm CLK] getNet]]
    }
    lappend units [list $inst $inst $x $y $leaf [scan_entry [$inst findITerm SI]]]
    set previous $name
  }

  # load that leads to scan_out
  set tail [$block findInst $previous]
  set tail_net [[$tail findITerm QN] getNet]
  set output_load ""
  foreach bterm [$tail_net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} {
      set output_load $bterm
    }
  }
  # Timing repair may put a buffer ahead of the port's own buffer.
  foreach iterm [$tail_net getITerms] {
    set inst [$iterm getInst]
    for {set depth 0} {$depth < 4 && [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {incr depth} {
      set buffered [[$inst getFirstOutput] getNet]
      foreach bterm [$buffered getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set output_load $iterm
        }
      }
      set loads {}
      foreach load [$buffered getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set inst [[lindex $loads 0] getInst]
    }
  }
  if {$output_load eq ""} {
    error "scan reorder: chain $chain does not end on scan_out\[$chain\] after $previous"
  }

  # Each flop drives the chain from the net that its old successor took,
  # the QN net or a repair buffer behind it, so that the load on its QN
  # stays as placement repair left it.
  set count [llength $units]
  for {set index 0} {$index < $count} {incr index} {
    if {$index + 1 < $count} {
      lset units $index 6 [[lindex $units $index+1 5] getNet]
    } else {
      lset units $index 6 [$output_load getNet]
    }
  }

  # leaf groups
  # The flops of a leaf net are taken nearest first, from the one at the
  # low end of their longer side.
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [lindex $unit 4] $unit
  }
  dict for {leaf members} $groups {
    set xs [lmap unit $members {lindex $unit 2}]
    set ys [lmap unit $members {lindex $unit 3}]
    set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set members [lsort -real -index [expr {$x_span >= $y_span ? 2 : 3}] $members]
    set path [list [lindex $members 0]]
    set members [lrange $members 1 end]
    while {[llength $members] > 0} {
      lassign [lindex $path end] - - last_x last_y
      set nearest 0
      set nearest_distance ""
      set index 0
      foreach unit $members {
        set distance [expr {abs([lindex $unit 2] - $last_x) + abs([lindex $unit 3] - $last_y)}]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
        incr index
      }
      lappend path [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
    }
    dict set groups $leaf $path
  }

  # walk
  # A link between two clock gates' trees loses 10 to 15 ps of hold at FF to
  # the uncommon clock path, against the 30 ps that clock-to-Q gives, and
  # was buffered by hold repair. From the scan_in pin, the next group is
  # therefore the one with the least distance plus 5 um for each ps by
  # which its capture clock would trail the launch.
  set skew_weight 5.0
  set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set here_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set here_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set here_leaf ""
  set order {}
  set left [dict keys $groups]
  while {[llength $left] > 0} {
    set best ""
    foreach leaf $left {
      set members [dict get $groups $leaf]
      set penalty 0.0
      if {$here_leaf ne ""} {
        set penalty [expr {$skew_weight * max(0.0, [link_skew $here_leaf $leaf])}]
      }
      foreach end {0 end} {
        set unit [lindex $members $end]
        set cost [expr {abs([lindex $unit 2] - $here_x) + abs([lindex $unit 3] - $here_y) + $penalty}]
        if {$best eq "" || $cost < $best_cost} {
          set best $leaf
          set best_cost $cost
          set best_end $end
        }
      }
    }
    set members [dict get $groups $best]
    if {$best_end eq "end"} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set here_x [lindex $members end 2]
    set here_y [lindex $members end 3]
    set here_leaf $best
    set left [lsearch -all -inline -exact -not $left $best]
  }

  # stitching
  set net $chain_input
  set same_leaf 0
  set crossing 0
  set wire_after 0.0
  set previous_unit ""
  foreach unit $order {
    lassign $unit head tail x y leaf entry
    if {[$entry getNet] ne $net} {
      $entry disconnect
      $entry connect $net
    }
    if {$previous_unit ne ""} {
      lassign $previous_unit - - previous_x previous_y previous_leaf
      set wire_after [expr {$wire_after + abs($x - $previous_x) + abs($y - $previous_y)}]
      if {$previous_leaf eq $leaf} {
        incr same_leaf
      } elseif {[link_skew $previous_leaf $leaf] > 0} {
        incr crossing
      }
    }
    puts $record "$chain [$head getName]"
    if {$tail ne $head} {
      puts $record "$chain [$tail getName]"
    }
    set net [lindex $unit 6]
    set previous_unit $unit
  }
  if {$net ne [$output_load getNet]} {
    $output_load disconnect
    $output_load connect $net
  }
  set total_before [expr {$total_before + $wire_before}]
  set total_after [expr {$total_after + $wire_after}]
  puts [format "scan reorder: chain %d, %d flops in %d units on %d leaf nets, %d links on one leaf net, %d later capture clocks, chain wire %.0f um (was %.0f um)" \
    $chain [llength $names] [llength $units] [dict size $groups] $same_leaf $crossing $wire_after $wire_before]
}
close $record
puts [format "scan reorder: chain wire %.0f um in all (was %.0f um)" $total_after $total_before]
