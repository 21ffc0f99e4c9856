# Timing repair on the routed database with extracted parasitics
source flow/layout/load.tcl
source flow/layout/tree.tcl
source flow/margins.tcl

read_db $build/5_2_drt.odb
source flow/tech/tech.tcl
read_tree_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
foreach {corner side} {ss_100C_1v60 max ff_n40C_1v95 min} {
  read_spef -corner $corner $build/5_2_drt_$side.spef
}

set block [ord::get_db_block]
set report $reports/5_3_eco.rpt
file delete $report
append_title $report "Repair of [file tail $build]/5_2_drt.odb with extracted parasitics\n"
report_slack $report "routed"

set setup [expr {[sta::worst_slack_scene [sta::find_scene ss_100C_1v60] max] * 1e9}]
set hold [expr {[sta::worst_slack_scene [sta::find_scene ff_n40C_1v95] min] * 1e9}]
if {$setup >= $setup_margin(eco) && $hold >= $eco_hold_margin} {
  append_title $report "no repair: setup and hold keep the ECO margins"
  write_stage 5_3_eco
  exit
}

# Cells before the repair
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
set before [cell_states]

# Repair
# Unchanged cells are locked through legalisation, so only new and resized cells move.
global_route -start_incremental
use_cells repair
repair_timing -setup -setup_margin $setup_margin(eco)
use_cells hold
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin(eco)

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# The padding only keeps new cells off the tie cells. The filler may abut them, as after the
# first route, and the placement check would count that against it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0

# Wires of every net whose pins changed or moved are routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
append_title $report "cells new, resized or moved: $changed, nets rerouted: [dict size $touched]"

set fillers {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
detailed_route -output_drc $reports/5_3_eco_markers.rpt -verbose 1
set antennas [check_antennas -report_file $reports/5_3_antennas.rpt]
if {$antennas > 0} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10
  detailed_route -output_drc $reports/5_3_eco_markers.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/5_3_antennas.rpt]
}
filler_placement -prefix FILLER_ $fillers
global_connect
check_placement -verbose
check_supply

set markers 0
if {[file exists $reports/5_3_eco_markers.rpt]} {
  set channel [open $reports/5_3_eco_markers.rpt]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
append_title $report "router markers: $markers, antenna nets: $antennas"
write_stage 5_3_eco
if {$markers > 0 || $antennas > 0} {
  error "the repair left $markers router markers and $antennas antenna nets"
}
