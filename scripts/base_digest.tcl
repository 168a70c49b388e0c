package require sha256

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "base_digest: FAIL, no database (ODB)"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

# base layers: every instance, fill and taps too, with its place; no wires
set lines {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  lappend lines [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]]
}
set lines [lsort $lines]
set text [join $lines "\n"]
set digest [sha2::sha256 -hex $text]

if {[info exists ::env(LISTING)]} {
  set out [open $::env(LISTING) w]
  puts $out $text
  close $out
}
puts "base_digest: [llength $lines] instances, sha256 $digest"
if {[info exists ::env(DIGEST)]} {
  if {$::env(DIGEST) ne $digest} {
    puts "base_digest: FAIL, expected $::env(DIGEST)"
    exit 1
  }
  puts "base_digest: PASS, equal to the recorded digest"
}
