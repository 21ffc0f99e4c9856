# JDET 100 MHz grade, functional mode

# Clocks
create_clock -name clk_core -period 10.0 [get_ports clk_core]
create_clock -name hclk -period 25.0 [get_ports hclk]
set_clock_uncertainty -setup 0.375 [get_clocks {clk_core hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core hclk}]

# Test pins
# The implementation flow reads this file with free_test_pins set to 1. The test pins then stay
# free, so that timing repair also sees the scan shift paths and the raw reset.
if {![info exists ::free_test_pins] || !$::free_test_pins} {
    # Functional mode holds scan shift and test mode off
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports -filter "direction == output" res_*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set bus_clock [at_mean_arrival hclk]

# Sample interface, derotator adjacent
set sample_inputs [get_ports -filter "direction == input" smp_*]
set_input_delay {*}$core_clock -max 5.0 $sample_inputs
set_input_delay {*}$core_clock -min 0.0 $sample_inputs
set_output_delay {*}$core_clock -max 5.0 [get_ports smp_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports smp_ready]

# Result interface, decoder across the die
set result_outputs [get_ports -filter "direction == output" res_*]
set_input_delay {*}$core_clock -max 6.25 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_clock -max 6.25 $result_outputs
set_output_delay {*}$core_clock -min 0.0 $result_outputs

# AHB-Lite slave, and hresetn, whose release is synchronous to hclk
set bus_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$bus_clock -max 11.0 $bus_inputs
set_input_delay {*}$bus_clock -min 0.0 $bus_inputs
set_output_delay {*}$bus_clock -max 11.0 $bus_outputs
set_output_delay {*}$bus_clock -min 0.0 $bus_outputs

# Scan ports
# They carry no data in this mode, but the first and last register of each chain are timed
# through them all the same, so they get the sample port's budget. Chains 0 to 6 are clocked
# by clk_core and chain 7 by hclk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 5.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 5.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$bus_clock -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$bus_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus_clock -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$bus_clock -min 0.0 [get_ports {scan_out[7]}]

# Scan enable and test mode, timed in the flow only
# They get the same budget, so that repair buffers their nets like those of any other input.
if {[info exists ::free_test_pins] && $::free_test_pins} {
    set test_pins [get_ports {scan_en test_mode}]
    set_input_delay {*}$core_clock -max 5.0 $test_pins
    set_input_delay {*}$core_clock -min 0.0 $test_pins
    set_input_delay {*}$bus_clock -max 5.0 -add_delay $test_pins
    set_input_delay {*}$bus_clock -min 0.0 -add_delay $test_pins
}

# Crossings between clk_core and hclk
# The clocks are asynchronous, and every crossing enters a two-flop synchronizer or a holding
# register whose load a synchronized request qualifies. The path needs only a bound of one
# clk_core period without clock latency, and hold has no meaning across the crossing.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# Core reset
# rst_core_n is asserted asynchronously and released through the reset synchronizer, so it has
# no clock to be timed against. Its delay is bounded like a crossing, and hold is not checked.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_core_n]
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
