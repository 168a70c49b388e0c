# usage: ODB=build/mmse_slot/place/3_place.odb [SLVT_LIMIT_PCT=28] openroad -no_init -no_splash -exit scripts/check_vt.tcl

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "check_vt: FAIL, no readable database in ODB"
  exit 1
}
set limit_pct 28
if {[info exists ::env(SLVT_LIMIT_PCT)]} {
  set limit_pct $::env(SLVT_LIMIT_PCT)
}

read_db $::env(ODB)
set block [ord::get_db_block]
puts "check_vt: read $::env(ODB), block [$block getName]"

source [file join [file dirname [info script]] spare_cells.tcl]
set spares [spare_cells $block]
set isolation [spare_isolation $spares]
puts "check_vt: [spare_summary $isolation] set apart"

# sort the instances
# Fill, decap, tap and endcap cells carry a Vt implant but no logic, so the
# binding count leaves them out, as the placed cell count of sign-off does.
# Macros have no Vt flavour and are left out of both counts. Spares are
# counted apart, since they hold no logic until an ECO takes them.
set logic {}
set spare_flavours {}
set physical {}
set macros 0
set unplaced 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $name -> vt]} {
    lappend unknown $name
    continue
  }
  if {[dict exists $spares [$inst getName]]} {
    dict incr spare_flavours $vt
    continue
  }
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    set kind [expr {[string match DECAP* $name] ? "decap" : "fill"}]
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[string match ENDCAP* $type]} {
    set kind endcap
  } elseif {$type eq "CORE_ANTENNACELL"} {
    set kind antenna
  } else {
    dict incr logic $vt
    continue
  }
  dict incr physical $vt
  dict incr physical_kinds $kind
}

if {[llength $unknown] > 0} {
  puts "check_vt: FAIL, [llength $unknown] placed cells of no known Vt flavour, such as [lindex [lsort -unique $unknown] 0]"
  exit 1
}

# shares
set flavours {SL SLVT L LVT R RVT SRAM SRAM}
set logic_total 0
set all_total 0
set figures {}
foreach {tag label} $flavours {
  set count [expr {[dict exists $logic $tag] ? [dict get $logic $tag] : 0}]
  set extra [expr {[dict exists $physical $tag] ? [dict get $physical $tag] : 0}]
  incr logic_total $count
  incr all_total [expr {$count + $extra}]
  lappend figures "$label $count"
}
if {$logic_total == 0} {
  puts "check_vt: FAIL, no placed standard cell in the database"
  exit 1
}
set slvt [expr {[dict exists $logic SL] ? [dict get $logic SL] : 0}]
set slvt_all [expr {$slvt + ([dict exists $physical SL] ? [dict get $physical SL] : 0)}]
set share [expr {100.0 * $slvt / $logic_total}]
set share_all [expr {100.0 * $slvt_all / $all_total}]

set left_out "$macros macros"
if {[info exists physical_kinds]} {
  dict for {kind count} $physical_kinds {
    append left_out ", $count $kind"
  }
}
if {$unplaced > 0} {
  append left_out ", $unplaced unplaced cells"
}
append left_out ", [dict size $spares] spare cells"
if {[dict size $spare_flavours] > 0} {
  append left_out " ([join [lmap {tag count} $spare_flavours {set _ "$count [dict get {SL SLVT L LVT R RVT SRAM SRAM} $tag]"}] {, }])"
}
puts "check_vt: left out of the cell count: $left_out"
puts "check_vt: cells by flavour: [join $figures {, }]"
puts [format "check_vt: SLVT %d of %d cells (%.2f%%), fill, decap, tap and spare cells excluded" $slvt $logic_total $share]
puts [format "check_vt: SLVT %d of %d cells (%.2f%%), fill, decap and tap cells included, spare cells excluded" $slvt_all $all_total $share_all]

set failed [spare_verdict check_vt $spares $isolation]
if {$share > $limit_pct} {
  puts [format "check_vt: FAIL, SLVT share %.2f%% is over the limit of %s%%" $share $limit_pct]
  exit 1
}
puts [format "check_vt: PASS, SLVT share %.2f%% is within the limit of %s%%" $share $limit_pct]
exit $failed
