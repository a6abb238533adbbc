# one corner's Liberty and SPEF, in a session that holds only that corner
# With the slow corner loaded as well, the fast view's clock-to-output at
# out_valid came out 189 ps late on run 004, near the slow corner's figure.
# The platform calls the typical corner TC, and the macros have only a typical
# view, which serves at every corner.
set corner $::env(VIEWS_CORNER)
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
source $::env(PLATFORM_TCL)
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

read_db $::env(VIEWS_ODB)
set ::clock_tree_built 1
read_sdc $::env(REFINER_ROOT)/constraints/refiner_views.sdc

# parasitics as the final report extracts them
# The kit's rules hold one process corner, so the three SPEF files carry the same RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(VIEWS_DIR)/refiner_$corner.spef
write_spef $spef
read_spef $spef

# timing view
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name refiner_$corner -cell_name $::env(DESIGN_NAME) $::env(VIEWS_DIR)/refiner_$corner.lib

# block timing for the read-back, at the functional output load
# The timer sees a new load only from the next read of the parasitics.
set_load {*}$::views_output_load
read_spef $spef

proc port_figures {output input} {
  set path [find_timing_paths -to [get_ports $output] -path_delay max]
  set clock_to_output [get_property [lindex [get_property $path points] end] arrival]
  set clock [get_name [get_property $path endpoint_clock]]

  set path [find_timing_paths -from [get_ports $input] -path_delay max]
  set start [get_property [lindex [get_property $path points] 0] arrival]
  set setup [expr {[sta::time_sta_ui [$path data_arrival_time]] - $start
    - [sta::time_sta_ui [$path target_clk_delay]] + [sta::time_sta_ui [$path margin]]}]
  return [list $clock $clock_to_output $setup]
}

set output $::env(VIEWS_OUTPUT)
set input $::env(VIEWS_INPUT)
set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $output] max]]
lassign [port_figures $output $input] clock derated_output derated_setup

# write_timing_model leaves the SDC's derates out of every arc
unset_timing_derate
lassign [port_figures $output $input] clock clock_to_output setup

file mkdir $::env(VIEWS_DIR)/readback
set stream [open $::env(VIEWS_DIR)/readback/block_$corner.json w]
puts $stream [format {{
  "corner": "%s",
  "database": "%s",
  "cell": "%s",
  "clock": "%s",
  "output": "%s",
  "input": "%s",
  "load_ff": %.3f,
  "clock_to_output_ps": %.2f,
  "setup_ps": %.2f,
  "derated_clock_to_output_ps": %.2f,
  "derated_setup_ps": %.2f
}} $corner $::env(VIEWS_ODB) $::env(DESIGN_NAME) $clock $output $input $load \
  $clock_to_output $setup $derated_output $derated_setup]
close $stream
