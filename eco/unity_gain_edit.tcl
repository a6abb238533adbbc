package require json

read_db $::env(UNITY_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set stream [open $::env(UNITY_PATCH)]
set patch [json::json2dict [read $stream]]
close $stream

proc unescaped {name} {
  return [string map {\\ ""} $name]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# flops of the recovered block by register name
set registers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  dict set registers [lindex [split [unescaped [$inst getName]] "\$"] 0] $inst
}

# new flops, as scan flops of the same drive and threshold
set added {}
dict for {register flop} [dict get $patch flops] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [dict get $flop master] -> drive vt]} {
    utl::error FLW 801 "no scan twin for [dict get $flop master]"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [escaped [dict get $flop name]]]
  dict set registers $register $inst
  lappend added $inst
  set output [odb::dbNet_create $block "[escaped $register]_QN"]
  [$inst findITerm QN] connect $output
}

# the nets of the patched netlist, as the block has them or as new nets
set new_nets [dict create]
proc block_net {net} {
  global patch block registers new_nets
  if {[dict exists [dict get $patch leaves] $net]} {
    set leaf [dict get [dict get $patch leaves] $net]
    if {[dict exists $leaf register]} {
      set inst [dict get $registers [dict get $leaf register]]
      set found [[$inst findITerm [dict get $leaf pin]] getNet]
    } elseif {[dict exists $leaf net]} {
      set found [$block findNet [dict get $leaf net]]
    } elseif {[dict exists $leaf port]} {
      set found [[$block findBTerm [dict get $leaf port]] getNet]
    } else {
      utl::error FLW 802 "leaf $net is a constant, which the ECO does not tie"
    }
    if {$found eq "NULL"} {
      utl::error FLW 803 "leaf $net ($leaf) has no net in the block"
    }
    return $found
  }
  if {![dict exists $new_nets $net]} {
    dict set new_nets $net [odb::dbNet_create $block "eco_unity_[escaped $net]"]
  }
  return [dict get $new_nets $net]
}

# the copied gates
dict for {name gate} [dict get $patch gates] {
  set master [$db findMaster [dict get $gate master]]
  if {$master eq "NULL"} {
    utl::error FLW 804 "no master [dict get $gate master]"
  }
  set inst [odb::dbInst_create $block $master "eco_unity_[escaped $name]"]
  lappend added $inst
  dict for {pin net} [dict get $gate pins] {
    [$inst findITerm $pin] connect [block_net $net]
  }
}

# the changed registers take their new cones
set detached {}
set touched {}
foreach root [dict get $patch roots] {
  lassign [split [dict get $root root] /] register pin
  set iterm [[dict get $registers $register] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend detached $old
    lappend touched [$old getName]
  }
  $iterm connect [block_net [dict get $root net]]
}
utl::info FLW 805 "[llength $added] cells added, [llength [dict get $patch roots]] register inputs reconnected"

# dead gates, from the detached nets back
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

set removed {}
set pending $detached
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[loads $net]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "" && ![[$driver getMaster] isSequential] && [[$driver getMaster] getType] eq "CORE"} {
    set dead 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]]} { set dead 0 }
    }
    if {!$dead} continue
    # an input net that lives on keeps a wire to the removed pin, so it is routed again
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
        lappend pending $input
        lappend touched [$input getName]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 806 "[llength $removed] dead cells removed"

# first places: the middle of the connected cells, new ones once placed
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed [dict create]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[lsearch -exact $added $neighbour] >= 0 && ![dict exists $placed [$neighbour getName]]} continue
        lassign [centre $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
if {[dict size $placed] != [llength $added]} {
  utl::error FLW 807 "[expr {[llength $added] - [dict size $placed]}] new cells have no placed neighbour"
}

# room for them: fill is taken out around each first place only, and every
# other cell of the recovered block stays where it is
set reach_x [expr {round(1.5 * $dbu)}]
set reach_y [expr {round(0.6 * $dbu)}]
set cleared {}
foreach inst $added {
  lassign [centre $inst] x y
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "CORE_SPACER"} continue
    set box [$other getBBox]
    if {[$box xMax] < $x - $reach_x || [$box xMin] > $x + $reach_x
        || [$box yMax] < $y - $reach_y || [$box yMin] > $y + $reach_y} continue
    lappend cleared [$other getName]
    odb::dbInst_destroy $other
  }
}
utl::info FLW 808 "[llength $cleared] fill cells cleared"

# legalize the new cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# The new flop's clock, scan enable and chain link come from the nearest flop
# on the same clock whose output feeds the next scan input directly, so that
# no clock or scan enable net grows by more than a short branch.
dict for {register flop} [dict get $patch flops] {
  set inst [dict get $registers $register]
  lassign [centre $inst] x y
  set best ""
  foreach peer [dict get $flop clock_peers] {
    if {![dict exists $registers $peer]} continue
    set candidate [dict get $registers $peer]
    if {![string match SDFH* [[$candidate getMaster] getName]]} continue
    set next ""
    foreach iterm [[[$candidate findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set next $iterm
      }
    }
    if {$next eq ""} continue
    lassign [centre $candidate] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_next $next
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 809 "no clock peer of $register links its output straight to a scan input"
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set link [[$best findITerm QN] getNet]
  [$inst findITerm SI] connect $link
  $best_next disconnect
  $best_next connect [[$inst findITerm QN] getNet]
  lappend touched [$link getName] [[[$best findITerm CLK] getNet] getName] [[[$best findITerm SE] getNet] getName]
  utl::info FLW 810 "$register follows [$best getName] on its chain, ahead of [[$best_next getInst] getName]"
}

# fill the gaps again
filler_placement $::env(FILL_CELLS)
set refilled 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" && [lsearch -exact $cleared [$inst getName]] < 0} {
    incr refilled
  }
}

# nets to route again: those of the new cells, the detached register inputs and the chain
set reroute [dict create]
foreach name $touched {
  if {[$block findNet $name] ne "NULL"} { dict set reroute $name 1 }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set reroute [$net getName] 1 }
  }
}

set stream [open $::env(UNITY_WORK)/unity_gain_nets.txt w]
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  puts $stream $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $stream

set stream [open $::env(UNITY_WORK)/unity_gain_cells.txt w]
foreach inst $added { puts $stream "added\t[$inst getName]\t[[$inst getMaster] getName]" }
foreach name $removed { puts $stream "removed\t$name" }
foreach name $cleared { puts $stream "fill_cleared\t$name" }
close $stream
utl::info FLW 811 "[llength $added] cells added, [llength $removed] removed, [llength $cleared] fill cells cleared and $refilled fill cells in the block, [dict size $reroute] nets to route"

write_db $::env(UNITY_WORK)/unity_gain_placed.odb
