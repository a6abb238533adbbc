set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc finish {} {
  if {[llength $::failures]} {
    puts "check_register_clocks: [llength $::failures] failures"
    exit 1
  }
  puts "check_register_clocks: passed"
  exit 0
}

foreach name {CLOCKS_ODB CLOCKS_MODE CLOCKS_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "no $name given"
  }
}
if {[llength $failures]} finish
set database $::env(CLOCKS_ODB)
set mode $::env(CLOCKS_MODE)
set corner $::env(CLOCKS_CORNER)

set sdc_files [dict create func $::env(REFINER_SDC) shift $::env(REFINER_SHIFT_SDC)]
if {![dict exists $sdc_files $mode]} {
  fail "mode $mode is not func or shift"
}
if {$corner ni {slow fast}} {
  fail "corner $corner is not slow or fast"
}
if {![file isfile $database]} {
  fail "no database $database"
}
if {[llength $failures]} finish
set sdc [dict get $sdc_files $mode]

# one corner, no parasitics
# Whether an edge reaches a clock pin depends on arcs and case analysis only, so
# the wires are left unannotated to keep the session short.
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
  finish
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
  finish
}
if {![llength [all_clocks]]} {
  fail "$sdc defines no clock"
  finish
}

# the edge that launches each register's output, from its clock-to-output arc
proc active_edge {vertex} {
  set edges [$vertex out_edge_iterator]
  set found ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return [expr {$found eq "" ? "rise" : $found}]
}

proc clocked {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator [active_edge $vertex] max]
  set found 0
  while {[$paths has_next]} {
    if {[regexp {\(clock (prop|ideal)\)} [[$paths next] tag]]} {
      set found 1
      break
    }
  }
  $paths finish
  return $found
}

# the cell that gates or drives a clock pin's net, past buffers and inverters
proc clock_source {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "port or no driver of [$net getName]"
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return "[$driver getName] ($master)"
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return "an unconnected buffer"
}

sta::worst_slack_cmd max
set total 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  incr total
  if {![clocked $pin]} {
    lappend unclocked $pin
  }
}
if {!$total} {
  fail "$database holds no register"
  finish
}

set sources {}
foreach pin $unclocked {
  dict incr sources [clock_source $pin]
}
dict for {source count} $sources {
  puts "  $count behind $source"
}
if {[llength $unclocked]} {
  set examples [lmap pin [lrange $unclocked 0 2] { get_full_name $pin }]
  fail "[llength $unclocked] of $total register clock pins get no clock edge in $mode at $corner, such as [join $examples {, }]"
} else {
  puts "$mode at $corner: every one of $total register clock pins gets its clock edge"
}
finish
