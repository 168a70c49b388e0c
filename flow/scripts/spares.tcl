source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/floorplan/2_6_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# cluster contents
# Each cluster carries a small fix on its own: inverters and buffers of two
# drives, two each of NAND2 and NOR2, the three-input and AND-OR gates, the
# two parity gates, a clock gate and two scan flops of the design's kind.
set kinds {
  INVx1 INVx3 BUFx2 BUFx4 NAND2xp5 NAND2xp5 NOR2xp33 NOR2xp33 NAND3xp33 NOR3xp33
  AOI21xp5 OAI21xp5 AOI22xp5 OAI22xp5 XOR2xp5 XNOR2xp5 ICGx1 SDFHx1 SDFHx1
}
set ties_per_cluster 3
set columns 8
set rows 6

# A change of the register map decodes the word address in NOR3 and NAND3
# trees, so the clusters within the plan's 20 um reach of the APB pins carry
# a second NAND3 and NOR3. The APB block is placed against those pins.
set decode_kinds {NAND3xp33 NOR3xp33}

# keep-outs: each bank with its halo and the hold buffer band at its pins
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu - 2.0}]
  set x1 [expr {double([$box xMax]) / $dbu + 2.0}]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {$x1 + 5.0}]
  } else {
    set x0 [expr {$x0 - 5.0}]
  }
  lappend keepouts [list $x0 [expr {double([$box yMin]) / $dbu - 2.0}] $x1 [expr {double([$box yMax]) / $dbu + 2.0}]]
}
if {[llength $keepouts] != 4} {
  error "spares: expected four banks, found [llength $keepouts]"
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

# cluster sites
# A cluster whose grid point falls on a bank moves along its row to the
# strip between the bank and the core edge, where the stream units sit.
set sites {}
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $rows}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
    set box [inside $x $y $keepouts]
    if {$box ne ""} {
      lassign $box x0 - x1 -
      if {$x < ($core_x0 + $core_x1) / 2} {
        set x [expr {($core_x0 + $x0) / 2}]
      } else {
        set x [expr {($x1 + $core_x1) / 2}]
      }
    }
    lappend sites [list [format c%d_r%d $column $row] $x $y]
  }
}

# clusters in reach of the APB pins
set apb_x0 1e9
set apb_y0 1e9
set apb_x1 -1e9
set apb_y1 -1e9
foreach bterm [$block getBTerms] {
  if {![string match apb_* [$bterm getName]] || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$bterm getBBox]
  set apb_x0 [expr {min($apb_x0, double([$box xMin]) / $dbu)}]
  set apb_y0 [expr {min($apb_y0, double([$box yMin]) / $dbu)}]
  set apb_x1 [expr {max($apb_x1, double([$box xMax]) / $dbu)}]
  set apb_y1 [expr {max($apb_y1, double([$box yMax]) / $dbu)}]
}
if {$apb_x0 > $apb_x1} {
  error "spares: no placed APB pin"
}
set decode_reach 20.0
set decode_clusters {}
foreach site $sites {
  lassign $site name x y
  set dx [expr {max($apb_x0 - $x, 0.0, $x - $apb_x1)}]
  set dy [expr {max($apb_y0 - $y, 0.0, $y - $apb_y1)}]
  if {hypot($dx, $dy) <= $decode_reach} {
    lappend decode_clusters $name
  }
}
puts [format "spares: clusters %s within %.1f um of the APB pins (%.1f to %.1f um at y %.1f) hold a second %s" \
  [join $decode_clusters { }] $decode_reach $apb_x0 $apb_x1 $apb_y0 [join $decode_kinds { and }]]

# legal places
# Only taps and endcaps are placed yet. A cluster takes the five rows
# nearest its site, each filled from about 1.5 um west of the site, on the
# row's sites and stepping over taps and over cells placed before.
proc row_taken {row} {
  global placed
  set box [$row getBBox]
  set taken {}
  foreach other $placed {
    lassign $other x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x1 > [$box xMin] && $x0 < [$box xMax]} {
      lappend taken [list $x0 $x1]
    }
  }
  return $taken
}

