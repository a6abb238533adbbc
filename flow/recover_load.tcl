# one mode at one corner, as sign-off times them: an SDC cannot be unloaded,
# and the RVT views differ in arcs between the kit's corners
set mode $::env(RECOVER_MODE)
set corner $::env(RECOVER_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RECOVER_WORK)/recover.odb
set block [ord::get_db_block]

# the SDC places the port budgets at the mean clock arrival, which wants the
# parasitics, and a load set after the SPEF is timed wrongly until it is read again
set spef $::env(RECOVER_WORK)/recover.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc [dict get [list func $::env(REFINER_SDC) shift $::env(REFINER_SHIFT_SDC)] $mode]
read_spef $spef
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# swaps so far, each instance with the master it had in the closed database
set swaps [dict create]
set swap_list $::env(RECOVER_WORK)/recover_swaps.tsv
if {[file exists $swap_list]} {
  set stream [open $swap_list]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {$line eq ""} continue
    lassign [split $line "\t"] name start
    dict set swaps $name $start
  }
  close $stream
}

proc write_swaps {} {
  global swaps swap_list block
  set stream [open $swap_list w]
  dict for {name start} $swaps {
    if {[[[$block findInst $name] getMaster] getName] ne $start} {
      puts $stream "$name\t$start"
    }
  }
  close $stream
}

# the same cell one threshold flavour slower (step 1) or faster (step -1), or NULL
proc flavour {master step} {
  if {![regexp {^(.+)_ASAP7_75t_(SL|L|R)$} [$master getName] -> stem vt]} {
    return NULL
  }
  set order {SL L R}
  set next [lindex $order [expr {[lsearch $order $vt] + $step}]]
  if {$next eq ""} {
    return NULL
  }
  return [[ord::get_db] findMaster ${stem}_ASAP7_75t_$next]
}
