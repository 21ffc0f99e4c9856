# Global route, antenna buffers, repair with its parasitics, and antenna diodes
source flow/layout/load.tcl
source flow/layout/tree.tcl
source flow/layout/antenna_buffers.tcl
source $::env(MARGINS)

read_db $build/4_1_cts.odb
source flow/tech/tech.tcl
read_tree_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

set report $reports/5_1_grt.rpt
file delete $report
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set_layer_adjustments

# Global route
# A congested result is kept, so that its report and picture show where, and the stage fails
# at its end.
proc route_overflow {log} {
  set overflow 0
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
      set overflow $total
    }
  }
  return $overflow
}

utl::redirectStringBegin
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $reports/5_1_congestion.rpt
set route_log [utl::redirectStringEnd]
puts $route_log
set overflow [route_overflow $route_log]

# Repair with global-route parasitics
estimate_parasitics -global_routing
append_title $report "Global route of [file tail $build]/5_1_grt.odb\n"
append_title $report "first route: overflow $overflow"
report_slack $report "routed"

# The antenna diodes come after this repair and load the SRAM address nets, which then
# passed the 1.2 ns slew limit by up to 0.1 ns, so repair keeps half the limit in hand.
use_cells repair
repair_design -slew_margin 50 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin(grt)
use_cells hold
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin(grt)
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Antennas
# The SRAM inputs carry a gate area in the run-time LEF, so their nets are checked too.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30

# Antenna buffers on the nets that the guides put near the partial antenna rule
# They go in here, so that the global-route estimate and the repairs that rest on it see them.
# On the nets that the GDS check finds, the guides of the repaired route with its diodes give
# the ratio within -2.1% to +4.8% of the check's figure (run record "Antenna buffers at global
# route"), so each net over ANTENNA_SHARE of its limit on met3 to met5 gets a buffer, and setup
# and hold are repaired again. Before the diodes, 510 nets of release 1.0's sources were over
# the share with no diffusion joined, so the prediction follows them. Every net that the GDS
# check found on four layouts was over on met3 or met4; on met1 and met2 the guides are mostly
# pin access, whose joins to the driver they do not settle, and their nets over the share are
# only reported. A second pass takes the nets that the second repair lengthened. The antenna
# stage after the ECO stage still judges the GDS.
proc antenna_buffer_pass {name} {
  global report build
  set all [predict_antenna_nets $name $::env(ANTENNA_SHARE)]
  set worst [read_antenna_nets $build/${name}_nets.txt {met3 met4 met5}]
  append_title $report "\nantenna prediction $name: [dict size $all] nets over $::env(ANTENNA_SHARE) of the limit,\
    [dict size $worst] of them on met3 to met5"
  dict for {net figures} $all {
    if {![dict exists $worst $net]} {
      append_title $report [format "  %s on %s: ratio %.0f against %.0f, below met3, left to the routed check" \
        $net {*}[lrange $figures 1 3]]
    }
  }
  if {[dict size $worst] == 0} {
    return 0
  }
  global_route -start_incremental
  set touched [insert_antenna_buffers $worst $report 1]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  return [llength $touched]
}
if {[antenna_buffer_pass 5_1_antenna] > 0} {
  use_cells repair
  repair_timing -setup -setup_margin $setup_margin(grt)
  use_cells hold
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin(grt)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  antenna_buffer_pass 5_1_antenna_second
}
check_antennas -report_file $reports/5_1_antennas.rpt
check_placement -verbose

# New cells on the supplies
global_connect
check_supply
check_constraints

# Report with global-route parasitics
estimate_parasitics -global_routing
utl::redirectStringBegin
global_route -start_incremental
global_route -end_incremental -verbose
set route_log [utl::redirectStringEnd]
puts $route_log
if {[regexp {Total\s+\d+} $route_log]} {
  set overflow [route_overflow $route_log]
}
append_title $report "\nfinal route: overflow $overflow"
report_slack $report "repaired"
report_cells $report "repaired"
report_clock_tree $report [port_registers]
set clock_slew_over [report_clock_slew $report]
append_title $report "\nSkew"
report_clock_skew -setup -scenes ss_100C_1v60 -digits 3 >> $report
report_clock_skew -hold -scenes tt_025C_1v80 -digits 3 >> $report
report_clock_skew -hold -scenes ff_n40C_1v95 -digits 3 >> $report
append_title $report "\nWorst setup paths at ss_100C_1v60"
report_checks -path_delay max -scenes ss_100C_1v60 -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $report
append_title $report "\nWorst hold paths at ss_100C_1v60"
report_checks -path_delay min -scenes ss_100C_1v60 -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
append_title $report "\nWorst hold paths at tt_025C_1v80"
report_checks -path_delay min -scenes tt_025C_1v80 -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
append_title $report "\nWorst hold paths at ff_n40C_1v95"
report_checks -path_delay min -scenes ff_n40C_1v95 -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -violators -digits 3 >> $report

write_guides $build/5_1_grt.guide
write_stage 5_1_grt
if {$overflow > 0} {
  error "global route left $overflow overflowing tracks"
}
