# usage: [FLOORPLAN_ODB=...] [PLACED_ODB=...] openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/mmse_slot_compact"}]
set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$build_dir/floorplan/2_floorplan.odb"}]
set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$build_dir/place/3_place.odb"}]

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc master_area {block master} {
  return [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
}

proc is_physical {master} {
  return [expr {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}}]
}

source [file join [file dirname [info script]] spare_cells.tcl]

# starting utilization, cells and banks over the core of the floorplan
# The outline was sized for the design's cells, so the spares are left out
# of the binding figure and shown beside it.
foreach path [list $floorplan_odb $placed_odb] {
  if {![file readable $path]} {
    puts "FAIL input: $path cannot be read"
    exit 1
  }
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set block [[$floorplan_db getChip] getBlock]
set core [$block getCoreArea]
set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
set used 0.0
set spare_used 0.0
set spare_count 0
foreach inst [$block getInsts] {
  if {[spare_cell $inst]} {
    set spare_used [expr {$spare_used + [master_area $block [$inst getMaster]]}]
    incr spare_count
  } elseif {![is_physical [$inst getMaster]]} {
    set used [expr {$used + [master_area $block [$inst getMaster]]}]
  }
}
set start [expr {100 * $used / $core_area}]
# the level's target: 56% for the slot's outline, 62% for the compact slot
if {![info exists ::env(START_UTILIZATION_PCT)]} {
  puts "FAIL input: START_UTILIZATION_PCT, the level's starting utilization, is not set"
  exit 1
}
set target $::env(START_UTILIZATION_PCT)
verdict utilization_start [expr {abs($start - $target) <= 1.5}] \
  [format "%.1f%% at the floorplan, target %s +/- 1.5, %d spare cells (%.1f um2) left out, %.1f%% with them" \
    $start $target $spare_count $spare_used [expr {100 * ($used + $spare_used) / $core_area}]]

# the placed design
read_db $placed_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns $block [$die dx]]
set die_height [microns $block [$die dy]]

# outline
set aspect [expr {$die_width / $die_height}]
verdict outline [expr {abs($aspect - 1.3) <= 0.02 && [$die xMin] == 0 && [$die yMin] == 0}] \
  [format "die %.3f x %.3f um, %.3f:1" $die_width $die_height $aspect]

# Fill and decap take every free site of a finished layout, so they are
# left out of the count.
set spares [spare_cells $block]
set used 0.0
set spare_used 0.0
set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match -nocase *DECAP* [$master getName]]} {
    continue
  }
  if {[dict exists $spares [$inst getName]]} {
    set spare_used [expr {$spare_used + [master_area $block $master]}]
    continue
  }
  set used [expr {$used + [master_area $block $master]}]
}
set placed [expr {100 * $used / $core_area}]
verdict utilization_placed [expr {$placed <= 70}] \
  [format "%.1f%% with taps and repair, limit 70, %d spare cells (%.1f um2) left out, %.1f%% with them" \
    $placed [dict size $spares] $spare_used [expr {100 * ($used + $spare_used) / $core_area}]]

# spare cells, each isolated on its cluster's ties
set isolation [spare_isolation $spares]
set problems [dict get $isolation problems]
verdict spare_isolation [expr {[llength $problems] == 0}] \
  "[spare_summary $isolation], [expr {[llength $problems] ? [spare_fault_text $isolation] : "all isolated"}]"

# banks
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_bank(\d)} [$inst getName] -> bank]} {
    dict set banks $bank $inst
  }
}
verdict bank_count [expr {[lsort [dict keys $banks]] eq {0 1 2 3}}] "banks [lsort [dict keys $banks]]"

