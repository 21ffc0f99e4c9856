# JDET scan shift mode, tester at 20 MHz

# Clocks
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name hclk -period 50.0 [get_ports hclk]
set_clock_uncertainty -setup 0.375 [get_clocks {clk_core hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core hclk}]

# Test pins
# Scan shift holds the scan enable on, and test mode takes the core registers' reset
# straight from rst_core_n.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports -filter "direction == output" res_*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set bus_clock [at_mean_arrival hclk]

# Scan chains
# Chains 0 to 6 are clocked by clk_core and chain 7 by hclk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 20.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 20.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$bus_clock -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$bus_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus_clock -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$bus_clock -min 0.0 [get_ports {scan_out[7]}]

# Functional ports, held by the tester
set core_inputs [get_ports -filter "direction == input" {smp_* res_*}]
set core_outputs [get_ports -filter "direction == output" {smp_* res_*}]
set_input_delay {*}$core_clock -max 20.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 20.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

set bus_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$bus_clock -max 20.0 $bus_inputs
set_input_delay {*}$bus_clock -min 0.0 $bus_inputs
set_output_delay {*}$bus_clock -max 20.0 $bus_outputs
set_output_delay {*}$bus_clock -min 0.0 $bus_outputs

# Crossings between clk_core and hclk
# The clocks are asynchronous, and every crossing enters a two-flop synchronizer or a holding
# register whose load a synchronized request qualifies. The path needs only a bound of one
# functional clk_core period without clock latency, and hold has no meaning across the crossing.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# Core reset
# rst_core_n is asserted asynchronously and, in test mode, reaches the core registers without
# the synchronizer, so it has no clock to be timed against. Its delay is bounded like a
# crossing, and hold is not checked.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# Transition limits, tighter than the library's
set_max_transition 1.2 [current_design]
set_max_transition 0.6 -clock_path [get_clocks {clk_core hclk}]

# Derates for on-chip variation
# The SRAM has a typical view only, so its delays get 10% each way instead of 5%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
