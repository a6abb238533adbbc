source $::env(REFINER_FLOW)/checks.tcl

# scan chains by location: 15 on core_clk, chain 15 on cfg_clk
set block [ord::get_db_block]
set core_chains 15
set band_height [expr {round(5.0 * [$block getDbUnitsPerMicron])}]

# the clock port behind a flop, through clock gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} { set next [$input getNet]; break }
    }
    if {$next eq "" || $next eq "NULL"} { return "" }
    set net $next
  }
  return ""
}

# snake order in horizontal bands, so each link is short
proc location_order {flops band_height} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set domains [dict create core_clk {} cfg_clk {}]
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    lappend unclocked [$inst getName]
    continue
  }
  dict lappend domains $root $inst
}
if {[llength $unclocked]} {
  utl::error FLW 561 "[llength $unclocked] scan flops reach neither clock port, first [lindex $unclocked 0]"
}

# a synchronizer's first stage must feed only its second stage, so it never ends a chain
proc chain_end_allowed {inst} {
  return [expr {![string match *_sync.stage1* [$inst getName]]}]
}

# A chain's first and last flops are port registers through scan_in and
# scan_out, and sign-off holds them within 5% of the period of the clock's mean
# arrival. Flops behind a clock gate come late, so the ends are taken from
# flops on the ungated tree, and never from a synchronizer.
proc clock_gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]]} { return 0 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 1 }
    set driver_inst [$driver getInst]
    if {[string match ICG* [[$driver_inst getMaster] getName]]} { return 1 }
    set input [$driver_inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 1 }
    set net [$input getNet]
  }
  return 1
}

proc end_allowed {inst ungated} {
  return [expr {![string match *_sync.* [$inst getName]] && !($ungated && [clock_gated $inst])}]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_xy {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the flop of the list, other than those in avoid, with the least wire to the points a and b
proc nearest_end {flops avoid a b {ungated 1}} {
  set best ""
  set best_cost 0
  foreach inst $flops {
    if {$inst in $avoid || ![end_allowed $inst $ungated]} continue
    set xy [inst_xy $inst]
    set cost [expr {[distance $a $xy] + [distance $xy $b]}]
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  return $best
}

proc stitch {block index flops} {
  set chain_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain_out [[$block findBTerm "scan_out\[$index\]"] getNet]
  if {[llength $flops] < 3} {
    utl::error FLW 565 "chain $index has [llength $flops] flops, too few to choose its ends"
  }
  set head [nearest_end $flops {} [port_xy $block "scan_in\[$index\]"] [inst_xy [lindex $flops 0]]]
  set tail [nearest_end $flops [list $head] [inst_xy [lindex $flops end]] [port_xy $block "scan_out\[$index\]"]]
  if {$head eq "" || $tail eq ""} {
    # a clock whose flops are all gated: the ends come from gated flops, and the port skew check judges them
    utl::warn FLW 568 "chain $index has too few ungated flops outside a synchronizer, so its ends may be gated"
    set head [nearest_end $flops {} [port_xy $block "scan_in\[$index\]"] [inst_xy [lindex $flops 0]] 0]
    set tail [nearest_end $flops [list $head] [inst_xy [lindex $flops end]] [port_xy $block "scan_out\[$index\]"] 0]
  }
  if {$head eq "" || $tail eq ""} {
    utl::error FLW 566 "chain $index has no flop outside a synchronizer for its ends"
  }
  set middle {}
  foreach inst $flops {
    if {$inst ne $head && $inst ne $tail} { lappend middle $inst }
  }
  set flops [concat [list $head] $middle [list $tail]]
  set previous $chain_in
  foreach inst $flops {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the tie or buffer that held scan_out low gives way to a buffer from the chain's last flop
  set tie ""
  foreach iterm [$chain_out getITerms] {
    if {[$iterm isOutputSignal]} { set tie [$iterm getInst] }
  }
  if {$tie eq "" || ![regexp {^(TIELO|BUF)} [[$tie getMaster] getName]]} {
    utl::error FLW 562 "scan_out\[$index\] is not held low by a tie cell or its buffer"
  }
  lassign [$tie getLocation] x y
  odb::dbInst_destroy $tie
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $chain_out

  # the port's buffering came before the chains, so scan_in gets its buffer here, inside the port
  set dbu [$block getDbUnitsPerMicron]
  lassign [port_xy $block "scan_in\[$index\]"] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$index"]
  $buffer setLocation [expr {int($x)}] [expr {int($y - 3.0 * $dbu)}]
  $buffer setPlacementStatus PLACED
  set head_net [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$head findITerm SI] disconnect
  [$head findITerm SI] connect $head_net
  [$buffer findITerm A] connect $chain_in
  [$buffer findITerm Y] connect $head_net
  utl::info FLW 567 "chain $index: head [$head getName], tail [$tail getName]"
  return [llength $flops]
}

set core_flops [location_order [dict get $domains core_clk] $band_height]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  set length [stitch $block $chain [lrange $core_flops $first $last]]
  utl::info FLW 563 "chain $chain on core_clk: $length flops"
}
set length [stitch $block $core_chains [location_order [dict get $domains cfg_clk] $band_height]]
utl::info FLW 563 "chain $core_chains on cfg_clk: $length flops"

# scan enable tree
# scan_en reaches every scan flop and clock gate, about 10,000 pins. Where the
# timing-driven placement has not buffered it already, a BUFx4f drives each
# 12 um tile of them and a BUFx12f each 48 um tile of those, and the
# placement's repair then buffers the trunk from the port's buffer.
proc tree_insert {block net loads master name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return $inst
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [inst_xy [$iterm getInst]] x y }
  return [list $x $y]
}

proc tiles_of {iterms size} {
  set tiles {}
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    dict lappend tiles "[expr {int($x / $size)}] [expr {int($y / $size)}]" $iterm
  }
  return $tiles
}

proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

set enable_nets {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL" && $net ni $enable_nets} { lappend enable_nets $net }
}
if {[llength $enable_nets] > 1} {
  utl::info FLW 571 "scan enable already reaches the scan flops on [llength $enable_nets] buffered nets, so no tree is added"
} elseif {[llength $enable_nets] == 1} {
  set enable [lindex $enable_nets 0]
  set sinks {}
  foreach iterm [$enable getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  set dbu [$block getDbUnitsPerMicron]
  set leaf_inputs {}
  set leaves 0
  dict for {tile group} [tiles_of $sinks [expr {12.0 * $dbu}]] {
    lassign [centre_of $group] x y
    set leaf [tree_insert $block $enable $group BUFx4f_ASAP7_75t_L scan_enable_leaf_$leaves $x $y]
    lappend leaf_inputs [$leaf findITerm A]
    incr leaves
  }
  set trunks 0
  dict for {tile group} [tiles_of $leaf_inputs [expr {48.0 * $dbu}]] {
    lassign [centre_of $group] x y
    tree_insert $block $enable $group BUFx12f_ASAP7_75t_L scan_enable_trunk_$trunks $x $y
    incr trunks
  }
  utl::info FLW 570 "scan enable: [llength $sinks] pins under $leaves leaf and $trunks trunk buffers"
} else {
  utl::error FLW 569 "no scan flop has a scan enable net"
}

# every scan flop is on a chain, and no scan input is left on its own output
set open 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} { incr open }
}
if {$open} {
  utl::error FLW 564 "$open scan flops are on no chain"
}
global_connect
