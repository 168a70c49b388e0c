# usage: ODB=build/mmse_slot/place/3_place.odb [GATED_LIMIT_PCT=85] [LIB_FILES="..."] [UNGATED_LIST=file] \
#          openroad -no_init -no_splash -exit scripts/check_gating.tcl

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "check_gating: FAIL, no readable database in ODB"
  exit 1
}
set limit_pct 85
if {[info exists ::env(GATED_LIMIT_PCT)]} {
  set limit_pct $::env(GATED_LIMIT_PCT)
}

read_db $::env(ODB)
set block [ord::get_db_block]

# The Liberty views only tell flops from latches and clock gates, so any
# corner serves.
source [file join [file dirname [info script]] read_libs.tcl]
set lib_files [read_corner_libs SS]
puts "check_gating: read $::env(ODB), block [$block getName], [llength $lib_files] Liberty files"

source [file join [file dirname [info script]] spare_cells.tcl]
set spares [spare_cells $block]
set isolation [spare_isolation $spares]
puts "check_gating: [spare_summary $isolation] set apart"

# Walks from a clock pin up the clock net through buffers and inverters, and
# gives the first clock gate, port or other cell found there. A spare clock
# gate gates no design flop, even when a fault puts one on the tree.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return {undriven ""}
    }
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {undriven ""}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {[spare_cell $inst]} {
        return [list "spare gate" [$inst getName]]
      }
      return [list gate [$inst getName]]
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      return [list other $master]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {other loop}
}

# A gate whose enable is tied high, or left open, gates nothing.
proc gate_is_live {inst} {
  set net [[$inst findITerm ENA] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return [expr {[[[$candidate getInst] getMaster] getType] ne "CORE_TIEHIGH"}]
    }
  }
  return 0
}

# trace every flop
set flops 0
set gated 0
set dead_gates {}
set ungated {}
set sources {}
set spare_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $spares [$inst getName]]} {
    incr spare_flops
    continue
  }
  incr flops
  lassign [clock_source $iterm] kind name
  if {$kind eq "gate"} {
    if {![dict exists $sources $name]} {
      dict set sources $name [gate_is_live [$block findInst $name]]
    }
    if {[dict get $sources $name]} {
      incr gated
      continue
    }
    lappend dead_gates $name
    set kind "dead gate"
  }
  # the module is the part ahead of the first hierarchy divider
  set flop [string map {\\ ""} [$inst getName]]
  if {![regexp {^([^/]+)/} $flop -> prefix] && ![regexp {^([^.]+)\.} $flop -> prefix]} {
    set prefix "(top)"
  }
  dict lappend ungated $prefix [list $flop $kind $name]
}

if {$flops == 0} {
  puts "check_gating: FAIL, no flop found in the database"
  exit 1
}

# ungated flops by module
set list_file ""
if {[info exists ::env(UNGATED_LIST)]} {
  set list_file [open $::env(UNGATED_LIST) w]
}
dict for {prefix entries} $ungated {
  set reasons {}
  foreach entry $entries {
    lassign $entry flop kind name
    dict incr reasons $kind
    if {$list_file ne ""} {
      puts $list_file "$flop $kind $name"
    }
  }
  set examples [lrange [lmap entry $entries {lindex $entry 0}] 0 2]
  puts "check_gating: ungated in $prefix: [llength $entries] ([join [lmap {kind count} $reasons {set _ "$count from $kind"}] {, }]), such as [join $examples {, }]"
}
if {$list_file ne ""} {
  close $list_file
  puts "check_gating: every ungated flop is listed in $::env(UNGATED_LIST)"
}
if {[llength $dead_gates] > 0} {
  puts "check_gating: clock gates with a constant or open enable: [join [lsort -unique $dead_gates] {, }]"
}

set share [expr {100.0 * $gated / $flops}]
set live [llength [lsearch -all [dict values $sources] 1]]
puts [format "check_gating: %d of %d flops behind %d live clock gates (%.2f%%), %d spare flops left out" \
  $gated $flops $live $share $spare_flops]

set failed [spare_verdict check_gating $spares $isolation]
if {$share < $limit_pct} {
  puts [format "check_gating: FAIL, %.2f%% of flops gated, below the limit of %s%%" $share $limit_pct]
  exit 1
}
puts [format "check_gating: PASS, %.2f%% of flops gated, at least %s%%" $share $limit_pct]
exit $failed
