# usage: ODB=placed.odb [COLUMNS=8] [ROWS=6] openroad -no_init -no_splash -exit scripts/spare_grid.tcl

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "spare_grid: FAIL, no readable database in ODB"
  exit 1
}
set columns 8
set rows 6
if {[info exists ::env(COLUMNS)]} {
  set columns $::env(COLUMNS)
}
if {[info exists ::env(ROWS)]} {
  set rows $::env(ROWS)
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# rows and cells
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {[$box getDX] * [$box getDY] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}] $area]
}
puts [format "spare_grid: rows %.1f um2, placed cells %.1f um2 (%.1f%%)" $row_area $cell_area [expr {100 * $cell_area / $row_area}]]

# local fill of a 10 um square at each grid point
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / $dbu}]
set y0 [expr {[$core yMin] / $dbu}]
set pitch_x [expr {([$core xMax] - [$core xMin]) / $dbu / $columns}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / $dbu / $rows}]
puts [format "spare_grid: %d x %d points, pitch %.2f x %.2f um, farthest point of a cell %.1f um" \
  $columns $rows $pitch_x $pitch_y [expr {hypot($pitch_x, $pitch_y) / 2}]]
for {set row 0} {$row < $rows} {incr row} {
  set line {}
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x0 + ($column + 0.5) * $pitch_x}]
    set y [expr {$y0 + ($row + 0.5) * $pitch_y}]
    set area 0.0
    foreach cell $cells {
      lassign $cell cell_x cell_y cell_area
      if {abs($cell_x - $x) < 5 && abs($cell_y - $y) < 5} {
        set area [expr {$area + $cell_area}]
      }
    }
    lappend line [format "%3.0f%%" $area]
  }
  puts [format "spare_grid: row %d at y %.1f: %s" $row [expr {$y0 + ($row + 0.5) * $pitch_y}] [join $line { }]]
}