set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set north_edges {}
set south_edges {}
dict for {bank inst} $banks {
  set box [$inst getBBox]
  set name "B$bank"
  set west [expr {$bank % 2 == 0}]
  set north [expr {$bank < 2}]

  set orient [$inst getOrient]
  set wanted [expr {$west ? "MY" : "R0"}]
  verdict ${name}_orientation [expr {$orient eq $wanted}] "$orient, pin edge to the lanes needs $wanted"

  set side_ok [expr {$west ? [$box xMax] < $centre_x : [$box xMin] > $centre_x}]
  if {$north} {
    set flush [expr {[$box yMax] == [$core yMax]}]
    lappend north_edges [$box yMin]
  } else {
    set flush [expr {[$box yMin] == [$core yMin]}]
    lappend south_edges [$box yMax]
  }
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]}]
  verdict ${name}_position [expr {$side_ok && $flush && $inside}] \
    [format "%.3f %.3f .. %.3f %.3f, %s column, flush with the %s core edge" \
      [microns $block [$box xMin]] [microns $block [$box yMin]] [microns $block [$box xMax]] \
      [microns $block [$box yMax]] [expr {$west ? "west" : "east"}] [expr {$north ? "north" : "south"}]]

  # M4 pins on tracks at 0.012 + k * 0.048 um, so the origin is on a 0.048 um step
  set track_ok [expr {[$box yMin] % 48 == 0 && [$box xMin] % 1 == 0}]
  verdict ${name}_grid [expr {$track_ok && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "placement [$inst getPlacementStatus], origin on the manufacturing grid and M4 tracks"

  set halo [$inst getHalo]
  set halo_ok [expr {$halo ne "NULL" && [$halo xMin] >= 2 * $dbu && [$halo yMin] >= 2 * $dbu \
    && [$halo xMax] >= 2 * $dbu && [$halo yMax] >= 2 * $dbu}]
  set keep_out [odb::Rect x [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - 2 * $dbu}] \
    [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]]
  set intruders 0
  set x0 [expr {[$box xMin] - 2 * $dbu}]
  set y0 [expr {[$box yMin] - 2 * $dbu}]
  set x1 [expr {[$box xMax] + 2 * $dbu}]
  set y1 [expr {[$box yMax] + 2 * $dbu}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      incr intruders
    }
  }
  verdict ${name}_halo [expr {$halo_ok && $intruders == 0}] "2 um halo, $intruders rows inside it"

  # half-density band in front of the pin edge
  set band_ok 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage getMaxDensity] > 50 || [$area getDX] < 4.5 * $dbu} {
      continue
    }
    set covers [expr {[$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]}]
    if {$west} {
      set facing [expr {[$area xMin] >= [$box xMax] && [$area xMin] <= [$box xMax] + 2 * $dbu}]
    } else {
      set facing [expr {[$area xMax] <= [$box xMin] && [$area xMax] >= [$box xMin] - 2 * $dbu}]
    }
    if {$covers && $facing} {
      set band_ok 1
    }
  }
  verdict ${name}_band $band_ok "half-density band of 4.5 um or more in front of the pin edge"
}
if {[llength $north_edges] == 2 && [llength $south_edges] == 2} {
  set channel [microns $block [expr {[lindex [lsort -integer $north_edges] 0] - [lindex [lsort -integer $south_edges] end]}]]
  verdict channel [expr {$channel >= 15}] [format "%.2f um between the north and south banks, 15 at least" $channel]
}

# pins by edge, on M2 to M7
set misplaced {}
set bad_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name (no pin)"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < 2 || $level > 7} {
        lappend bad_layers "$name [[$box getTechLayer] getName]"
      }
      if {[string match gram_* $name]} {
        set ok [expr {[$box xMin] == [$die xMin]}]
      } elseif {[string match sol_* $name]} {
        set ok [expr {[$box xMax] == [$die xMax]}]
      } else {
        set ok [expr {[$box yMax] == [$die yMax]}]
      }
      if {!$ok} {
        lappend misplaced $name
      }
    }
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  "gram_* west, sol_* east, the rest north; [llength $misplaced] off their edge [lrange $misplaced 0 4]"
verdict pin_layers [expr {[llength $bad_layers] == 0}] "[llength $bad_layers] pins outside M2 to M7 [lrange $bad_layers 0 4]"

# routing layers and supply
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
verdict routing_layers [expr {$min_layer == 2 && $max_layer == 7}] "signal routing on levels $min_layer to $max_layer, M2 to M7 wanted"

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        incr unconnected
      }
    }
  }
}
set supply_pins {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  if {[lsort -unique $layers] ne {M9} || [$net getSWires] eq ""} {
    lappend supply_pins $net_name
  }
}
verdict supply [expr {$unconnected == 0 && [llength $supply_pins] == 0}] \
  "$unconnected supply pins off VDD/VSS, block pins only on M9 for every net: [expr {[llength $supply_pins] == 0 ? "yes" : "no, $supply_pins"}]"

# bank supply pins, M4 rails met by M5 straps through vias inside the bank
set rail_vias [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "M4"} {
        dict lappend rail_vias $net_name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
}
dict for {bank inst} $banks {
  set box [$inst getBBox]
  set counts {}
  foreach net_name {VDD VSS} {
    set count 0
    if {[dict exists $rail_vias $net_name]} {
      foreach point [dict get $rail_vias $net_name] {
        lassign $point x y
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          incr count
        }
      }
    }
    lappend counts $count
  }
  verdict B${bank}_supply [expr {[lindex $counts 0] > 0 && [lindex $counts 1] > 0}] \
    "[lindex $counts 0] VDD and [lindex $counts 1] VSS vias from the M4 rails to the grid"
}

