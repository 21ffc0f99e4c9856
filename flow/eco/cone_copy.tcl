# Functional ECO: copies the cones that flow/eco/cones.py found into the released database
source flow/layout/load.tcl
source flow/layout/tree.tcl
source flow/margins.tcl
source flow/eco/patch.tcl

set fillers {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

proc remove_filler_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

# Detailed route, antennas, filler and the stage database
# The router's first pass can stop on a pin that the patch did not touch (DRT-1231), as it did
# on u_ctrl.frames[6]_reg/RESET_B in the run eco-5. The wires of that pin's net are removed,
# the database is written, and a new session finds the pin's access again and routes the net.
# Up to the run eco-6 every net of the cell lost its wires, as in the release's repair stage.
proc route_and_write {} {
  global build reports report fillers
  set block [ord::get_db_block]
  set route_args [list -output_drc $reports/5_2_cone_markers.rpt -verbose 1 -droute_end_iter 64]
  file delete $reports/5_2_cone_markers.rpt
  utl::redirectStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    if {![regexp {Pin (\S+) does not have access point} $text -> pin]} {
      error $message
    }
    set round [expr {[info exists ::env(ECO_ROUTE_ROUND)] ? $::env(ECO_ROUTE_ROUND) + 1 : 1}]
    if {$round > 3} {
      error "the router found no access to $pin after [expr {$round - 1}] new sessions"
    }
    set name [string range $pin 0 [string last / $pin]-1]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {"\\" ""} $name]]
    }
    if {$inst eq "NULL"} {
      error "the router found no access to $pin, and there is no cell $name"
    }
    set iterm [$inst findITerm [string range $pin [string last / $pin]+1 end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "the router found no access to $pin, which has no net"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    append_title $report "router found no access to $pin, its net [$net getName] is routed again in a new session"
    write_db $build/5_2_cone_route.odb
    set ::env(ECO_ROUTE_ROUND) $round
    exec openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/eco/cone_copy.tcl >@ stdout 2>@ stderr
    file delete $build/5_2_cone_route.odb
    return
  }

  set rounds 0
  while {[check_antennas -report_file $reports/5_2_cone_antennas.rpt] > 0 && $rounds < 3} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10
    detailed_route {*}$route_args
    incr rounds
  }
  set antennas [check_antennas -report_file $reports/5_2_cone_antennas.rpt]

  filler_placement -prefix FILLER_ $fillers
  global_connect
  check_placement -verbose
  check_supply

  # Every signal net with two or more pins must have wires. A net that the incremental global
  # route never saw gets no guide, and the detailed router leaves it out without a marker.
  set unrouted {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  append_title $report "signal nets without wires: [llength $unrouted] [lrange $unrouted 0 9]"

  set markers 0
  if {[file exists $reports/5_2_cone_markers.rpt]} {
    set channel [open $reports/5_2_cone_markers.rpt]
    set markers [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }
  append_title $report "antenna repair rounds: $rounds, router markers: $markers, antenna nets: $antennas"
  write_stage 5_2_drt
  puts [exec cat $report]
  if {$markers > 0 || $antennas > 0 || [llength $unrouted] > 0} {
    error "the cone copy left $markers router markers, $antennas antenna nets and [llength $unrouted] nets without wires"
  }
}

# Routing again in a new session
if {[info exists ::env(ECO_ROUTE_ROUND)]} {
  read_db $build/5_2_cone_route.odb
  source flow/tech/tech.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
  set report $reports/5_2_cone_copy.rpt
  route_and_write
  exit
}

set start $::env(ECO_START)
read_db $start/6_final.odb
source flow/tech/tech.tcl
read_tree_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
source $build/eco_patch.tcl
source $build/reuse_loads.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set report $reports/5_2_cone_copy.rpt
file delete $report

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc lookup_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
  }
  return $inst
}

