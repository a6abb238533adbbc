# core_clk skew by branch of a routed database, in the functional mode

foreach name {SKEW_ODB SKEW_SPEF SKEW_CORNER SKEW_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL no $name given"
    exit 1
  }
}
set database $::env(SKEW_ODB)
set spef $::env(SKEW_SPEF)
set corner $::env(SKEW_CORNER)
set out_dir $::env(SKEW_DIR)
set window_ps [expr {[info exists ::env(SKEW_WINDOW_PS)] ? $::env(SKEW_WINDOW_PS) : 150.0}]
foreach path [list $database $spef] {
  if {![file isfile $path]} {
    puts "FAIL no file $path"
    exit 1
  }
}
set libraries [dict create \
  slow $::env(SLOW_LIB_FILES) \
  fast $::env(FAST_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
if {![dict exists $libraries $corner]} {
  puts "FAIL corner $corner is not slow, fast or typical"
  exit 1
}
file mkdir $out_dir

foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $database
set block [ord::get_db_block]

# the SDC's port budgets want the parasitics, as in flow/recover_load.tcl
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(REFINER_SDC)
read_spef $spef

# clock tree from the core_clk port, through buffers, inverters and gates
# Each sink gets its gate (none for the ungated flops), the buffer levels above
# and below the gate, and the buffers on its way from the port.
set sink_branch {}
set sink_levels {}
set buffer_sinks {}
set gate_feed {}
set parent {}
set pending [list [list [[$block findBTerm core_clk] getNet] none 0 0 {}]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net gate above below chain
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set sink_branch $name macros
      dict set sink_levels $name [list $above $below]
      foreach buffer $chain { dict lappend buffer_sinks $buffer $name }
    } elseif {[string match ICG* [$master getName]]} {
      dict set gate_feed $name [list $above $chain]
      dict set parent $name [lindex $chain end]
      lappend pending [list [[$inst findITerm GCLK] getNet] $name $above 0 [concat $chain [list $name]]]
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      set next [concat $chain [list $name]]
      set output [$inst findITerm Y]
      dict set parent $name [lindex $chain end]
      if {$gate eq "none"} {
        lappend pending [list [$output getNet] $gate [expr {$above + 1}] 0 $next]
      } else {
        lappend pending [list [$output getNet] $gate $above [expr {$below + 1}] $next]
      }
    } elseif {[$master isSequential]} {
      dict set sink_branch $name [expr {$gate eq "none" ? "ungated" : $gate}]
      dict set sink_levels $name [list $above $below]
      foreach buffer $chain { dict lappend buffer_sinks $buffer $name }
    }
  }
}

# every buffer's branch: the one branch below it, or trunk where branches meet
set buffer_branch {}
dict for {buffer sinks} $buffer_sinks {
  if {[dict exists $gate_feed $buffer]} continue
  set branches [lsort -unique [lmap sink $sinks { dict get $sink_branch $sink }]]
  dict set buffer_branch $buffer [expr {[llength $branches] == 1 ? [lindex $branches 0] : "trunk"}]
}

proc mean {values} {
  if {![llength $values]} { return 0.0 }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc sink_pin {name} {
  set inst [[ord::get_db_block] findInst $name]
  return [expr {[[$inst getMaster] isBlock] ? "$name/clk" : "$name/CLK"}]
}

# near-critical paths with the SDC's derates, at slow and fast
set paths {}
if {$corner ne "typical"} {
  foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 4 \
      -unique_paths_to_endpoint -slack_max $window_ps]
    foreach end $ends {
      set capture [sta::sta_to_db_pin [$end pin]]
      if {$capture eq "NULL"} continue
      set capture [[$capture getInst] getName]
      if {![dict exists $sink_branch $capture]} continue

      # the path holds its launch clock's network, so the launch register is the first sink from its start
      set launch ""
      foreach pin [lreverse [[$end path] pins]] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [dict exists $sink_branch [[$iterm getInst] getName]]} {
          set launch [[$iterm getInst] getName]
          break
        }
      }
      if {$launch eq ""} continue
      lappend paths [list $delay [sta::time_sta_ui [$end slack]] $launch $capture]
    }
  }
}

# nominal latency of every sink and gate, from the clock port
# The SDC's driving cell stays on the clock port, so every latency holds its
# delay, which runs/clock-tree.rst leaves out by keeping the port ideal.
unset_timing_derate
sta::worst_slack_cmd max
set port_arrival [get_property [sta::find_pin core_clk] arrival_max_rise]
set latency {}
dict for {sink branch} $sink_branch {
  dict set latency $sink [expr {[get_property [get_pins [sink_pin $sink]] arrival_max_rise] - $port_arrival}]
}

# branches: sinks, latency, levels and buffers
set branch_latencies {}
dict for {sink branch} $sink_branch {
  dict lappend branch_latencies $branch [dict get $latency $sink]
}
set ungated_mean [mean [dict get $branch_latencies ungated]]
set offset {}
dict for {branch values} $branch_latencies {
  dict set offset $branch [expr {$branch eq "macros" ? 0.0 : [mean $values] - $ungated_mean}]
}

