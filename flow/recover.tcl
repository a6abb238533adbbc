# leakage recovery round: logic cells one threshold flavour slower where the setup slack allows
source $::env(REFINER_FLOW)/recover_load.tcl
set margin $::env(RECOVER_MARGIN)

# leakage at TT in pW, the unconditional figure of each cell
set leakage [dict create]
foreach file $::env(TC_NLDM_LIB_FILES) {
  set stream [open $file rb]
  set text [read $stream]
  close $stream
  if {[string match *.gz $file]} {
    set text [zlib gunzip $text]
  }
  set cells [regexp -all -inline -indices {\n\s*cell \(([^)\n]+)\)} $text]
  set values [regexp -all -inline -indices {leakage_power \(\) \{\s*value : ([-0-9.eE+]+);\s*related_pg_pin : VDD;\s*\}} $text]
  lappend cells [list [string length $text] 0] {0 -1}
  set next 0
  foreach {cell name} $cells {
    while {$next < [llength $values] && [lindex $values $next 0] < [lindex $cell 0]} {
      dict set leakage $current [string range $text {*}[lindex $values [expr {$next + 1}]]]
      incr next 2
    }
    set current [string range $text {*}$name]
  }
}
utl::info FLW 701 "TT leakage of [dict size $leakage] cells"

proc worst_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

# candidates: logic off the clock tree with a slower twin that has timing views.
# Flops stay as they are, since their clock pins load the frozen tree and a
# slower flop's clock pin has 3% less capacitance, which would move its arrivals.
set candidates {}
set timed_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} continue
  set target [flavour $master 1]
  if {$target eq "NULL"} continue
  if {![dict exists $timed_masters [$target getName]]} {
    dict set timed_masters [$target getName] [llength [get_lib_cells -quiet */[$target getName]]]
  }
  if {![dict get $timed_masters [$target getName]]} continue

  set clocked 0
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$net getSigType] eq "CLOCK" || [sta::is_clock $pin]} {
      set clocked 1
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin
    }
  }
  if {$clocked || $outputs eq {}} continue

  set slack [worst_slack $outputs]
  if {$slack < $margin} continue
  set gain [expr {[dict get $leakage [$master getName]] - [dict get $leakage [$target getName]]}]
  lappend candidates [list $inst $target $outputs [expr {$gain * min($slack, 1000.0)}] $gain]
}
utl::info FLW 702 "[llength $candidates] candidates with at least $margin ps of setup slack in $mode at $corner"

# largest leakage gain times slack first; a swap stays only while every path
# through the cell keeps the margin
set swapped 0
set refused 0
set saved 0.0
foreach candidate [lsort -real -decreasing -index 3 $candidates] {
  lassign $candidate inst target outputs - gain
  if {[worst_slack $outputs] < $margin} {
    incr refused
    continue
  }
  set master [$inst getMaster]
  $inst swapMaster $target
  if {[worst_slack $outputs] < $margin} {
    $inst swapMaster $master
    incr refused
    continue
  }
  if {![dict exists $swaps [$inst getName]]} {
    dict set swaps [$inst getName] [$master getName]
  }
  incr swapped
  set saved [expr {$saved + $gain}]
}
utl::info FLW 703 "$swapped cells swapped, $refused refused for slack, [format %.3f [expr {$saved * 1e-9}]] mW less leakage at TT by Liberty"

# time afresh before reporting: after thousands of swaps the incremental worst
# slack read -1187 ps on run 004's block where a fresh timing gave +8.3 ps
sta::delays_invalid
report_worst_slack -max

write_swaps
write_db $::env(RECOVER_WORK)/recover.odb
