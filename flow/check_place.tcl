source $::env(REFINER_FLOW)/stitch.tcl

check_constraints [list $::env(REFINER_SDC) $::env(REFINER_SHIFT_SDC) $::env(REFINER_FLOW_SDC)]
check_endpoints
check_macros
