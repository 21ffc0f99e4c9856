# Floorplan: outline, macros, keep-outs, pins and taps
source flow/layout/load.tcl
source flow/tech/tech.tcl

read_verilog $build/1_synth.v
link_design jdet
read_constraints
check_constraints

set block [ord::get_db_block]
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set site_width 0.46
set row_height 2.72

# Synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core and die, fixed at RTL freeze
# The specification derives them from 45% utilization at 1.6:1 on the frozen netlist. They stay
# fixed from here, so a new synthesis moves neither the outline nor the supply feed points. The
# margins, 22 sites and 4 rows, keep the rows on the track grid and leave room to reach the pins.
set core_width 2658.80
set core_height 1653.76
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts "outline: standard cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2"
puts [format "outline: core %.2f x %.2f um, margins %.2f and %.2f um" $core_width $core_height $margin_x $margin_y]
puts [format "outline: die %.2f x %.2f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "outline: synthesized cells and macros fill %.2f%% of the core" [expr {100.0 * $utilization}]]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_tracks

# Macros
# The row of four keeps its 80 um channels, and the space left over is shared between the
# west and east ends as in the 2,600 um die of the plan (100 um west of u_bb0).
set north {u_bb0 u_sv0 u_md0 u_ob}
set south {u_bb1 u_sv1 u_md1}
set channel 80.0
set edge_gap 25.0
set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[[$inst getMaster] getName] ne $sram_master} {
    error "unexpected macro [$inst getName]"
  }
  set matched 0
  foreach name [concat $north $south] {
    if {[regexp "(^|\[/.\])${name}(\[/.\]|\$)" [$inst getName]]} {
      if {[dict exists $macros $name]} {
        error "two macros match $name"
      }
      dict set macros $name $inst
      set matched 1
    }
  }
  if {!$matched} {
    error "macro [$inst getName] is not in the floorplan"
  }
}
if {[dict size $macros] != 7} {
  error "found [dict size $macros] of the seven SRAMs"
}

set macro_width [dbu [[[dict get $macros u_bb0] getMaster] getWidth]]
set macro_height [dbu [[[dict get $macros u_bb0] getMaster] getHeight]]
set row_span [expr {4 * $macro_width + 3 * $channel}]
set plan_core_width [expr {2600.0 - 2.0 * $margin_x}]
set west_end [expr {100.0 * ($core_width - $row_span) / ($plan_core_width - $row_span)}]
set west_end [expr {round($west_end / $site_width) * $site_width}]
if {$west_end < 40.0} {
  error "core is too narrow for the macro rows"
}

# Each upper macro edge is put 0.8 um above a multiple of 6.9 um, which routed cleanly in sky130.
# The gap to the core edge therefore lies between 25 and 31.9 um.
set core_top [expr {$margin_y + $core_height}]
set north_top [expr {floor(($core_top - $edge_gap - 0.8) / 6.9) * 6.9 + 0.8}]
set north_y [expr {$north_top - $macro_height}]
set south_top [expr {ceil(($margin_y + $edge_gap + $macro_height - 0.8) / 6.9) * 6.9 + 0.8}]
set south_y [expr {$south_top - $macro_height}]
set north_gap [expr {$core_top - $north_top}]
set south_gap [expr {$south_y - $margin_y}]
puts [format "macros: west end %.2f um, edge gaps north %.2f and south %.2f um" $west_end $north_gap $south_gap]
puts "macros: centre band [format %.1f [expr {$north_y - $south_top}]] um high"

foreach row [list $north $south] y [list $north_y $south_y] orient {R0 MX} {
  set column 0
  foreach name $row {
    set x [expr {$margin_x + $west_end + $column * ($macro_width + $channel)}]
    set inst [dict get $macros $name]
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
    puts "macro $name [$inst getName] at ([format %.2f $x], [format %.2f $y]) $orient"
    incr column
  }
}

# Macros must lie in the core, on the manufacturing grid and clear of each other
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach name [dict keys $macros] {
  set box [[dict get $macros $name] getBBox]
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    error "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name leaves the core"
  }
  foreach other [dict keys $macros] {
    set box2 [[dict get $macros $other] getBBox]
    if {$other ne $name && [$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      error "macros $name and $other overlap"
    }
  }
}

# Keep-outs
# Hard blockages fill the gap between each macro and the core edge. Soft blockages cover the
# channels between macros, so that global placement leaves their mouths to the repair buffers.
set halo_x 10.0
set halo_y [expr {max($north_gap, $south_gap)}]
foreach name [dict keys $macros] {
  set box [[dict get $macros $name] getBBox]
  set x1 [expr {[$box xMin] - [um $halo_x]}]
  set x2 [expr {[$box xMax] + [um $halo_x]}]
  if {$name in $north} {
    odb::dbBlockage_create $block $x1 [$box yMax] $x2 [$core yMax]
  } else {
    odb::dbBlockage_create $block $x1 [$core yMin] $x2 [$box yMin]
  }
}
foreach row [list $north $south] {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set box1 [[dict get $macros $left] getBBox]
    set box2 [[dict get $macros $right] getBBox]
    if {$left in $north} {
      set soft [odb::dbBlockage_create $block [$box1 xMax] [$box1 yMin] [$box2 xMin] [$core yMax]]
    } else {
      set soft [odb::dbBlockage_create $block [$box1 xMax] [$core yMin] [$box2 xMin] [$box1 yMax]]
    }
    $soft setSoft
  }
}

