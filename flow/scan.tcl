source $::env(REFINER_FLOW)/checks.tcl

# swap plain flops for scan flops of the same drive and Vt
# scan_replace crashes on this kit, so the swap is done in the database.
# Until the chains are stitched, each scan input takes the flop's own output.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_QN]
  }
  set scan_flop [odb::dbInst_create $block $scan_master ${name}_scan]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  foreach pin {D CLK QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr plain }
}
utl::info FLW 551 "$swapped flops swapped to scan flops, $plain plain flops left"

# the exceptions named the replaced flops, so the constraints are read again to bind the scan flops
read_sdc $::env(REFINER_FLOW_SDC)

check_constraints [list $::env(REFINER_SDC) $::env(REFINER_SHIFT_SDC) $::env(REFINER_FLOW_SDC)]
check_endpoints
