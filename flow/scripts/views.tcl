set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)
set view $::env(VIEW)
set final $build_dir/final
set views $final/views
# files by the level's name; the cell is mmse_slot at every level
set name $::env(LEVEL_NAME)
file mkdir $views

# One corner a session, because with several loaded a Liberty view takes
# the slow corner's clock to output at the fast one too.
set corner [expr {$view in {SS TT FF} ? $view : "SS"}]
read_db $final/6_final.odb
source scripts/read_libs.tcl
read_corner_libs $corner

# constraints
# Liberty views are written without the port drivers, which the timing
# model would otherwise count into every arc. The SDC views keep them.
set mode [expr {$view in {SS TT FF} ? "func" : $view}]
if {$view in {SS TT FF}} {
  rename ::set_driving_cell ""
  proc ::set_driving_cell {args} {}
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $final/6_final.spef

if {$view ni {SS TT FF}} {
  write_sdc -no_timestamp $views/${name}_$mode.sdc
  exit
}

# timing model
set lib_file $views/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner -cell_name mmse_slot $lib_file

# supply pins
# The model writes VDD and VSS as signal inputs. They are rewritten as
# pg_pin groups, with a voltage map at the corner's nominal supply.
set stream [open $lib_file]
set text [read $stream]
close $stream
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} {
  error "views: no nom_voltage in $lib_file"
}
foreach supply {VDD VSS} type {primary_power primary_ground} {
  set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set group "pg_pin(\"$supply\") \{\n      voltage_name : $supply;\n      pg_type : $type;\n    \}"
  if {[regsub $pattern $text $group text] != 1} {
    error "views: no signal pin $supply in $lib_file"
  }
}
regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text "\\1\n  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);" text
set stream [open $lib_file w]
puts -nonewline $stream $text
close $stream
if {$corner ne "SS"} {
  exit
}

# abstract, netlist and parasitics
write_abstract_lef -bloat_occupied_layers $views/$name.lef
file copy -force $final/6_final.v $views/$name.v
file copy -force $final/6_final.spef $views/$name.spef
file copy -force $final/6_final.gds $views/$name.gds

# pin order
# One line a port, by edge and then along it: west and east from north to
# south, north from west to east. The supplies are the M9 straps over the
# core, listed as top.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    if {[$bterm getSigType] in {POWER GROUND}} {
      set edge top
      set key $x
    } elseif {[$box xMin] <= [$die xMin]} {
      set edge west
      set key [expr {-$y}]
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
      set key [expr {-$y}]
    } elseif {[$box yMax] >= [$die yMax]} {
      set edge north
      set key $x
    } else {
      set edge south
      set key $x
    }
    lappend pins [list $edge $key [$bterm getName] [string tolower [$bterm getIoType]] [$layer getName] $x $y]
  }
}
set out [open $views/${name}_pins.txt w]
puts $out "# port direction edge layer x_um y_um"
foreach edge {north west east south top} {
  foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge key name direction layer x y
    puts $out [format "%s %s %s %s %.3f %.3f" $name $direction $edge $layer $x $y]
  }
}
close $out
