source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_enable.tcl]
read_db $build_dir/route/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
free_scan_enable
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-M7 0.25
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route/5_route.spef
}

# The SDC is read again on the extracted parasitics, so that its port
# budgets count from the register that sign-off takes as the mean.
read_sdc $::env(SDC_FILE)
free_scan_enable
set_propagated_clock [all_clocks]
set reports $build_dir/eco/reports
file mkdir $reports

# worst slack over every path group, in ps
proc worst_slack {corner side} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# violations left on the routed wires
set setup [worst_slack slow max]
set hold [worst_slack fast min]
puts [format "eco: before, setup %.1f ps at SS, hold %.1f ps at FF" $setup $hold]
if {$setup >= 0 && $hold >= 0} {
  puts "eco: nothing to fix"
  write_db $build_dir/eco/5_eco.odb
  exit
}

set block [ord::get_db_block]
set db [ord::get_db]

# setup by Vt swap
# An LVT cell and its SLVT twin share their layout, so the swap keeps every
# wire. Each pass takes the slowest LVT cell of each failing path, until
# setup is met or no LVT cell is left on the failing paths.
set swapped 0
for {set pass 0} {$pass < 30 && [worst_slack slow max] < 0} {incr pass} {
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max 0 \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set slowest ""
    set previous 0.0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set delay [expr {$arrival - $previous}]
      set previous $arrival
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [$db findMaster ${base}_ASAP7_75t_SL] eq "NULL"} {
        continue
      }
      if {$slowest eq "" || $delay > $slowest_delay} {
        set slowest $inst
        set slowest_delay $delay
        set slowest_twin ${base}_ASAP7_75t_SL
      }
    }
    if {$slowest ne ""} {
      dict set cells [$slowest getName] [list $slowest $slowest_twin]
    }
  }
  if {[dict size $cells] == 0} {
    break
  }
  dict for {name entry} $cells {
    lassign $entry inst twin
    $inst swapMaster [$db findMaster $twin]
    incr swapped
  }
}
puts [format "eco: %d cells to SLVT, setup %.1f ps at SS, hold %.1f ps at FF" \
  $swapped [worst_slack slow max] [worst_slack fast min]]

# hold by buffers
# Hold buffers need wires. The resizer removes the wires of every net that
# it touches, and the nets of new or moved cells lose theirs here. The
# router then works over the whole block again, which takes about as long
# as the first detailed route.
if {[worst_slack fast min] < 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin 5
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt
  check_placement -verbose
  global_connect

  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
      continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "eco: $moved cells new or moved"
  detailed_route \
    -output_drc $reports/eco_drc.rpt \
    -verbose 1
}

if {![design_is_routed]} {
  error "eco: some nets are not routed"
}

write_db $build_dir/eco/5_eco.odb
