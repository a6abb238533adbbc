# timing and electrical checks of the recovery in one mode at one corner
#   baseline  records what the closed database already misses
#   repair    steps swaps back where they cause a miss, until none is left
#   verify    fails on any miss that the closed database did not have
source $::env(REFINER_FLOW)/recover_load.tcl
set action $::env(RECOVER_ACTION)
set margin $::env(RECOVER_MARGIN)
set baseline_file $::env(RECOVER_WORK)/recover_baseline_${mode}_${corner}.tsv

# the odb net of an STA pin, which may be a top-level port
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc db_net {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    return [$iterm getNet]
  }
  set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
  if {$bterm eq "NULL"} {
    utl::error FLW 718 "[get_full_name $pin] is neither an instance pin nor a port"
  }
  return [$bterm getNet]
}

proc net_instances {net} {
  if {$net eq "NULL"} {
    return {}
  }
  return [lmap iterm [$net getITerms] {$iterm getInst}]
}

proc swapped_among {insts} {
  global swaps
  set found [dict create]
  foreach inst $insts {
    set name [$inst getName]
    if {[dict exists $swaps $name] && [[$inst getMaster] getName] ne [dict get $swaps $name]} {
      dict set found $name 1
    }
  }
  return [dict keys $found]
}

# a pin's slew or load depends on its net's driver and loads, and on the
# driver's input slew
proc electrical_neighbours {net} {
  set insts [net_instances $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal]} {
        lappend insts {*}[net_instances [$input getNet]]
      }
    }
  }
  return $insts
}

# every miss in this mode and corner: {kind item} -> {slack, swapped instances that may cause it}
# Setup, recovery and gating setup count from the margin, since sign-off's
# figures and the flow's differ by a few ps, and only swaps on the path cause
# them. Hold, removal and gating hold count from zero, and faster neighbours
# on the path's nets can cause them too, through a smaller load.
proc misses {} {
  global margin
  set found [dict create]
  foreach {delay limit} [list max $margin min 0] {
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 10 -unique_paths_to_endpoint -slack_max $limit] {
      set endpoint [get_full_name [$end pin]]
      set slack [sta::time_sta_ui [$end slack]]
      set insts {}
      foreach pin [[$end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL"} {
          lappend insts [$iterm getInst]
        }
        if {$delay eq "min"} {
          lappend insts {*}[net_instances [db_net $pin]]
        }
      }
      set key [list $delay $endpoint]
      set causes [swapped_among $insts]
      if {[dict exists $found $key]} {
        lassign [dict get $found $key] worst earlier
        set slack [expr {min($slack, $worst)}]
        set causes [lsort -unique [concat $causes $earlier]]
      }
      dict set found $key [list $slack $causes]
    }
  }

  # slew, capacitance and fanout by the limits of Liberty and the SDC
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  set kind ""
  set by_net [dict create]
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line]} continue
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} continue
    if {$kind eq "" || ![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin - - slack]} {
      utl::error FLW 711 "unread line in the electrical report: $line"
    }
    set net [db_net [expr {[string first / $pin] < 0 ? [sta::find_pin $pin] : [get_pins [escaped $pin]]}]]
    if {![dict exists $by_net $net]} {
      dict set by_net $net [expr {$net eq "NULL" ? {} : [swapped_among [electrical_neighbours $net]]}]
    }
    dict set found [list $kind $pin] [list $slack [dict get $by_net $net]]
  }
  return $found
}

# the closed database's misses, by item
proc read_baseline {file} {
  set known [dict create]
  set stream [open $file]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {$line eq ""} continue
    lassign [split $line "\t"] delay item slack
    dict set known [list $delay $item] $slack
  }
  close $stream
  return $known
}

# misses that the swaps made new or worse: {kind item} -> {slack causes}
proc regressions {found known} {
  set new [dict create]
  dict for {key value} $found {
    lassign $value slack causes
    set kind [lindex $key 0]
    if {$kind eq "max" && $slack < $::margin && $causes ne {}} {
      dict set new $key $value
    } elseif {$slack < 0 && !([dict exists $known $key] && $slack >= [dict get $known $key])} {
      dict set new $key $value
    }
  }
  return $new
}

if {$action eq "baseline"} {
  set stream [open $baseline_file w]
  dict for {key value} [misses] {
    puts $stream "[join $key \t]\t[lindex $value 0]"
  }
  close $stream
  utl::info FLW 712 "baseline of $mode at $corner written"
  report_worst_slack -max
  report_worst_slack -min
} else {
  set known [read_baseline $baseline_file]
  set undone 0
  for {set pass 1} {$pass <= 20} {incr pass} {
    set new [regressions [misses] $known]
    set causes {}
    dict for {key value} $new {
      lappend causes {*}[lindex $value 1]
    }
    set causes [lsort -unique $causes]
    utl::info FLW 713 "$mode at $corner, pass $pass: [dict size $new] new misses, [llength $causes] swapped cells on them"
    foreach key [lrange [dict keys $new] 0 19] {
      lassign [dict get $new $key] slack on_it
      puts "  [join $key { }] [format %.2f $slack] ps, [llength $on_it] swapped cells on it"
    }
    if {$action ne "repair" || $causes eq {} || $pass == 20} break

    # one flavour back; the next pass tells whether that was enough
    foreach name $causes {
      set inst [$block findInst $name]
      $inst swapMaster [flavour [$inst getMaster] -1]
      incr undone
    }
  }

  report_worst_slack -max
  report_worst_slack -min
  if {$undone} {
    write_swaps
    write_db $::env(RECOVER_WORK)/recover.odb
    utl::info FLW 714 "$undone swaps stepped back in $mode at $corner"
  }
  if {[dict size $new]} {
    utl::error FLW 715 "[dict size $new] misses in $mode at $corner that the closed database does not have"
  }
  utl::info FLW 716 "$mode at $corner: no miss beyond the closed database's"
}
