# CLOCKS
set core_period 5000
set apb_period 5000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has a typical view only, so its delays are derated by 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# MODE
# Shift mode holds scan enable high, which opens every clock gate and selects the scan inputs.
set_case_analysis 1 [get_ports scan_en]
# Scan mode is held high, so the resets come from their pins. The tester holds both resets high while
# it shifts, or the chains would be cleared, so their paths to the ports are not timed in this mode.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports {rst_core_n preset_n}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set apb [at_mean_arrival pclk]

# EDGE STREAM
set stream_inputs [get_ports {s_axis_tdata s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$core -max 2000 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 2000 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# BEAM PORT
set beam_outputs [get_ports {beam_data beam_valid beam_last}]
set_input_delay {*}$core -max 2000 [get_ports beam_ready]
set_input_delay {*}$core -min 0 [get_ports beam_ready]
set_output_delay {*}$core -max 2000 $beam_outputs
set_output_delay {*}$core -min 0 $beam_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 2000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN CHAIN ENDS
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 2000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 2000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

set_input_delay {*}$apb -max 2000 [get_ports {scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb -max 2000 [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16]}]

# APB CROSSING
# The four-phase handshake synchronizes request and acknowledge and holds the data while they are
# high. Every path between the clocks is bounded to one functional clk_core period (941 ps), and
# hold is not checked.
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
