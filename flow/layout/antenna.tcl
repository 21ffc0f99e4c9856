# Antenna repair on the routed database, judged on its GDS
source flow/layout/load.tcl
source flow/layout/tree.tcl
source flow/layout/antenna_buffers.tcl

# The GDS, with the metal and gates inside the SRAMs and cells, is checked by
# scripts/check_gds_antennas.py, and each net over the rule gets a buffer beside its loads
# (flow/layout/antenna_buffers.tcl). Up to three rounds run, each in a new session.
set round [expr {[info exists ::env(ANTENNA_ROUND)] ? $::env(ANTENNA_ROUND) : 1}]
set source [expr {$round == 1 ? "5_3_eco" : "5_4_antenna_round"}]
read_db $build/$source.odb
source flow/tech/tech.tcl
read_tree_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set report $reports/5_4_antenna.rpt
if {$round == 1} {
  file delete $report
  append_title $report "Antenna repair of [file tail $build]/5_3_eco.odb on its GDS\n"
}

# GDS and its check
set check_def $build/5_4_antenna_check.def
set check_gds $build/5_4_antenna_check.gds
set nets_file $build/5_4_antenna_nets.txt
set round_report $reports/5_4_antenna_round$round.rpt
file delete $nets_file $round_report
write_def $check_def
exec klayout -zz -r flow/layout/gds.py -rd def_file=$check_def -rd gds_file=$check_gds \
  -rd tech_dir=$::env(TECH_DIR) >@ stdout 2>@ stderr
catch {exec $::env(KLAYOUT_PYTHON) scripts/check_gds_antennas.py --gds $check_gds --lef $::env(ANTENNA_LEF) \
  --threads $::env(THREADS) --report $round_report --nets $nets_file >@ stdout 2>@ stderr}
set verdict ""
if {[file exists $round_report]} {
  set channel [open $round_report]
  regexp -line {^(PASS|FAIL) antenna: (\d+) violations on (\d+) nets.*$} [read $channel] verdict result count nets
  close $channel
}
if {$verdict eq "" || ($result eq "FAIL" && ![file exists $nets_file])} {
  error "the GDS antenna check of round $round gave no verdict"
}
append_title $report "round $round: $verdict"
file delete $check_def $check_gds
if {$result eq "PASS"} {
  write_stage 5_4_antenna
  file delete $build/5_4_antenna_round.odb
  exit
}
if {$round > 3} {
  error "the GDS antenna check still finds $count violations after three rounds"
}

set worst [read_antenna_nets $nets_file]
if {[dict size $worst] != $nets} {
  error "the GDS antenna check names $nets nets in its report and [dict size $worst] in $nets_file"
}

remove_filler_cells
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# A buffer for the loads of each net
global_route -start_incremental
set touched [insert_antenna_buffers $worst $report 0]

# Legalisation of the new and resized buffers alone
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" &&
      $inst ni $antenna_buffers_sized} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
filler_placement -prefix FILLER_ $fillers
global_connect
check_supply

# Detailed route and the flow's own antenna repair of the new wires
set route_args [list -output_drc $reports/5_4_antenna_markers.rpt -verbose 1 -droute_end_iter 64]
file delete $reports/5_4_antenna_markers.rpt
detailed_route {*}$route_args
set repairs 0
while {[check_antennas -report_file $reports/5_4_antennas.rpt] > 0 && $repairs < 3} {
  remove_filler_cells
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10
  filler_placement -prefix FILLER_ $fillers
  global_connect
  detailed_route {*}$route_args
  incr repairs
}
set antennas [check_antennas -report_file $reports/5_4_antennas.rpt]
set markers 0
if {[file exists $reports/5_4_antenna_markers.rpt]} {
  set channel [open $reports/5_4_antenna_markers.rpt]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
append_title $report "round $round: [dict size $worst] buffers, router markers $markers, check_antennas nets $antennas"
if {$markers > 0 || $antennas > 0} {
  write_db $build/5_4_antenna_failed.odb
  error "the antenna repair left $markers router markers and $antennas nets over check_antennas"
}

# The next round checks the result in a new session
write_db $build/5_4_antenna_round.odb
set ::env(ANTENNA_ROUND) [expr {$round + 1}]
exec openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/layout/antenna.tcl >@ stdout 2>@ stderr
