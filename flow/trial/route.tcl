# Integration trial: the abstract in a wrapper die, every pin routed to a wrapper port
source flow/layout/load.tcl

set trial $::env(TRIAL_DIR)
file mkdir $trial
set report $trial/route.rpt
file delete $report
proc note {line} {
  puts $line
  set channel [open $::report a]
  puts $channel $line
  close $channel
}

read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $::env(TRIAL_LEF)
set master [[ord::get_db] findMaster jdet]
if {$master eq "NULL"} {
  error "$::env(TRIAL_LEF) holds no macro jdet"
}

# Wrapper netlist
# Every signal pin of the abstract gets a wrapper port of the same name, so that the block's
# constraints and budgets read unchanged at the wrapper.
set buses [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> base bit]} {
    dict lappend buses $base $bit
  } else {
    set base [$mterm getName]
    dict set buses $base {}
  }
  dict set directions $base $direction
}
set declarations {}
set connections {}
dict for {base bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  lappend declarations "  [dict get $directions $base] $range$base;"
  lappend connections ".$base\($base\)"
}
set channel [open $trial/trial.v w]
puts $channel "module jdet_trial ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  jdet u_jdet ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $trial/trial.v
link_design jdet_trial
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Outline
# The margins are whole met2 and met4 pitches in x and met1 and met3 pitches in y, so that the
# block's pins stay on the wrapper's tracks.
set margin_x [um 10.12]
set margin_y [um 10.20]
set block_width [$master getWidth]
set block_height [$master getHeight]
set width [expr {$block_width + 2 * $margin_x}]
set height [expr {$block_height + 2 * $margin_y}]
initialize_floorplan -site unithd -die_area [list 0 0 [dbu $width] [dbu $height]] \
  -core_area [list 0 0 [dbu $width] [dbu $height]]
make_tracks
note [format "wrapper die %.2f x %.2f um, block at (%.2f, %.2f) in R0" \
  [dbu $width] [dbu $height] [dbu $margin_x] [dbu $margin_y]]

set inst [$block findInst u_jdet]
$inst setOrient R0
$inst setOrigin $margin_x $margin_y
$inst setPlacementStatus FIRM

# Wrapper ports
# Each port faces its block pin across the margin, on the pin's layer and at its size.
set ports 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bterm [find_port [$mterm getName]]
  set bpin [odb::dbBPin_create $bterm]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set x1 [expr {[$box xMin] + $margin_x}]
      set y1 [expr {[$box yMin] + $margin_y}]
      set x2 [expr {[$box xMax] + $margin_x}]
      set y2 [expr {[$box yMax] + $margin_y}]
      if {[$box xMin] == 0} {
        odb::dbBox_create $bpin [$box getTechLayer] 0 $y1 [$box getDX] $y2
      } elseif {[$box xMax] == $block_width} {
        odb::dbBox_create $bpin [$box getTechLayer] [expr {$width - [$box getDX]}] $y1 $width $y2
      } elseif {[$box yMin] == 0} {
        odb::dbBox_create $bpin [$box getTechLayer] $x1 0 $x2 [$box getDY]
      } else {
        error "pin [$mterm getName] is on no west, east or south edge"
      }
    }
  }
  $bpin setPlacementStatus FIRM
  incr ports
}
note "wrapper ports: $ports"

# Supply
# The chip's straps meet the block's met5 straps at the west and east edges, at the same
# heights and widths, and overlap each strap end by its own width.
set met5 [$tech findLayer met5]
set joins 0
foreach {name use} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $use
  [$inst findITerm $name] connect $net
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $use
  $bterm setIoType INOUT
  set swire [odb::dbSWire_create $net ROUTED]
  foreach mpin [[$master findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $met5} {
        error "$name has a shape on [[$box getTechLayer] getName]"
      }
      set y1 [expr {[$box yMin] + $margin_y}]
      set y2 [expr {[$box yMax] + $margin_y}]
      set overlap [$box getDY]
      odb::dbSBox_create $swire $met5 0 $y1 [expr {$margin_x + $overlap}] $y2 STRIPE
      odb::dbSBox_create $swire $met5 [expr {$width - $margin_x - $overlap}] $y1 $width $y2 STRIPE
      foreach {x1 x2} [list 0 $overlap [expr {$width - $overlap}] $width] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met5 $x1 $y1 $x2 $y2
        $bpin setPlacementStatus FIRM
      }
      incr joins 2
    }
  }
}
note "supply: $joins met5 strap ends of the block joined"

