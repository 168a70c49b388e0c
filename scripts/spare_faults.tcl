# usage: ODB=build/mmse_slot/cts/4_cts.odb [OUT_DIR=build/owncheck] [CLUSTER=c3_r2] \
#          openroad -no_init -no_splash -exit scripts/spare_faults.tcl

source [file join [file dirname [info script]] spare_cells.tcl]

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "spare_faults: FAIL, no readable database in ODB"
  exit 1
}
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/owncheck"}]
set cluster [expr {[info exists ::env(CLUSTER)] ? $::env(CLUSTER) : "c3_r2"}]
file mkdir $out_dir
set stem [file rootname [file tail $::env(ODB)]]

proc find {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare_faults: no instance $name"
  }
  return $inst
}

# Connections of a dont_touch cell or net are refused by odb, so the fault
# clears the flag, makes its change and sets the flag again.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set nets [list $net [$iterm getNet]]
  set touched [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set flags {}
  foreach other $nets {
    if {$other ne "NULL"} {
      dict set flags $other [$other isDoNotTouch]
      $other setDoNotTouch 0
    }
  }
  if {$net eq "NULL"} {
    $iterm disconnect
  } else {
    $iterm connect $net
  }
  dict for {other flag} $flags {
    $other setDoNotTouch $flag
  }
  $inst setDoNotTouch $touched
}

proc clock_port {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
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

# The design scan flop nearest a spare whose clock comes from core_clk and
# whose SI is driven straight from another scan flop's QN.
proc design_flop_near {block spare} {
  lassign [$spare getLocation] x y
  set best ""
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [spare_cell $inst]} {
      continue
    }
    set scan_net [[$inst findITerm SI] getNet]
    if {$scan_net eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [$scan_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[$driver getMTerm] getName] ne "QN" || [spare_cell [$driver getInst]]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    if {[clock_port [[$inst findITerm CLK] getNet]] ne "core_clk"} {
      continue
    }
    set best $inst
    set best_distance $distance
  }
  if {$best eq ""} {
    error "spare_faults: no design scan flop near [$spare getName]"
  }
  return $best
}

proc write_fault {name db detail} {
  global out_dir stem
  set path [file join $out_dir ${stem}_$name.odb]
  odb::write_db $db $path
  odb::dbDatabase_destroy $db
  puts "spare_faults: $path, $detail"
}

proc fresh_copy {} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env(ODB)
  return $db
}

# spare flop on a core_clk leaf net and in a chain
set db [fresh_copy]
set block [[$db getChip] getBlock]
set spare [find $block ecospare_${cluster}_sdfhx1_1]
set flop [design_flop_near $block $spare]
set leaf [[$flop findITerm CLK] getNet]
set scan_net [[$flop findITerm SI] getNet]
reconnect [$spare findITerm CLK] $leaf
reconnect [$spare findITerm SI] $scan_net
set spliced [odb::dbNet_create $block [$spare getName]_scan_out]
reconnect [$spare findITerm QN] $spliced
reconnect [$flop findITerm SI] $spliced
write_fault spare_flop_on_clock $db \
  "[$spare getName] clocked from [$leaf getName] and spliced into the chain ahead of [$flop getName]"

# spare gate output loading a design pin
set db [fresh_copy]
set block [[$db getChip] getBlock]
set spare [find $block ecospare_${cluster}_nand2xp5_1]
set flop [design_flop_near $block $spare]
set driven [odb::dbNet_create $block [$spare getName]_out]
reconnect [$spare findITerm Y] $driven
reconnect [$flop findITerm D] $driven
write_fault spare_gate_loaded $db "[$spare getName]/Y drives [$flop getName]/D"

# spare input on a design net
set db [fresh_copy]
set block [[$db getChip] getBlock]
set spare [find $block ecospare_${cluster}_invx1_1]
set flop [design_flop_near $block $spare]
set design_net [[$flop findITerm D] getNet]
reconnect [$spare findITerm A] $design_net
write_fault spare_input_on_design_net $db "[$spare getName]/A on [$design_net getName], the D net of [$flop getName]"

# spare clock gate between a core_clk leaf net and a design flop
set db [fresh_copy]
set block [[$db getChip] getBlock]
set spare [find $block ecospare_${cluster}_icgx1_1]
set flop [design_flop_near $block $spare]
set leaf [[$flop findITerm CLK] getNet]
set gated [odb::dbNet_create $block [$spare getName]_clock]
reconnect [$spare findITerm CLK] $leaf
reconnect [$spare findITerm GCLK] $gated
reconnect [$flop findITerm CLK] $gated
write_fault spare_gate_on_clock $db "[$spare getName] fed from [$leaf getName] clocks [$flop getName]"

# design flop renamed into the spare prefix
set db [fresh_copy]
set block [[$db getChip] getBlock]
set spare [find $block ecospare_${cluster}_sdfhx1_1]
set flop [design_flop_near $block $spare]
set old_name [$flop getName]
$flop rename ecospare_${cluster}_sdfhx1_3
write_fault design_flop_renamed $db "$old_name renamed [$flop getName]"

# spare flop renamed out of the prefix, into the stream output's spare_* names
set db [fresh_copy]
set block [[$db getChip] getBlock]
set spare [find $block ecospare_${cluster}_sdfhx1_2]
set old_name [$spare getName]
$spare rename u_stream_out.spare_data_extra
write_fault spare_renamed_out $db "$old_name renamed [$spare getName]"
