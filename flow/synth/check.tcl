# Constraints and timing of the synthesized netlist in one mode (CHECK_MODE), run by sta

set tech_dir $::env(TECH_DIR)
set reports $::env(REPORT_DIR)
set mode $::env(CHECK_MODE)

define_corners ss_100C_1v60 ff_n40C_1v95
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    read_liberty -corner $corner $tech_dir/sky130_fd_sc_hd__$corner.lib
    read_liberty -corner $corner $tech_dir/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
}
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design jdet

# Constraints
# The flow's variant is the functional file with the test pins free. Every warning while
# reading counts as a fault, so that no name that matches nothing goes unseen.
if {$mode eq "flow"} {
    set ::free_test_pins 1
    set sdc $::env(SDC_FLOW)
} else {
    set sdc $::env(SDC_[string toupper $mode])
}
sta::redirect_string_begin
read_sdc -echo $sdc
set read_log [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $read_log]

# Reports
set report $reports/1_synth_$mode.rpt
set channel [open $report w]
puts $channel "Mode $mode, $sdc, ideal clocks, no wires\n"
puts $channel "Warnings while reading the SDC: [llength $warnings]"
foreach line $warnings {
    puts $channel "  $line"
}
close $channel
report_checks -path_delay max -scenes ss_100C_1v60 -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -scenes ff_n40C_1v95 -group_path_count 3 -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
check_setup -verbose >> $report

# Unconstrained inputs, outputs, endpoints, unclocked registers, loops and generated clocks
# A constant pin needs no timing, and an input that a set_max_delay bounds needs no budget.
proc excused {kind name} {
    set port [get_ports -quiet $name]
    set pin [expr {$port ne "" ? [sta::get_port_pin $port] : [get_pins -quiet $name]}]
    if {$pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} {
        return 1
    }
    if {$kind eq "input_delay"} {
        foreach end [find_timing_paths -from $pin -path_delay max] {
            if {[$end is_path_delay]} {
                return 1
            }
        }
    }
    return 0
}

set findings {}
foreach {kind flags} {input_delay {1 0 0 0 0 0 0} output_delay {0 1 0 0 0 0 0} clock {0 0 0 1 0 0 0}
                      endpoints {0 0 0 0 1 0 0} loops {0 0 0 0 0 1 0} generated_clocks {0 0 0 0 0 0 1}} {
    foreach finding [sta::check_timing_cmd {*}$flags] {
        foreach name [lrange $finding 1 end] {
            if {![excused $kind $name]} {
                lappend findings "$kind $name"
            }
        }
    }
}
set channel [open $report a]
puts $channel "\nUnconstrained after exemptions: [llength $findings]"
foreach finding $findings {
    puts $channel "  $finding"
}
close $channel

puts "$mode: [llength $warnings] SDC warnings, [llength $findings] unconstrained, worst setup slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
if {[llength $warnings] || [llength $findings]} {
    puts "see $report"
    exit 1
}
