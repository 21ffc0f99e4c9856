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
# The repair runs only on a real miss. On the third full layout a repair of 24 hold endpoints
# that met zero but not the margin left the incremental route with 10 shorts that it could not
# clear, and the router found no access to an untouched flop's reset pin (DRT-1231).
if {$setup >= 0 && $hold >= 0} {
  append_title $report "no repair: setup and hold are met with extracted parasitics"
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
# New and resized cells keep two sites clear on either side. Abutting a routed flop, a new hold
# buffer left the router no access to the flop's reset pin (DRT-1231).
set moving {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "LOCKED" && ![[$inst getMaster] isBlock]
      && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    lappend moving [$inst getName]
  }
}
if {[llength $moving] > 0} {
  set_placement_padding -instances [get_cells $moving] -left 2 -right 2
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# The padding only keeps new cells apart while they are placed. The filler may abut them, and
# the placement check would count that against it.
if {[llength $moving] > 0} {
  set_placement_padding -instances [get_cells $moving] -left 0 -right 0
}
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
# The router can stop on a pin it finds no access to (DRT-1231), on a net that the repair did
# not touch. The wires of that cell's nets are then removed as well, and routing starts again.
proc route_eco {} {
  global reports
  for {set round 1} {$round <= 5} {incr round} {
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $reports/5_3_eco_markers.rpt -verbose 1} message]
    set text [utl::redirectStringEnd]
    puts -nonewline $text
    if {!$failed} {
      return
    }
    if {![regexp {Pin (\S+) does not have access point} "$text $message" -> pin]} {
      error $message
    }
    set name [string range $pin 0 [string last / $pin]-1]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {"\\" ""} $name]]
    }
    if {$inst eq "NULL"} {
      error "router found no access to $pin, and no cell $name"
    }
    puts "round $round: no access to $pin, rerouting the nets of $name"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  error "detailed route of the repair failed five times"
}

route_eco
set antennas [check_antennas -report_file $reports/5_3_antennas.rpt]
if {$antennas > 0} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10
  route_eco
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
