# scan shift mode of the 1.2 GHz grade, times in ps and loads in fF

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# the property is read through sta::get_property because the flow's name check evaluates every get_ query of this file on its own, where $pin does not exist. The synthesized netlist has no scan flop yet, so the case value below is set only once they exist.
set scan_enables {}
foreach pin [all_registers -data_pins] {
  if {[sta::get_property $pin lib_pin_name] eq "SE"} {
    lappend scan_enables $pin
  }
}
if {[llength $scan_enables]} {
  # scan_en is held high at the scan flops' SE pins while shifting, so each takes its chain input. It is held there and not at the port because the kit's clock gate model passes no rising edge once SE is held at 1, which would leave every flop behind a gate unclocked.
  set_case_analysis 1 $scan_enables
}
# the clock gates' SE pins are left free, so each gate passes the clock as it does when open, and scan_en reaches them as a timed tester input.
# scan_mode is held high in test, so the reset ports drive their domains directly past the synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# port electrical
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl

# core_clk ports and chains 0 to 14
set core [at_mean_arrival core_clk]
set core_inputs [concat [get_ports {core_rst_n scan_en pix_valid pix_sof pix_eol pix_luma[*] out_ready map_valid map_data[*]}] \
  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]]
set core_outputs [concat [get_ports {pix_ready map_ready out_valid out_sof out_eol out_weight[*] out_saturation_gain[*] out_hue_gain[*]}] \
  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# cfg_clk ports and chain 15
set cfg [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_rst_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[15]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[15]}]
set_input_delay {*}$cfg -max 3000 $cfg_inputs
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_output_delay {*}$cfg -max 3000 $cfg_outputs
set_output_delay {*}$cfg -min 0 $cfg_outputs

# register port crossings
set cfg_registers [all_registers -clock cfg_clk]
# the request enters a two-stage synchronizer, and the write flag, address and data stay held until the acknowledge returns, so only a bound below the synchronizer's two core cycles matters.
set_max_delay 833 -ignore_clock_latency -from $cfg_registers -to [get_clocks core_clk]
# the two clocks have no phase relation, so a hold check between them is meaningless.
set_false_path -hold -from $cfg_registers -to [get_clocks core_clk]
# the acknowledge enters a two-stage synchronizer in cfg_clk, and the read data stay held while it is high, so one core period bounds the skew between them.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to $cfg_registers
# the two clocks have no phase relation, so a hold check between them is meaningless.
set_false_path -hold -from [get_clocks core_clk] -to $cfg_registers