# Routing
set_routing_layers -signal met1-met4
utl::redirectStringBegin
global_route -verbose
set route_log [utl::redirectStringEnd]
puts $route_log
foreach line [split $route_log "\n"] {
  if {[regexp {^Total\s+\d+} $line]} {
    note "global route: [regsub -all {\s+} [string trim $line] { }]"
  }
}

detailed_route -output_drc $trial/markers.rpt -verbose 1 -droute_end_iter 64
set markers 0
if {[file exists $trial/markers.rpt]} {
  set channel [open $trial/markers.rpt]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
note "router markers: $markers"

set antennas [check_antennas -report_file $trial/antennas.rpt]
note "antenna nets: $antennas"

# Antenna ratios with the block's own wire
# check_antennas reads the abstract's gate and diffusion areas but not its ANTENNAPARTIAL
# figures. On every layer where it finds wrapper wire on a gate pin, the block's partial area
# over the pin's gate area is added to its ratio and held to the ratio that it requires.
set partial [dict create]
set channel [open $::env(TRIAL_LEF)]
foreach line [split [read $channel] "\n"] {
  regexp {^  PIN (\S+)$} $line -> pin_name
  if {[regexp {^\s+ANTENNAGATEAREA ([0-9.]+) ;} $line -> area]} {
    dict set partial $pin_name gate $area
  }
  if {[regexp {^\s+ANTENNAPARTIAL(METAL|METALSIDE|CUT)AREA ([0-9.]+) LAYER (\S+) ;} $line -> kind area layer]} {
    dict set partial $pin_name "$kind $layer" $area
  }
}
close $channel

set worst {0 0 none none}
set over 0
set gate_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || ![dict exists $partial $name gate]} {
    continue
  }
  utl::redirectStringBegin
  check_antennas -net $name -verbose
  set text [utl::redirectStringEnd]
  set figures 0
  incr gate_pins
  foreach line [split $text "\n"] {
    regexp {^\s+Layer: (\S+)} $line -> layer
    if {[regexp {^\s+Partial area ratio:\s+([0-9.]+)} $line -> ratio]} {
      continue
    }
    if {![regexp {^\s+Required ratio:\s+([0-9.]+) \(([^)]+)\)} $line -> required label]
        || [string match Cumulative* $label]} {
      continue
    }
    if {$label eq "Side area"} {
      set key "METALSIDE $layer"
    } elseif {$label eq "Gate area"} {
      set key "[expr {[[$tech findLayer $layer] getType] eq "CUT" ? "CUT" : "METAL"}] $layer"
    } else {
      error "unread line of check_antennas: $line"
    }
    incr figures
    if {$required == 0} {
      continue
    }
    set block_area [expr {[dict exists $partial $name $key] ? [dict get $partial $name $key] : 0.0}]
    set total [expr {$ratio + $block_area / [dict get $partial $name gate]}]
    if {$total / $required > [lindex $worst 0] / max([lindex $worst 1], 1)} {
      set worst [list $total $required $name $layer]
    }
    if {$total > $required} {
      puts [format "FAIL %s on %s: ratio %.1f with the block's wire, %.1f allowed" $name $layer $total $required]
      incr over
    }
  }
  if {$figures == 0} {
    error "check_antennas gave no figures for the gate pin $name"
  }
}
note [format "antenna ratio with the block's wire on %d gate pins: worst %.1f of %.1f, %s on %s, %d over" \
  $gate_pins {*}$worst $over]

# Supply grid
set supply_failures 0
foreach name {VDD VSS} {
  if {[catch {check_power_grid -net $name} message]} {
    puts "FAIL $name: $message"
    incr supply_failures
  }
}
note "supply nets not joined: $supply_failures"

# A failed trial is kept under another name, since make removes the output of a failed rule.
if {$markers > 0 || $antennas > 0 || $over > 0 || $supply_failures > 0} {
  write_db $trial/trial_failed.odb
  error "trial route left $markers markers, $antennas antenna nets, $over ratios over with the block's wire\
    and $supply_failures supply nets not joined"
}
write_db $trial/trial.odb
write_def $trial/trial.def
puts "trial route took [expr {[clock seconds] - $start_time}] s"
