# usage: ODB=... SDC=... [SPEF=...] [CORNER=SS|FF] [LIMIT_PS=...] openroad -exit scripts/path_groups.tcl
# Worst setup path per endpoint, grouped by the units at its two ends, and
# the slack histogram of those endpoints.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set limit [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : 60}]
set_thread_count 2
read_db $::env(ODB)
source [file join [file dirname [info script]] read_libs.tcl]
read_corner_libs $corner
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

proc unit_of {name} {
  if {[regexp {^lane_block\[\d+\]\.u_lane\.([a-z]+)} $name -> stage]} {
    return "lane.$stage"
  }
  if {[regexp {^(u_[a-z_]+)[./]} $name -> unit]} {
    return $unit
  }
  if {[regexp {^([a-z_]+)\[?} $name -> port]} {
    return "port:$port"
  }
  return $name
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $limit]
array set count {}
array set worst {}
array set bins {}
foreach path $paths {
  set slack [get_property $path slack]
  set from [unit_of [get_full_name [get_property $path startpoint]]]
  set to [unit_of [get_full_name [get_property $path endpoint]]]
  set key "$from -> $to"
  incr count($key)
  if {![info exists worst($key)] || $slack < $worst($key)} {
    set worst($key) $slack
  }
  set bin [expr {int(floor($slack / 10.0)) * 10}]
  incr bins($bin)
}

puts "path_groups: [llength $paths] endpoints within $limit ps, corner $corner"
foreach key [lsort -command {apply {{a b} {expr {$::worst($a) < $::worst($b) ? -1 : 1}}}} [array names worst]] {
  puts [format "group %-50s %6d endpoints, worst %7.1f ps" $key $count($key) $worst($key)]
}
foreach bin [lsort -integer [array names bins]] {
  puts [format "histogram %5d to %5d ps %6d" $bin [expr {$bin + 10}] $bins($bin)]
}
