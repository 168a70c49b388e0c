source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/place/3_1_global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock of a register
# The clock pin is traced back through clock gates, buffers and inverters
# to the port that drives it.
proc clock_port {net} {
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

# output of a first synchronizer stage, through one inverter at most
proc loads_through_inverter {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
        foreach load [[[$inst getFirstOutput] getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads $load
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# scan registers by clock
# A first synchronizer stage is stitched as a pair with its own second
# stage, whose SI takes the same net as its D. The first stage then drives
# nothing new and no chain can end on it.
set domains [dict create core_clk {} apb_clk {}]
set second_stage [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match *sync_stage1* [$inst getName]]} {
    foreach load [loads_through_inverter [[$inst findITerm QN] getNet]] {
      if {[[$load getMTerm] getName] eq "D" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
        dict set second_stage [$inst getName] [$load getInst]
      }
    }
  }
}
set paired [dict create]
dict for {first second} $second_stage {
  dict set paired [$second getName] 1
}
# The spare flops stay out of the chains, with their clocks and inputs tied.
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $paired [$inst getName]]
      || [string match ecospare_* [$inst getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $clock]} {
    error "scan stitch: [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst $x $y]
}

# order by location
# A chain runs south through the west half of its stripe in bands of ten
# rows, alternating east and west, and returns north through the east half,
# so that it starts and ends below its pins on the north edge.
proc snake {cells} {
  set band [expr {10 * 270}]
  set cells [lsort -integer -index 1 $cells]
  set half [expr {[llength $cells] / 2}]
  set split [lindex $cells $half 1]
  set west {}
  set east {}
  foreach cell $cells {
    if {[lindex $cell 1] < $split} {
      lappend west $cell
    } else {
      lappend east $cell
    }
  }
  set order {}
  foreach side {west east} direction {-decreasing -increasing} {
    set bands [dict create]
    foreach cell [set $side] {
      dict lappend bands [expr {[lindex $cell 2] / $band}] $cell
    }
    set flip 0
    foreach key [lsort -integer $direction [dict keys $bands]] {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      set flip [expr {!$flip}]
      foreach cell $row {
        lappend order [lindex $cell 0]
      }
    }
  }
  return $order
}

# core_clk chains
# The seven core_clk chains take equal stripes of the die in x, assigned to
# the scan pins in their west to east order.
set chains [dict create]
set core_cells [lsort -integer -index 1 [dict get $domains core_clk]]
set count [llength $core_cells]
set pins {}
for {set chain 0} {$chain < 7} {incr chain} {
  lappend pins [list $chain [[[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox] xMin]]
}
set index 0
foreach pin [lsort -integer -index 1 $pins] {
  set first [expr {$index * $count / 7}]
  set last [expr {($index + 1) * $count / 7 - 1}]
  dict set chains [lindex $pin 0] [snake [lrange $core_cells $first $last]]
  incr index
}
dict set chains 7 [snake [dict get $domains apb_clk]]

# stitching
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
    $bterm connect $net
  }
  return $net
}

set report [open $build_dir/place/scan_chains.txt w]
dict for {chain cells} $chains {
  set previous [port_net $block "scan_in\[$chain\]"]
  set length 0
  foreach inst $cells {
    set links [list $inst]
    if {[dict exists $second_stage [$inst getName]]} {
      lappend links [dict get $second_stage [$inst getName]]
    }
    foreach link $links {
      set scan_input [$link findITerm SI]
      $scan_input disconnect
      if {[dict exists $paired [$link getName]]} {
        $scan_input connect [[$link findITerm D] getNet]
      } else {
        $scan_input connect $previous
      }
      set previous [[$link findITerm QN] getNet]
      puts $report "$chain [$link getName]"
      incr length
    }
  }

  # the RTL ties scan_out low until the chain replaces the tie
  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_output getNet]
  $scan_output disconnect
  $scan_output connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  puts "scan stitch: chain $chain, [expr {$chain < 7 ? "core_clk" : "apb_clk"}], $length registers"
}
close $report

write_db $build_dir/place/3_2_scan_stitch.odb
