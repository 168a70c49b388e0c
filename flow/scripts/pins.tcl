source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/floorplan/2_2_scan_swap.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

proc bus {name msb lsb} {
  set bits {}
  for {set bit $lsb} {$bit <= $msb} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# M4 tracks run at 0.012 + k * 0.048 and M5 tracks likewise in x, so every
# pin centre is put on one. Pins are 0.192 um long, the least length that
# meets the M4 and M5 minimum area with room to spare.
proc on_track {value} {
  return [expr {0.012 + 0.048 * round(($value - 0.012) / 0.048)}]
}

proc spread {pins first last} {
  set count [llength $pins]
  set step [expr {($last - $first) / ($count - 1)}]
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    lappend positions [on_track [expr {$first + $index * $step}]]
  }
  return $positions
}

# west edge, north to south
# Entries 0 and 2 go to the west banks above and below the channel, and
# entries 1 and 3 cross the die to the east banks through it, so they and
# the handshake sit at mid-height.
set west [concat [bus gram_tdata 31 0] [bus gram_tdata 63 32] \
  gram_tvalid gram_tready gram_tlast [bus gram_tuser 11 0] \
  [bus gram_tdata 127 96] [bus gram_tdata 95 64]]
set top [expr {$core_y0 + $core_height - 1.0}]
set bottom [expr {$core_y0 + 1.0}]
foreach pin $west y [spread $west $top $bottom] {
  place_pin -pin_name $pin -layer M4 -location [list 0.096 $y] -pin_size {0.192 0.024}
}

# east edge, north to south
# Elements 1 and 3 come from the lanes beside the east banks, and elements 0
# and 2 from the west lanes through the east channel.
set east [concat [bus sol_tdata 63 32] [bus sol_tdata 31 0] \
  sol_tvalid sol_tready sol_tlast [bus sol_tuser 9 0] \
  [bus sol_tdata 95 64] [bus sol_tdata 127 96]]
foreach pin $east y [spread $east $top $bottom] {
  place_pin -pin_name $pin -layer M4 -location [list [expr {$die_width - 0.096}] $y] -pin_size {0.192 0.024}
}

# north edge
# core_clk is at the centre, where the tree starts. The APB port and the
# apb_clk chain sit just west of it, beside the register block. The seven
# core_clk chains start and end above their own stripe of the core, and a
# pair that would land on the centre group moves to its nearest free side.
set pitch 0.384
set centre [expr {$die_width / 2}]
set north_y [expr {$die_height - 0.096}]
set centre_pins {scan_en core_rst_n core_clk apb_clk apb_rst_n}
set x [expr {$centre - 2 * $pitch}]
foreach pin $centre_pins {
  place_pin -pin_name $pin -layer M5 -location [list [on_track $x] $north_y] -pin_size {0.024 0.192}
  set x [expr {$x + $pitch}]
}
set east_end [expr {$x}]
set apb_pins [concat [bus apb_paddr 11 0] apb_psel apb_penable apb_pwrite [bus apb_pwdata 31 0] \
  [bus apb_prdata 31 0] apb_pready apb_pslverr apb_irq {scan_in[7]} {scan_out[7]}]
set x [expr {$centre - 3 * $pitch}]
foreach pin [lreverse $apb_pins] {
  place_pin -pin_name $pin -layer M5 -location [list [on_track $x] $north_y] -pin_size {0.024 0.192}
  set x [expr {$x - $pitch}]
}
set west_end [expr {$x}]
for {set chain 0} {$chain < 7} {incr chain} {
  set x [expr {$core_x0 + ($chain + 0.5) * $core_width / 7}]
  if {$x > $west_end - 2 && $x < $east_end + 2} {
    if {$x - $west_end < $east_end - $x} {
      set x [expr {$west_end - 2}]
    } else {
      set x [expr {$east_end + 2}]
    }
  }
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [on_track [expr {$x - $pitch / 2}]] $north_y] -pin_size {0.024 0.192}
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [on_track [expr {$x + $pitch / 2}]] $north_y] -pin_size {0.024 0.192}
}

# every port placed
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    puts "unplaced port [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "pins: $unplaced ports have no pin"
}

write_db $build_dir/floorplan/2_3_pins.odb