proc place_cluster {block members x y} {
  global placed
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set near {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x - 2000 < [$box xMin] || $x + 2000 > [$box xMax]} {
      continue
    }
    lappend near [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
  }
  set near [lrange [lsort -integer -index 0 $near] 0 4]
  if {[llength $near] < 5} {
    error "spares: fewer than five rows reach [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
  }
  set share [expr {int(ceil([llength $members] / 5.0))}]
  set index 0
  foreach entry $near {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set taken [row_taken $row]
    set cursor [expr {[$box xMin] + (($x - 1500 - [$box xMin]) / $site) * $site}]
    foreach inst [lrange $members $index [expr {$index + $share - 1}]] {
      set width [[$inst getMaster] getWidth]
      set moved 1
      while {$moved} {
        set moved 0
        foreach interval $taken {
          lassign $interval x0 x1
          if {$cursor < $x1 && $cursor + $width > $x0} {
            set cursor [expr {[$box xMin] + int(ceil(double($x1 - [$box xMin]) / $site)) * $site}]
            set moved 1
          }
        }
      }
      if {$cursor + $width > [$box xMax]} {
        error "spares: row [$row getName] is full at [$inst getName]"
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor [$box yMin]
      $inst setPlacementStatus FIRM
      lappend taken [list $cursor [expr {$cursor + $width}]]
      lappend placed [list $cursor [$box yMin] [expr {$cursor + $width}] [$box yMax]]
      set cursor [expr {$cursor + $width}]
    }
    incr index $share
  }
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# cells and ties
set spares {}
foreach site $sites {
  lassign $site name x y
  set ties {}
  set members {}
  for {set index 0} {$index < $ties_per_cluster} {incr index} {
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ecospare_${name}_tie$index]
    set net [odb::dbNet_create $block ecospare_${name}_tie${index}_low]
    [$tie findITerm L] connect $net
    lappend ties $net
    lappend members $tie
  }
  set cluster_kinds $kinds
  if {$name in $decode_clusters} {
    lappend cluster_kinds {*}$decode_kinds
  }
  set cells {}
  set counts {}
  foreach kind $cluster_kinds {
    dict incr counts $kind
    set count [dict get $counts $kind]
    set inst [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_L] ecospare_${name}_[string tolower $kind]_$count]
    lappend cells $inst
    lappend members $inst
  }
  set pin 0
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
        $iterm connect [lindex $ties [expr {$pin % $ties_per_cluster}]]
        incr pin
      }
    }
  }
  place_cluster $block $members $x $y
  lappend spares {*}$members
}


global_connect

# fixed and untouched
# Placement, the tree, scan stitching and repair then leave them alone.
foreach inst $spares {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match ecospare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# plan figures
set area 0.0
set counts {}
set centres {}
foreach inst $spares {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts [$master getName]
  regexp {^ecospare_(c\d+_r\d+)_} [$inst getName] -> name
  lassign [$inst getLocation] x y
  dict lappend centres $name [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set design_area 0.0
set design_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ecospare_* [$inst getName]] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr design_cells
}
puts [format "spares: %d clusters, %d cells, %.2f um2 (synthesized design %d cells, %.1f um2)" \
  [llength $sites] [llength $spares] $area $design_cells $design_area]
dict for {master count} $counts {
  puts "spares: $master $count"
}

# reach
# The farthest point of any row from the centre of the nearest cluster.
set points {}
dict for {name places} $centres {
  set sum_x 0.0
  set sum_y 0.0
  foreach place $places {
    set sum_x [expr {$sum_x + [lindex $place 0]}]
    set sum_y [expr {$sum_y + [lindex $place 1]}]
  }
  lappend points [list $name [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
  puts [format "spares: cluster %s at %.1f %.1f" $name [lindex $points end 1] [lindex $points end 2]]
}
set worst 0.0
set worst_at ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  for {set x [expr {double([$box xMin]) / $dbu}]} {$x <= double([$box xMax]) / $dbu} {set x [expr {$x + 0.5}]} {
    set nearest 1e9
    foreach point $points {
      set distance [expr {hypot($x - [lindex $point 1], $y - [lindex $point 2])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_at [format "%.1f %.1f" $x $y]
    }
  }
}
puts [format "spares: farthest row point %.1f um from a cluster, at %s" $worst $worst_at]

write_db $build_dir/floorplan/2_floorplan.odb