proc find_inst {name} {
  set inst [lookup_inst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Fillers out, and the router's view of the routed design kept
remove_filler_cells
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [$inst getPlacementStatus]
}

# Nets whose routing the patch invalidates
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

# New nets, ties and references to routed nets
set added {}
set new_nets [dict create]
set ties 0
proc reference_net {reference} {
  global new_nets ties block prefix added
  lassign $reference kind first second
  switch $kind {
    new {
      if {![dict exists $new_nets $first]} {
        dict set new_nets $first [odb::dbNet_create $block $first]
      }
      return [dict get $new_nets $first]
    }
    pin {
      set iterm [[find_inst $first] findITerm $second]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no net on $first/$second"
      }
      touch [$iterm getNet]
      return [$iterm getNet]
    }
    tie {
      incr ties
      set tie [odb::dbInst_create $block [find_master sky130_fd_sc_hd__conb_1] ${prefix}_tie_$ties]
      lappend ::added $tie
      set net [odb::dbNet_create $block ${prefix}_tie_net_$ties]
      [$tie findITerm [expr {$first ? "HI" : "LO"}]] connect $net
      return $net
    }
  }
  error "unknown reference $reference"
}

# A pin whose function several routed nets carry is connected once the cells are placed, to the
# nearest of them
set deferred {}
proc connect_pin {iterm reference} {
  if {[lindex $reference 0] eq "pins"} {
    lappend ::deferred [list $iterm [lrange $reference 1 end]]
  } else {
    $iterm connect [reference_net $reference]
  }
}

proc connect_pins {inst pins} {
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] has no pin $pin"
    }
    connect_pin $iterm $reference
  }
}

# Old cones of the changed registers
# Their inputs are cut first and the cells left without a load are removed before the router
# takes its view of the design. New cells and connections come after that, so the incremental
# route sees every net that they change.
set swept_nets {}
set cut {}
foreach rewire $eco_rewires {
  lassign $rewire name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  touch $old
  lappend swept_nets $old
  lappend cut [list $iterm $reference]
}

# Dead logic
# A cell whose outputs no longer drive anything is removed, from the old cones back to the
# registers, ports and SRAMs that remain. A first pass only marks the cells. Where every net
# that the patch may reuse for a pin lies in the marked cells, the best ranked one is kept, and
# the marking is repeated until no reused function is lost.
proc removable {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {__s?df|__s?dlclkp|__conb} [$master getName]]}]
}

proc dead_cells {nets kept} {
  set loads [dict create]
  set dead [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set driver "NULL"
    if {![dict exists $loads $net]} {
      set count 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr count
        }
      }
      dict set loads $net $count
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[dict get $loads $net] > 0 || $driver eq "NULL" || [dict exists $dead $driver]
        || [dict exists $kept [$driver getName]] || ![removable $driver]} {
      continue
    }
    set live 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    dict set dead $driver 1
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        if {![dict exists $loads $input]} {
          set count 0
          foreach other [$input getITerms] {
            if {[$other isInputSignal]} {
              incr count
            }
          }
          dict set loads $input $count
        }
        dict incr loads $input -1
        lappend nets $input
      }
    }
  }
  return [dict keys $dead]
}

set reused_candidates [eco_candidates]

set kept [dict create]
while 1 {
  set dead [dict create]
  foreach inst [dead_cells $swept_nets $kept] {
    dict set dead [$inst getName] 1
  }
  set added_kept 0
  foreach candidates $reused_candidates {
    set alive 0
    foreach candidate $candidates {
      set inst [lookup_inst [lindex $candidate 0]]
      if {$inst ne "NULL" && ![dict exists $dead [$inst getName]]} {
        set alive 1
        break
      }
    }
    if {!$alive} {
      dict set kept [[find_inst [lindex $candidates 0 0]] getName] 1
      set added_kept 1
    }
  }
  if {!$added_kept} {
    break
  }
}

set removed {}
foreach inst [dead_cells $swept_nets $kept] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      touch $net
    }
  }
}
foreach inst [dead_cells $swept_nets $kept] {
  lappend removed [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
append_title $report "cells of the old cones kept for reuse: [dict size $kept]"

# The router's view of the design from here on
global_route -start_incremental

# Copied cones
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [find_master $master] [db_name $name]]
  connect_pins $inst $pins
  lappend added $inst
}

# New registers as scan flops
set registers {}
foreach register $eco_registers {
  lassign $register name master clock peers pins
  set inst [odb::dbInst_create $block [find_master $master] [db_name $name]]
  connect_pins $inst $pins
  lappend added $inst
  lappend registers [list $inst $clock $peers]
}

# Changed registers take their new cones
foreach item $cut {
  lassign $item iterm reference
  connect_pin $iterm $reference
}