set stream [open $out_dir/branches_$corner.tsv w]
puts $stream "branch\tsinks\tgate_clock_ps\tgate_delay_ps\tmin_ps\tmean_ps\tmax_ps\tlevels_above\tlevels_below\tbuffers_feeding\tbuffers_own\tentries\tmasters"
puts [format "%-44s %5s %6s %6s %6s %6s %6s %5s %5s %4s %4s %4s" branch sinks gate delay min mean max above below feed own entry]
foreach branch [concat ungated macros [lsort [lsearch -all -inline -not -regexp [dict keys $branch_latencies] {^(ungated|macros)$}]]] {
  set values [dict get $branch_latencies $branch]
  set above {}
  set below {}
  dict for {sink sink_group} $sink_branch {
    if {$sink_group ne $branch} continue
    lassign [dict get $sink_levels $sink] up down
    lappend above $up
    lappend below $down
  }
  set gate_clock ""
  set gate_delay ""
  set feeding 0
  if {[dict exists $gate_feed $branch]} {
    set gate_clock [expr {[get_property [get_pins $branch/CLK] arrival_max_rise] - $port_arrival}]
    set gate_delay [expr {[get_property [get_pins $branch/GCLK] arrival_max_rise] - $port_arrival - $gate_clock}]
    foreach buffer [lindex [dict get $gate_feed $branch] 1] {
      if {[dict exists $buffer_branch $buffer] && [dict get $buffer_branch $buffer] eq $branch} {
        incr feeding
      }
    }
  }
  set own 0
  set entries 0
  set masters {}
  dict for {buffer buffer_group} $buffer_branch {
    if {$buffer_group ne $branch} continue
    if {[dict exists $gate_feed $branch] && $buffer in [lindex [dict get $gate_feed $branch] 1]} continue
    incr own
    set above_buffer [dict get $parent $buffer]
    if {$above_buffer eq "" || ![dict exists $buffer_branch $above_buffer] || [dict get $buffer_branch $above_buffer] ne $branch} {
      incr entries
    }
    dict incr masters [regsub {_ASAP7_75t_.*} [[[$block findInst $buffer] getMaster] getName] {}]
  }
  set levels_above "[tcl::mathfunc::min {*}$above]-[tcl::mathfunc::max {*}$above]"
  set levels_below "[tcl::mathfunc::min {*}$below]-[tcl::mathfunc::max {*}$below]"
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set average [mean $values]
  puts [format "%-44s %5d %6s %6s %6.1f %6.1f %6.1f %5s %5s %4d %4d %4d" $branch [llength $values] \
    [expr {$gate_clock eq "" ? "-" : [format %.1f $gate_clock]}] [expr {$gate_delay eq "" ? "-" : [format %.1f $gate_delay]}] \
    $low $average $high $levels_above $levels_below $feeding $own $entries]
  puts $stream [join [list $branch [llength $values] $gate_clock $gate_delay [format %.2f $low] [format %.2f $average] \
    [format %.2f $high] $levels_above $levels_below $feeding $own $entries $masters] "\t"]
}
close $stream
set trunk [llength [lsearch -all [dict values $buffer_branch] trunk]]
puts "trunk buffers shared by more than one branch: $trunk"

# mean nominal delay of one buffer stage, by branch kind
set stages {}
dict for {buffer branch} $buffer_branch {
  set kind [expr {$branch in {trunk ungated macros} ? $branch : "gated"}]
  set input [get_property [get_pins $buffer/A] arrival_max_rise]
  set output [get_property [get_pins $buffer/Y] arrival_max_rise]
  dict lappend stages $kind [expr {$output - $input}]
}
dict for {kind values} $stages {
  puts [format "buffer stage in %s: %d buffers, mean %.1f ps (input pin to output pin)" $kind [llength $values] [mean $values]]
}

# what moving every gate's branch to the ungated mean would take
# An early gate gets trunk buffers ahead of its clock pin, one a stage. A late
# gate is tapped that many stages higher on the trunk, which adds no buffer.
set stage [mean [dict get $stages trunk]]
set early 0
set added 0
set late 0
set lifted 0
dict for {branch value} $offset {
  if {$branch in {ungated macros}} continue
  set steps [expr {round(-$value / $stage)}]
  if {$steps > 0} {
    incr early
    incr added $steps
  } elseif {$steps < 0} {
    incr late
    incr lifted [expr {-$steps}]
  }
}
puts [format "to the ungated mean, at %.1f ps a trunk stage: %d early gates take %d buffers ahead of them, %d late gates move %d stages up the trunk" \
  $stage $early $added $late $lifted]
set register_values {}
dict for {sink branch} $sink_branch {
  if {$branch ne "macros"} { lappend register_values [dict get $latency $sink] }
}
puts [format "registers %d, latency %.1f to %.1f ps, skew %.1f ps; ungated mean %.1f ps" [llength $register_values] \
  [tcl::mathfunc::min {*}$register_values] [tcl::mathfunc::max {*}$register_values] \
  [expr {[tcl::mathfunc::max {*}$register_values] - [tcl::mathfunc::min {*}$register_values]}] $ungated_mean]

