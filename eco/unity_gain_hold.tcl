# holds every cell but the ECO's new ones with dont_touch, so that the
# recovery's swap round (flow/recover.tcl) takes only the new cells, and
# releases them again afterwards
read_db $::env(RECOVER_WORK)/recover.odb
set block [ord::get_db_block]

set added [dict create]
set stream [open $::env(UNITY_WORK)/unity_gain_cells.txt]
foreach line [split [string trim [read $stream]] "\n"] {
  lassign [split $line "\t"] kind name
  if {$kind eq "added"} { dict set added $name 1 }
}
close $stream

set held 0
foreach inst [$block getInsts] {
  set hold [expr {$::env(UNITY_HOLD) && ![dict exists $added [$inst getName]]}]
  if {[$inst isDoNotTouch] != $hold} {
    $inst setDoNotTouch $hold
    incr held
  }
}
utl::info FLW 821 "dont_touch changed on $held cells"
write_db $::env(RECOVER_WORK)/recover.odb
