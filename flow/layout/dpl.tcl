# Design repair, detailed placement and placed timing
source flow/layout/load.tcl

read_db $build/3_2_stitch.odb
source flow/tech/tech.tcl
read_constraints
use_cells repair
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]

# Port buffers
# Sign-off wants a buffer between every switching port and the logic. The clock ports get
# theirs with the tree.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# Repair
estimate_parasitics -placement
repair_design

# Detailed placement
# conb_1 next to some cells breaks npc.2, so it keeps one site clear on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# New cells on the supplies
global_connect
check_supply
check_constraints

# Placed timing at the slow corner
proc append_title {file title} {
  set channel [open $file a]
  puts $channel $title
  close $channel
}

estimate_parasitics -placement
set report $reports/3_3_timing.rpt
file delete $report
append_title $report "Placed timing at ss_100C_1v60 with $::env(SDC_FLOW), test pins free\n"
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -scenes ss_100C_1v60 -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $report

# Add-compare-select loop and the traceback read of the survivor banks
set acs_paths [unit_paths jdet_acs]
set acs {}
set survivors {}
foreach inst [$block getInsts] {
  if {[in_unit $inst $acs_paths] && [$inst findITerm CLK] ne "NULL"} {
    lappend acs [$inst getName]
  }
  if {[[$inst getMaster] isBlock] && [regexp {(^|[/.])u_sv[01]([/.]|$)} [$inst getName]]} {
    lappend survivors [$inst getName]/dout0*
  }
}

append_title $report "\nAdd-compare-select loop"
if {[llength $acs] > 0} {
  report_checks -path_delay max -scenes ss_100C_1v60 -from [get_cells $acs] -to [get_cells $acs] -digits 3 \
    -format full_clock_expanded >> $report
} else {
  append_title $report "no register in jdet_acs"
}
append_title $report "\nTraceback read of the survivor banks"
if {[llength $survivors] > 0} {
  report_checks -path_delay max -scenes ss_100C_1v60 -through [get_pins $survivors] -digits 3 \
    -format full_clock_expanded >> $report
} else {
  append_title $report "no macro under u_sv0 or u_sv1"
}

report_design_area
report_tns
report_wns

write_stage 3_3_dpl
