# swap_to_slvt MARGIN CAP: every LVT cell on a setup path at SS with less
# than MARGIN ps of slack takes its SLVT twin, the worst paths first, until
# SLVT holds CAP of the cells. The twin has the same footprint and pins, so
# no cell moves and no wire changes. Flops and clock gates stay LVT.
# Returns the number swapped.
proc swap_to_slvt {margin cap} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set allowed [expr {int($cap * $cells) - $slvt}]
  set swapped 0
  set paths [find_timing_paths -path_delay max -scenes slow -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $paths {
    foreach point [get_property $path_end points] {
      if {$swapped >= $allowed} {
        break
      }
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[$inst isDoNotTouch] || [string match ecospare_* [$inst getName]] || [[$inst getMaster] isSequential]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
        continue
      }
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      incr swapped
    }
  }
  puts [format "swap_to_slvt: %d of %d cells to SLVT under %.0f ps, SLVT now %.1f%% of cells" \
    $swapped $cells $margin [expr {100.0 * ($slvt + $swapped) / $cells}]]
  return $swapped
}