# Starting places
# A new register starts at the mean place of the bits of its bus where it has any. Other new
# cells start at the mean of their inputs' drivers and their output's loads, new cells included,
# so a cone settles between its registers.
set buses [dict create]
foreach inst [$block getInsts] {
  set name [string map {"\\" ""} [$inst getName]]
  if {[regexp {^(.*)\[\d+\](_reg)$} $name -> base suffix]} {
    dict lappend buses $base$suffix $inst
  }
}
set position [dict create]
foreach register $eco_registers {
  set name [lindex $register 0]
  if {[regexp {^(.*)\[\d+\](_reg)$} $name -> base suffix] && [dict exists $buses $base$suffix]} {
    set xs {}
    set ys {}
    foreach sibling [dict get $buses $base$suffix] {
      if {[dict exists $placed_before [$sibling getName]]} {
        lassign [center $sibling] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set position [db_name $name] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
set anchored [dict keys $position]
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    if {[$inst getName] in $anchored} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ([$iterm isInputSignal] && ![$other isOutputSignal])
            || ([$iterm isOutputSignal] && ![$other isInputSignal])} {
          continue
        }
        set key [$neighbour getName]
        if {[dict exists $position $key]} {
          lassign [dict get $position $key] x y
        } elseif {[dict exists $placed_before $key]} {
          lassign [center $neighbour] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set position [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $position [$inst getName]]} {
    error "no place for [$inst getName]"
  }
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Reused nets
# Candidates come ranked, SRAM outputs last, and an SRAM output is taken only when it is the one
# candidate left, because its pins allow little load. Candidates in the removed cones are gone.
#
# The load that a pin adds counts as well. In the run eco-4 the new resets went to the nearest
# strong buffer of the reset tree, place5628 (buf_6), whose net already drove 15 pins, and its
# slew at ss rose to 1.367 ns against the 1.2 ns limit. A candidate's slew is now predicted from
# its released slew at ss plus the rise that its driver's Liberty table gives for the added load:
# 5 fF a pin and 0.2 fF a micron of wire from the net's nearest pin. The nearest candidate that
# stays under 0.8 ns and under its driver's capacitance limit is taken. The prediction leaves out
# the new wire's resistance, hence a third of the limit in hand. Where no candidate stays under
# it, the lowest prediction is taken and the net's new pins get a buffer of their own.
set slew_budget 0.8
set pin_load 5.0
set wire_load 0.2
set added_load [dict create]
set overloaded [dict create]
set new_loads [dict create]

proc added_slew {rises load} {
  lassign $rises loads slews
  for {set index 1} {$index < [llength $loads] - 1 && [lindex $loads $index] < $load} {incr index} {}
  set low [lindex $loads $index-1]
  set high [lindex $loads $index]
  set fraction [expr {($load - $low) / double($high - $low)}]
  return [expr {[lindex $slews $index-1] + $fraction * ([lindex $slews $index] - [lindex $slews $index-1])}]
}

proc nearest_pin {net x y} {
  set nearest ""
  foreach other [$net getITerms] {
    lassign [center [$other getInst]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

foreach item $deferred {
  lassign $item iterm candidates
  lassign [center [$iterm getInst]] x y
  set drivers {}
  foreach candidate $candidates {
    set driver [lookup_inst [lindex $candidate 0]]
    if {$driver ne "NULL"} {
      lappend drivers [list $driver {*}$candidate]
    }
  }
  # Weak drivers last: a delay cell of hold repair or a buffer of the smallest drive is taken only
  # when nothing else carries the function. In the run eco-3 three new resets went to one
  # buf_1 of the reset tree and its net reached 5.8 ns of slew at ss.
  set strong {}
  foreach candidate $drivers {
    if {![regexp {__(dlygate|dlymetal|clkdlybuf)|__(buf|clkbuf)_1$} [[[lindex $candidate 0] getMaster] getName]]} {
      lappend strong $candidate
    }
  }
  if {[llength $strong] > 0} {
    set drivers $strong
  }
  set best ""
  set lightest ""
  foreach candidate $drivers {
    lassign $candidate driver name pin
    if {[[$driver getMaster] isBlock] && [llength $drivers] > 1} {
      continue
    }
    if {![dict exists $eco_reuse_loads $name/$pin]} {
      error "no released load for the candidate $name/$pin"
    }
    lassign [dict get $eco_reuse_loads $name/$pin] slew capacitance limit loads rises
    set net [[$driver findITerm $pin] getNet]
    set distance [nearest_pin $net $x $y]
    set load [expr {[dict exists $added_load [$net getName]] ? [dict get $added_load [$net getName]] : 0.0}]
    set load [expr {$load + $pin_load + $wire_load * [dbu $distance]}]
    set predicted [expr {$slew + [added_slew [list $loads $rises] $load]}]
    set option [list $distance $name $pin $net $load $slew $predicted]
    if {$predicted <= $slew_budget && $capacitance + $load <= $limit && ($best eq "" || $distance < [lindex $best 0])} {
      set best $option
    }
    if {$lightest eq "" || $predicted < [lindex $lightest 6]} {
      set lightest $option
    }
  }
  if {$lightest eq ""} {
    error "no candidate net for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {$best eq ""} {
    set best $lightest
    dict set overloaded [[lindex $best 3] getName] 1
  }
  lassign $best distance name pin net load slew predicted
  $iterm connect [reference_net [list pin $name $pin]]
  dict set added_load [$net getName] $load
  dict lappend new_loads [$net getName] $iterm
  append_title $report [format "reuse: %s/%s on %s (%.1f um), slew at ss %.3f ns, predicted %.3f ns%s" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] [dbu $distance] $slew $predicted \
    [expr {[dict exists $overloaded [$net getName]] ? ", over the budget" : ""}]]
}
append_title $report "pins on reused nets: [llength $deferred]"

# Buffers for the new loads
# A reused net can take many new pins: in the run eco-2 one decode of the release fed 46 new
# cells and reached 2.3 ns of slew at ss. A net over the slew budget, or any pin behind an SRAM
# output, gets a buffer of its own for them, placed at their mean. Up to the run eco-6 every net
# that gained four or more pins got one too, while the slew was scaled with the capacitance.
set buffers 0
dict for {name iterms} $new_loads {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {![[$driver getMaster] isBlock] && ![dict exists $overloaded $name]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  incr buffers
  set master [find_master [expr {[llength $iterms] > 12 ? "sky130_fd_sc_hd__buf_8" : "sky130_fd_sc_hd__buf_4"}]]
  set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$buffers]
  set output [odb::dbNet_create $block ${prefix}_buffer_net_$buffers]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  touch $output
  append_title $report "buffer ${prefix}_buffer_$buffers for [llength $iterms] new pins on $name"
}


# Legal places with every released cell locked
proc legalize {} {
  global block placed_before
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $placed_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
}
legalize

# Clock of each new register from the nearest leaf net that clocks its peers
foreach register $registers {
  lassign $register inst clock peers
  lassign [center $inst] x y
  set best ""
  foreach peer $peers {
    lassign [center [find_inst $peer]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $peer]
    }
  }
  set leaf [[[find_inst [lindex $best 1]] findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  touch $leaf
  append_title $report [format "clock: %s on %s beside %s (%.1f um)" [$inst getName] [$leaf getName] \
    [lindex $best 1] [dbu [lindex $best 0]]]
}

# Scan chains
# The release's chain list gives each chain's order. New hclk registers join the hclk chain, and
# new clk_core registers are spread so that the core chains stay within one register of each
# other. Of the assignments that allow, the one with the fewest scan links over 100 um, then the
# least new scan wire, is taken. A chain's new registers go in as one run at the link where
# they cost least, or each at its own best link, whichever is cheaper.
#
# Up to the run eco-6 each register went to its nearest free chain in turn. That put
# u_intake.in_config[11]_reg 361 um from its chain and gave eco-6 seven scan buffers, one of
# them left driving a 17 um link after a second register went in behind it.
set chains [dict create]
set channel [open $start/scan_chains.txt]
foreach line [split [string trim [read $channel]] "\n"] {
  dict lappend chains [lindex $line 0] [lindex $line 1]
}
close $channel
set hclk_chain 7

set member_places [dict create]
dict for {chain members} $chains {
  set places {}
  foreach member $members {
    lappend places [center [find_inst $member]]
  }
  dict set member_places $chain $places
}

# Long scan links
# In the run eco-5 u_intake.in_config[11]_reg went 361 um from its chain, and its Q net, with
# the long scan wire and 16 antenna diodes, reached 1.205 ns of slew at ss on a drive-2 scan
# flop. A link in or out of a new register that is longer than 100 um gets a buffer beside its
# driver, once every register is in.
set scan_reach 100.0
set long_link_cost 1e9

proc link_cost {from to} {
  global scan_reach long_link_cost
  set length [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
  return [expr {$length + ([dbu $length] > $scan_reach ? $long_link_cost : 0)}]
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
      lappend result [list $item {*}$rest]
    }
  }
  return $result
}

# Cheapest link of a chain for a run of new registers, in that order: {cost index}
proc run_cost {chain run} {
  global member_places register_places
  set places [dict get $member_places $chain]
  set inner 0.0
  for {set index 0} {$index < [llength $run] - 1} {incr index} {
    set inner [expr {$inner + [link_cost [dict get $register_places [lindex $run $index]] \
      [dict get $register_places [lindex $run $index+1]]]}]
  }
  set first [dict get $register_places [lindex $run 0]]
  set last [dict get $register_places [lindex $run end]]
  set best ""
  for {set index 0} {$index < [llength $places] - 1} {incr index} {
    set cost [expr {$inner + [link_cost [lindex $places $index] $first] + [link_cost $last [lindex $places $index+1]]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $index]
    }
  }
  return $best
}

# Cheapest plan for a set of new registers in one chain: {cost {{index run} ...}}
set set_costs [dict create]
proc set_cost {chain names} {
  global set_costs
  set key [list $chain {*}$names]
  if {[dict exists $set_costs $key]} {
    return [dict get $set_costs $key]
  }
  set best ""
  if {[llength $names] <= 3} {
    set orders [permutations $names]
  } else {
    set orders [list $names]
  }
  foreach order $orders {
    lassign [run_cost $chain $order] cost index
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost [list [list $index $order]]]
    }
  }
  if {[llength $names] > 1} {
    set total 0.0
    set plan {}
    set indices {}
    foreach name $names {
      lassign [run_cost $chain [list $name]] cost index
      set total [expr {$total + $cost}]
      lappend plan [list $index [list $name]]
      lappend indices $index
    }
    if {[llength [lsort -unique $indices]] == [llength $indices] && $total < [lindex $best 0]} {
      set best [list $total $plan]
    }
  }
  dict set set_costs $key $best
  return $best
}

set register_places [dict create]
set core_names {}
set hclk_names {}
foreach register $registers {
  lassign $register inst clock
  dict set register_places [$inst getName] [center $inst]
  if {$clock eq "hclk"} {
    lappend hclk_names [$inst getName]
  } else {
    lappend core_names [$inst getName]
  }
}
set core_names [lsort $core_names]

set core_chains {}
set total [llength $core_names]
dict for {chain members} $chains {
  if {$chain != $hclk_chain} {
    lappend core_chains $chain
    incr total [llength $members]
  }
}
set low [expr {$total / [llength $core_chains]}]
set high [expr {$low + ($total % [llength $core_chains] > 0 ? 1 : 0)}]
set longer [expr {$total - $low * [llength $core_chains]}]
foreach chain $core_chains {
  if {[llength [dict get $chains $chain]] > $high} {
    error "chain $chain has [llength [dict get $chains $chain]] registers, above the $high that the new registers allow"
  }
}

# Every allowed assignment of the core registers, in a fixed order
proc assign {position counts picks} {
  global core_names core_chains chains low high longer best_assignment
  if {$position == [llength $core_names]} {
    set at_high 0
    foreach chain $core_chains {
      set length [expr {[llength [dict get $chains $chain]] + [dict get $counts $chain]}]
      if {$length < $low} {
        return
      }
      if {$length == $high && $high > $low} {
        incr at_high
      }
    }
    if {$high > $low && $at_high != $longer} {
      return
    }
    set cost 0.0
    foreach chain $core_chains {
      set names {}
      foreach name $core_names pick $picks {
        if {$pick == $chain} {
          lappend names $name
        }
      }
      if {[llength $names] > 0} {
        set cost [expr {$cost + [lindex [set_cost $chain $names] 0]}]
      }
    }
    if {$best_assignment eq "" || $cost < [lindex $best_assignment 0]} {
      set best_assignment [list $cost $picks]
    }
    return
  }
  set short 0
  foreach chain $core_chains {
    set short [expr {$short + max(0, $low - [llength [dict get $chains $chain]] - [dict get $counts $chain])}]
  }
  if {$short > [llength $core_names] - $position} {
    return
  }
  foreach chain $core_chains {
    if {[llength [dict get $chains $chain]] + [dict get $counts $chain] < $high} {
      dict incr counts $chain
      assign [expr {$position + 1}] $counts [list {*}$picks $chain]
      dict incr counts $chain -1
    }
  }
}
set best_assignment ""
set counts [dict create]
foreach chain $core_chains {
  dict set counts $chain 0
}
assign 0 $counts {}
if {$best_assignment eq ""} {
  error "no assignment of [llength $core_names] registers keeps the chains within one of each other"
}

set plans [dict create]
foreach chain $core_chains {
  set names {}
  foreach name $core_names pick [lindex $best_assignment 1] {
    if {$pick == $chain} {
      lappend names $name
    }
  }
  if {[llength $names] > 0} {
    dict set plans $chain [lindex [set_cost $chain $names] 1]
  }
}
if {[llength $hclk_names] > 0} {
  dict set plans $hclk_chain [lindex [set_cost $hclk_chain [lsort $hclk_names]] 1]
}

# Runs into their chains, the last link first so that the indices hold
set links {}
dict for {chain plan} $plans {
  set members [dict get $chains $chain]
  foreach step [lsort -integer -decreasing -index 0 $plan] {
    lassign $step index run
    set before [find_inst [lindex $members $index]]
    set after [find_inst [lindex $members $index+1]]
    set scan_enable [[$before findITerm SCE] getNet]
    set driver $before
    set driver_net [[$after findITerm SCD] getNet]
    [$after findITerm SCD] disconnect
    touch $driver_net
    touch $scan_enable
    foreach name $run {
      set inst [find_inst $name]
      [$inst findITerm SCD] connect $driver_net
      [$inst findITerm SCE] connect $scan_enable
      lappend links [list $driver [$inst findITerm SCD]]
      set driver $inst
      set driver_net [[$inst findITerm Q] getNet]
      touch $driver_net
    }
    [$after findITerm SCD] connect $driver_net
    lappend links [list $driver [$after findITerm SCD]]
    set members [linsert $members $index+1 {*}$run]
    append_title $report [format "scan: %s in chain %d after %s" [join $run ", "] $chain [$before getName]]
  }
  dict set chains $chain $members
}

set scan_buffers 0
set long_links 0
set scan_wire 0
foreach link $links {
  lassign $link driver iterm
  lassign [center $driver] x y
  lassign [center [$iterm getInst]] px py
  set length [dbu [expr {abs($px - $x) + abs($py - $y)}]]
  set scan_wire [expr {$scan_wire + $length}]
  append_title $report [format "scan link %s to %s: %.1f um" [$driver getName] [[$iterm getInst] getName] $length]
  if {$length <= $scan_reach} {
    continue
  }
  incr long_links
  set net [$iterm getNet]
  incr scan_buffers
  set buffer [odb::dbInst_create $block [find_master sky130_fd_sc_hd__buf_4] ${prefix}_scan_buffer_$scan_buffers]
  set output [odb::dbNet_create $block ${prefix}_scan_buffer_net_$scan_buffers]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $iterm disconnect
  $iterm connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  touch $net
  touch $output
  append_title $report "scan buffer ${prefix}_scan_buffer_$scan_buffers beside [$driver getName] for [[$iterm getInst] getName]"
}
append_title $report [format "scan links: %d, %d over %.0f um, %.1f um in all" [llength $links] $long_links \
  $scan_reach $scan_wire]
if {$scan_buffers > 0} {
  legalize
}
set channel [open $build/scan_chains.txt w]
dict for {chain members} $chains {
  foreach member $members {
    puts $channel "$chain $member"
  }
}
close $channel
dict for {chain members} $chains {
  append_title $report "chain $chain: [llength $members] registers"
}

# Routing of the touched and new nets
foreach inst $added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -end_incremental

append_title $report "cells added: [llength $added] ([llength $eco_registers] registers, $ties ties)"
append_title $report "cells removed: [llength $removed]"
foreach name [lsort $removed] {
  append_title $report "  removed $name"
}
append_title $report "nets routed again: [dict size $touched]"

route_and_write