# scan chains
# Each chain is traced from its scan_in port through buffers and inverters
# to the next SI pin, and so on to a scan_out port. Clocks and scan_en are
# traced back to their port through buffers and clock gates.
proc through_buffers {net} {
  set inputs {}
  set ports {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return [list $inputs $ports]
}

proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

set scan_flops [dict create]
set spare_scan_flops 0
set changed_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[dict exists $spares [$inst getName]]} {
      incr spare_scan_flops
      continue
    }
    if {[changed_cell $inst]} {
      incr changed_flops
      continue
    }
    dict set scan_flops [$inst getName] 0
  }
}
set spares_on_chains {}
set chains_ok 0
for {set chain 0} {$chain < 8} {incr chain} {
  set wanted_clock [expr {$chain < 7 ? "core_clk" : "apb_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  set end ""
  set problem ""
  set chain_spares {}
  while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
    lassign [through_buffers $net] inputs ports
    if {[llength $inputs] == 1} {
      set inst [[lindex $inputs 0] getInst]
      set name [$inst getName]
      if {[dict exists $spares $name]} {
        if {$name in $chain_spares} {
          set problem "$name reached twice"
          break
        }
        lappend chain_spares $name
        set net [[$inst findITerm QN] getNet]
        continue
      }
      if {[dict get $scan_flops $name] > 0} {
        set problem "$name reached twice"
        break
      }
      dict incr scan_flops $name
      lappend clocks [source_port [[$inst findITerm CLK] getNet]]
      set last $name
      incr length
      set net [[$inst findITerm QN] getNet]
    } elseif {[llength $inputs] == 0} {
      set scan_ports [lsearch -all -inline [lmap port $ports {$port getName}] scan_out*]
      if {[llength $scan_ports] == 1} {
        set end [lindex $scan_ports 0]
      } else {
        set problem "no SI pin and [llength $scan_ports] scan outputs after $last"
      }
      break
    } else {
      set problem "[llength $inputs] SI pins and [llength $ports] ports after [expr {$last eq "" ? "scan_in\[$chain\]" : $last}]"
      break
    }
  }
  if {[llength $chain_spares] > 0} {
    lappend spares_on_chains {*}$chain_spares
    set problem [string trim "$problem through spare [join $chain_spares {, }]"]
  }
  set clocks [lsort -unique $clocks]
  set ok [expr {$problem eq "" && $end eq "scan_out\[$chain\]" && $clocks eq [list $wanted_clock] \
    && ![string match *sync_stage1* $last]}]
  if {$ok} {
    incr chains_ok
  }
  verdict scan_chain_$chain $ok "$length registers on [join $clocks {, }], ends at [expr {$end eq "" ? "nothing" : $end}] after $last $problem"
}
set unstitched 0
dict for {name count} $scan_flops {
  if {$count != 1} {
    incr unstitched
  }
}
verdict scan_chains [expr {$chains_ok == 8 && $unstitched == 0 && [llength $spares_on_chains] == 0}] \
  "$chains_ok of 8 chains whole and pure, [dict size $scan_flops] scan registers, $unstitched in no chain, $spare_scan_flops spare flops left out, [llength $spares_on_chains] of them on a chain, $changed_flops flops of a metal-only change left out"

source [file join [file dirname [info script]] bank_gates.tcl]

set scan_enable_loads 0
set loose_enables 0
set bank_gates 0
set loose_bank_gates {}
set spare_enables 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    if {[dict exists $spares [$inst getName]]} {
      incr spare_enables
      continue
    }
    if {[changed_cell $inst]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    if {[string match ICG* $master] && [bank_gate $inst]} {
      if {[tied_low $net]} {
        incr bank_gates
      } else {
        lappend loose_bank_gates [$inst getName]
      }
      continue
    }
    set port [source_port $net]
    if {$port ne "scan_en"} {
      incr loose_enables
    }
    incr scan_enable_loads
  }
}
# scan_en tree, held by case analysis in both modes and so never timed by
# sign-off, must still be buffered for its slew
set widest 0
set levels 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend next [[$inst getFirstOutput] getNet]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  if {[llength $next] > 0} {
    incr levels
  }
  set nets $next
}
verdict scan_enable [expr {$loose_enables == 0 && $widest <= 64}] \
  "$scan_enable_loads SE pins, $loose_enables not driven from scan_en, tree of $levels levels with at most $widest loads a net (64 allowed), $spare_enables spare SE pins left out"
set bank_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr bank_count
  }
}
verdict bank_gate_test_enable [expr {[llength $loose_bank_gates] == 0 && $bank_gates == $bank_count}] \
  "$bank_gates bank gates with SE tied low for $bank_count banks[expr {[llength $loose_bank_gates] ? ", SE not tied low: [join $loose_bank_gates {, }]" : ""}]"

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