# Taps
# Rows are cut around each macro with its halo, which reaches the core edge on the far side, and
# a row left without a tap is removed so that no cell can sit beyond the tap distance.
set tap_distance 14
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 20
set taps 0
set tapped [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
    incr taps
  }
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set has_tap 1
        break
      }
    }
  }
  if {!$has_tap} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "taps: $taps placed, $removed rows without a tap removed"

# Pins
# Samples and the core clock enter on the west edge, results leave on the east edge, and the AHB
# and scan ports sit on the south edge, the AHB group under the south-east corner.
proc port_list {buses} {
  set names {}
  foreach bus $buses {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [string map {"\\" ""} [$bterm getName]]
      if {$name eq $bus} {
        lappend bits [list 0 [$bterm getName]]
      } elseif {[regexp "^${bus}\\\[(\\d+)\\\]\$" $name -> index]} {
        lappend bits [list $index [$bterm getName]]
      }
    }
    if {[llength $bits] == 0} {
      error "no port $bus"
    }
    foreach bit [lsort -integer -decreasing -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

proc place_side {names side layer first last} {
  set count [llength $names]
  set step [expr {($last - $first) / $count}]
  set position [expr {$first + $step / 2.0}]
  foreach name $names {
    switch $side {
      west { set location [list 0 $position] }
      east { set location [list [dbu [[[ord::get_db_block] getDieArea] xMax]] $position] }
      south { set location [list $position 0] }
    }
    if {$side eq "south"} {
      set size {0.14 1.2}
    } else {
      set size {1.2 0.3}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set band_bottom [expr {$south_top + 20.0}]
set band_top [expr {$north_y - 20.0}]
set west_pins [port_list {smp_i smp_valid smp_first smp_last smp_ready clk_core rst_core_n smp_mod smp_carrier smp_slot smp_tsc smp_itsc smp_q}]
place_side [lreverse $west_pins] west met3 $band_bottom $band_top
set east_pins [port_list {res_data res_valid res_last res_ready}]
set east_pins [concat [lrange $east_pins 0 15] [lrange $east_pins 32 end] [lrange $east_pins 16 31]]
place_side [lreverse $east_pins] east met3 $band_bottom $band_top

set ahb_west [expr {$margin_x + $west_end + 3 * ($macro_width + $channel) - $channel / 2.0}]
set scan_pins [port_list {scan_en test_mode}]
foreach chain {0 1 2 3 4 5 6} {
  lappend scan_pins [[find_port "scan_in\[$chain\]"] getName] [[find_port "scan_out\[$chain\]"] getName]
}
place_side $scan_pins south met2 [expr {$margin_x + 20.0}] [expr {$ahb_west - 20.0}]
set ahb_pins [port_list {hrdata hreadyout hresp hready htrans hsel hwrite hclk hresetn hsize haddr hwdata}]
lappend ahb_pins [[find_port "scan_in\[7\]"] getName] [[find_port "scan_out\[7\]"] getName]
place_side $ahb_pins south met2 $ahb_west [expr {$margin_x + $core_width - 10.0}]

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced pins are not placed"
}

# Port regions
# PORT_REGIONS (none by default) lists units whose cells are kept beside their ports, each as
# UNIT PORT_PATTERN WIDTH HEIGHT in um: a region that reaches the core edge where the ports lie,
# centred on them. It serves a port input that must reach many registers in a budget of a few
# nanoseconds, such as res_ready at 10 ns, whose registers the placer otherwise left 500 um
# from the pin.
if {[info exists ::env(PORT_REGIONS)] && $::env(PORT_REGIONS) ne ""} {
  foreach {unit pattern width height} $::env(PORT_REGIONS) {
    set ys {}
    set xs {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [string map {"\\" ""} [$bterm getName]]]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $ys] == 0} {
      error "no port matches $pattern for the region of $unit"
    }
    set centre [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set y1 [expr {max([$core yMin], $centre - [um [expr {$height / 2.0}]])}]
    set y2 [expr {min([$core yMax], $centre + [um [expr {$height / 2.0}]])}]
    if {[tcl::mathfunc::min {*}$xs] >= [$core xMax]} {
      set x1 [expr {[$core xMax] - [um $width]}]
      set x2 [$core xMax]
    } elseif {[tcl::mathfunc::max {*}$xs] <= [$core xMin]} {
      set x1 [$core xMin]
      set x2 [expr {[$core xMin] + [um $width]}]
    } else {
      error "the ports $pattern of $unit are not on the west or east edge"
    }
    set region [odb::dbRegion_create $block region_$unit]
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region group_$unit]
    set members 0
    foreach inst [$block getInsts] {
      set name [string map {"\\" ""} [$inst getName]]
      if {[string first "$unit." $name] == 0} {
        $group addInst $inst
        incr members
      }
    }
    puts [format "region of %s: %.1f %.1f %.1f %.1f um, %d cells" $unit [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2] $members]
  }
}

# Utilization at floorplan
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [dbu [[$inst getMaster] getWidth]] * [dbu [[$inst getMaster] getHeight]]}]
  }
}
set core_um2 [expr {[dbu [$core dx]] * [dbu [$core dy]]}]
puts "utilization: (cells + taps + macros) / core = ([format %.0f $cell_area] + [format %.0f $tap_area] + [format %.0f $macro_area]) / [format %.0f $core_um2] = [format %.2f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_um2}]]%"

write_stage 2_1_floorplan
