# a written timing view, instantiated alone and timed as the integrator will time it
set cell $::env(READBACK_CELL)
set clock $::env(READBACK_CLOCK)
set output $::env(READBACK_OUTPUT)
set input $::env(READBACK_INPUT)
read_liberty $::env(READBACK_LIBERTY)

set netlist $::env(READBACK_WORK)/readback.v
set stream [open $netlist w]
puts $stream "module readback ($clock, $input, $output);"
puts $stream "  input $clock;"
puts $stream "  input $input;"
puts $stream "  output $output;"
puts $stream "  $cell u_block (.$clock\($clock\), .$input\($input\), .$output\($output\));"
puts $stream "endmodule"
close $stream
read_verilog $netlist
link_design readback

create_clock -name $clock -period 1000 [get_ports $clock]
# An ideal clock takes the view's insertion delay back out of its clock-to-output arcs.
set_propagated_clock [all_clocks]
set_input_delay 0 -clock $clock [get_ports $input]
set_output_delay 0 -clock $clock [get_ports $output]
set_load $::env(READBACK_LOAD_FF) [get_ports $output]

# a figure without a path stays null, so the comparison can name it
set clock_to_output null
set path [find_timing_paths -to [get_ports $output] -path_delay max]
if {[llength $path]} {
  set clock_to_output [get_property [lindex [get_property $path points] end] arrival]
}

set setup null
set path [find_timing_paths -from [get_ports $input] -path_delay max]
if {[llength $path] && [$path is_check]} {
  set start [get_property [lindex [get_property $path points] 0] arrival]
  set setup [expr {[sta::time_sta_ui [$path data_arrival_time]] - $start
    - [sta::time_sta_ui [$path target_clk_delay]] + [sta::time_sta_ui [$path margin]]}]
}

set stream [open $::env(READBACK_RESULT) w]
puts $stream "{\"clock_to_output_ps\": $clock_to_output, \"setup_ps\": $setup}"
close $stream