# paths by the branches at their ends, now and with every gate's branch moved to the ungated mean
# A setup path gains what its launch branch is late and loses what its capture
# branch is late; hold the other way round. Derates and the common-path credit
# stay as they are, so the balanced slack is an estimate.
if {[llength $paths]} {
  set classes {}
  foreach entry $paths {
    lassign $entry delay slack launch capture
    set from [dict get $sink_branch $launch]
    set to [dict get $sink_branch $capture]
    set shift [expr {[dict get $offset $from] - [dict get $offset $to]}]
    set balanced [expr {$delay eq "max" ? $slack + $shift : $slack - $shift}]
    set kind [expr {$from eq "ungated" ? "ungated" : ($from eq "macros" ? "macro" : "gated")}]
    set to_kind [expr {$to eq "ungated" ? "ungated" : ($to eq "macros" ? "macro" : "gated")}]
    if {$kind eq "gated" && $to_kind eq "gated"} {
      set to_kind [expr {$from eq $to ? "same gate" : "other gate"}]
    }
    set class "$delay $kind to $to_kind"
    if {![dict exists $classes $class]} {
      dict set classes $class [list 0 1e9 1e9 {}]
    }
    lassign [dict get $classes $class] count worst worst_balanced example
    if {$slack < $worst} {
      set example "$launch -> $capture"
    }
    dict set classes $class [list [expr {$count + 1}] [expr {min($worst, $slack)}] [expr {min($worst_balanced, $balanced)}] $example]
  }
  set stream [open $out_dir/paths_$corner.tsv w]
  puts $stream "class\tpaths\tworst_ps\tworst_balanced_ps\tworst_path"
  puts ""
  puts "paths within $window_ps ps of failing, at most 4 an endpoint, by launch and capture branch"
  puts [format "%-32s %6s %8s %9s  %s" class paths worst balanced worst_path]
  foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] count worst worst_balanced example
    puts [format "%-32s %6d %8.1f %9.1f  %s" $class $count $worst $worst_balanced $example]
    puts $stream [join [list $class $count [format %.2f $worst] [format %.2f $worst_balanced] $example] "\t"]
  }
  close $stream
}

# clock power by branch, at typical
# Gated branches switch at the full clock rate here, since the timer takes the
# clock's own activity through a gate, so their figures are an upper bound.
if {$corner eq "typical"} {
  set cells {}
  foreach name [concat [dict keys $buffer_branch] [dict keys $gate_feed]] {
    lappend cells [get_cells $name]
  }
  set report $out_dir/clock_cells_power.txt
  report_power -instances $cells -digits 6 > $report
  report_power -digits 6 > $out_dir/power.txt
  # the report writes names without the database's escapes
  set branch_of {}
  dict for {buffer branch} $buffer_branch {
    dict set branch_of [string map {\\ {}} $buffer] $branch
  }
  foreach gate [dict keys $gate_feed] {
    dict set branch_of [string map {\\ {}} $gate] gates
  }
  set power {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+(\S+)\s*$} $line -> internal switching leakage total name]} {
      set name [string map {\\ {}} $name]
      if {![dict exists $branch_of $name]} {
        puts "FAIL power report names $name, which is no clock cell"
        exit 1
      }
      set branch [dict get $branch_of $name]
      foreach {key value} [list cells 1 internal $internal switching $switching total $total] {
        dict set power $branch $key [expr {([dict exists $power $branch $key] ? [dict get $power $branch $key] : 0) + $value}]
      }
    }
  }
  close $stream
  puts ""
  puts "clock cell power at typical in mW (internal, switching of the driven net, total)"
  set grouped {}
  dict for {branch figures} $power {
    set group [expr {$branch in {trunk ungated macros gates} ? $branch : "gated branches"}]
    dict for {key value} $figures {
      dict set grouped $group $key [expr {([dict exists $grouped $group $key] ? [dict get $grouped $group $key] : 0) + $value}]
    }
  }
  set all_cells 0
  set all_total 0.0
  dict for {group figures} $grouped {
    puts [format "%-14s cells %4d internal %.3f switching %.3f total %.3f" $group [dict get $figures cells] \
      [expr {[dict get $figures internal] * 1e3}] [expr {[dict get $figures switching] * 1e3}] [expr {[dict get $figures total] * 1e3}]]
    incr all_cells [dict get $figures cells]
    set all_total [expr {$all_total + [dict get $figures total]}]
  }
  if {$all_cells != [llength $cells]} {
    puts "FAIL the power report gives $all_cells of [llength $cells] clock cells"
    exit 1
  }
  set trunk_power [dict get $grouped trunk]
  puts [format "all clock cells %d, %.3f mW; a trunk buffer %.1f uW, so the buffers above cost at most %.3f mW" $all_cells [expr {$all_total * 1e3}] \
    [expr {[dict get $trunk_power total] / [dict get $trunk_power cells] * 1e6}] \
    [expr {$added * [dict get $trunk_power total] / [dict get $trunk_power cells] * 1e3}]]
}
puts "wrote $out_dir"
