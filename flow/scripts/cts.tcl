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

# banks off the tree
# The tree builder would put the four banks on a macro tree of their own,
# balanced apart from the registers. Their clock pins are taken off the
# clock net here and hung on the register tree once it is built.
set bank_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend bank_clocks $pin
    $pin disconnect
  }
}

# trees
# core_clk starts at its pin at the north centre, and the clock gates are
# sinks of its top tree, each with its own tree below it. apb_clk gets its
# own small tree.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# Follows a clock from its port through buffers and inverters, never
# through a clock gate, and returns the nets that reach a clock gate or a
# register clock pin directly.
proc ungated_leaf_nets {block port} {
  set leaves {}
  set front [list [[$block findBTerm $port] getNet]]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
          set output [[$inst getFirstOutput] getNet]
          if {$output ne "NULL" && $output ne $net} {
            lappend next $output
          }
        } else {
          set leaf 1
        }
      }
      if {$leaf} {
        lappend leaves $net
      }
    }
    set front $next
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# banks on the register tree
# Each bank clock pin joins the ungated leaf net whose buffer is nearest,
# so the bank is clocked at about the latency of the clock gates that feed
# its own port registers.
set leaves [ungated_leaf_nets $block core_clk]
foreach pin $bank_clocks {
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach net $leaves {
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "cts: %s clock on %s, buffer %.1f um away" [[$pin getInst] getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

# far register sinks
# The tree builder can hang a few registers directly on a net of the tree
# whose buffer is tens of um away. On the first such tree, four of them saw
# 95 ps of clock slew at TT against a limit of 60 ps. Registers over 60 ps
# at SS, as the placement estimate gives it, get a buffer beside them, one
# for each group within 20 um of each other on one net, and the repair below
# then sees their new arrival.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_slew_limit 60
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
# Setup is repaired at SS and hold at FF. Hold keeps 15 ps in hand for the
# difference between estimated and extracted wires: the first pass to GDS
# lost 6 ps of hold from global route to detailed route. Shift adds no path
# of its own: the flow leaves scan_en free (free_scan_enable), so the scan
# paths into the SI pins are timed and repaired together with function.
repair_design
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
estimate_parasitics -placement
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
