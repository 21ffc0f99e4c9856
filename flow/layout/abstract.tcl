# Abstract LEF of the final block
source flow/layout/load.tcl

read_db $build/6_final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set views $build/views
file mkdir $views

# Signal pins
# write_abstract_lef gives the macro, its size and the signal pins. Its obstructions cover
# every layer, pins included, and its supply pins are only the strap ends, so both are
# replaced below. No signal is routed on met5, so the straps are all there is on that layer.
write_abstract_lef -bloat_occupied_layers $views/jdet.lef.raw
set channel [open $views/jdet.lef.raw]
set raw [split [read $channel] "\n"]
close $channel
file delete $views/jdet.lef.raw

# Antenna areas of the kit's cells and the SRAM, by master and pin
set antenna [dict create]
foreach lef [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
    $::env(TECH_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef] {
  set channel [open $lef]
  foreach line [split [read $channel] "\n"] {
    switch -regexp -matchvar match -- $line {
      {^MACRO\s+(\S+)} { set master [lindex $match 1] }
      {^\s+PIN\s+(\S+)} { set pin [lindex $match 1] }
      {^\s+(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+([0-9.]+)} {
        dict set antenna $master $pin [lindex $match 1] [lindex $match 2]
      }
    }
  }
  close $channel
}

# Gate and diffusion area that the block hangs on each signal port
proc port_antenna {bterm} {
  global antenna
  set areas [dict create ANTENNAGATEAREA 0.0 ANTENNADIFFAREA 0.0]
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    foreach kind {ANTENNAGATEAREA ANTENNADIFFAREA} {
      if {[dict exists $antenna $master $pin $kind]} {
        dict set areas $kind [expr {[dict get $areas $kind] + [dict get $antenna $master $pin $kind]}]
      }
    }
  }
  return $areas
}

# Wire thickness of each layer, for side areas
set thickness [dict create]
set channel [open $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
foreach line [split [read $channel] "\n"] {
  regexp {^LAYER\s+(\S+)} $line -> layer_name
  if {[regexp {^\s+THICKNESS\s+([0-9.]+)} $line -> value]} {
    dict set thickness $layer_name $value
  }
}
close $channel

# Routed shapes of a net as {layer x1 y1 x2 y2 via}, where via numbers the boxes of one via
# and is 0 on a plain segment
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  set vias 0
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      incr vias
      foreach box [$via getBoxes] {
        lappend shapes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $vias]
      }
    }
  }
  return $shapes
}

proc touching {first second} {
  lassign $first layer x1 y1 x2 y2
  lassign $second other u1 v1 u2 v2
  return [expr {$layer eq $other && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2}]
}

# Indices of the shapes joined to the pin while the metal of the given routing level is the
# top one. A via joins its two metals only once its upper metal is there.
proc joined_shapes {shapes pin_boxes level} {
  set via_top [dict create]
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2 via
    if {$via && [$layer getType] eq "ROUTING"} {
      set top [expr {[dict exists $via_top $via] ? [dict get $via_top $via] : 0}]
      dict set via_top $via [expr {max($top, [$layer getRoutingLevel])}]
    }
  }
  set present {}
  set index 0
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2 via
    if {[$layer getType] eq "ROUTING" ? [$layer getRoutingLevel] <= $level : [dict get $via_top $via] <= $level} {
      lappend present $index
    }
    incr index
  }
  set joined {}
  set open {}
  foreach index $present {
    foreach box $pin_boxes {
      if {[touching [lindex $shapes $index] $box]} {
        lappend open $index
        break
      }
    }
  }
  while {[llength $open] > 0} {
    set index [lindex $open end]
    set open [lrange $open 0 end-1]
    if {$index in $joined} {
      continue
    }
    lappend joined $index
    set shape [lindex $shapes $index]
    foreach other $present {
      if {$other in $joined} {
        continue
      }
      set next [lindex $shapes $other]
      if {[touching $shape $next] || ([lindex $shape 5] && [lindex $shape 5] == [lindex $next 5])} {
        lappend open $other
      }
    }
  }
  return $joined
}

# Partial antenna areas of the block's own wire on one port, in um2, as a list of
# {keyword layer area}
# Layers below the pin's are not joined to the chip's wire while they are made, so they get
# no figure. The pin's own shape is left out, since the chip counts it from the PORT geometry.
proc partial_areas {bterm} {
  global thickness
  set shapes [wire_shapes [$bterm getNet]]
  set pin_boxes {}
  set pin_level 99
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      lappend pin_boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set pin_level [expr {min($pin_level, [$layer getRoutingLevel])}]
    }
  }
  set top_level 0
  foreach shape $shapes {
    set top_level [expr {max($top_level, [[lindex $shape 0] getRoutingLevel])}]
  }
  set figures {}
  for {set level $pin_level} {$level <= $top_level} {incr level} {
    set joined [joined_shapes $shapes $pin_boxes $level]
    set metal ""
    set area 0.0
    set side 0.0
    set cut_area 0.0
    set standing {}
    foreach index $joined {
      lassign [lindex $shapes $index] layer x1 y1 x2 y2 via
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] != $level} {
        continue
      }
      set metal $layer
      set width [dbu [expr {$x2 - $x1}]]
      set height [dbu [expr {$y2 - $y1}]]
      set area [expr {$area + $width * $height}]
      set side [expr {$side + 2 * ($width + $height) * [dict get $thickness [$layer getName]]}]
      if {$via} {
        lappend standing $via
      }
    }
    if {$metal eq ""} {
      continue
    }
    set cut [$metal getUpperLayer]
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2 via
      if {$via && $via in $standing && $layer eq $cut} {
        set cut_area [expr {$cut_area + [dbu [expr {$x2 - $x1}]] * [dbu [expr {$y2 - $y1}]]}]
      }
    }
    lappend figures [list ANTENNAPARTIALMETALAREA [$metal getName] $area]
    lappend figures [list ANTENNAPARTIALMETALSIDEAREA [$metal getName] $side]
    if {$cut_area > 0} {
      lappend figures [list ANTENNAPARTIALCUTAREA [$cut getName] $cut_area]
    }
  }
  return $figures
}

proc rect {args} {
  set values {}
  foreach value $args {
    lappend values [string trimright [string trimright [format %.3f [dbu $value]] 0] .]
  }
  return "        RECT  [join $values] ;"
}

# Supply pins
# Every met5 strap runs the width of the die and is VDD or VSS, so each strap is a port of its
# net. The chip grid joins them where they meet the west and east edges.
set met5 [$tech findLayer met5]
set supply_lines {}
set supply_count 0
foreach {name use} {VDD POWER VSS GROUND} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $met5} {
        lappend straps [list [$wire yMin] [$wire xMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  if {[llength $straps] == 0} {
    error "$name has no met5 strap"
  }
  lappend supply_lines "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;"
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap y1 x1 x2 y2
    lappend supply_lines "    PORT" "      LAYER met5 ;" [rect $x1 $y1 $x2 $y2] "    END"
    incr supply_count
  }
  lappend supply_lines "  END $name"
}

# Signal pins on the die edges
set pockets [dict create]
set depths [dict create]
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set space [[$box getTechLayer] getSpacing [$die dx] [$die dy]]
      if {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
      } else {
        error "pin [$bterm getName] does not reach the die edge"
      }
      if {$side in {west east}} {
        set depth [expr {[$box xMax] - [$box xMin]}]
        set span [list [expr {[$box yMin] - $space}] [expr {[$box yMax] + $space}]]
      } else {
        set depth [expr {[$box yMax] - [$box yMin]}]
        set span [list [expr {[$box xMin] - $space}] [expr {[$box xMax] + $space}]]
      }
      dict lappend pockets "$layer $side" $span
      if {![dict exists $depths $layer] || $depth > [dict get $depths $layer]} {
        dict set depths $layer $depth
      }
      incr pin_count
    }
  }
}

# Gaps of one edge strip between the pin pockets, as {from to} along the edge
proc strip_gaps {from to spans} {
  set gaps {}
  set start $from
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low > $start} {
      lappend gaps [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  if {$to > $start} {
    lappend gaps [list $start $to]
  }
  return $gaps
}

# Obstructions
# Every routing layer up to met4 is covered over the whole die, so the abstract does not change
# with the routing inside. On a pin layer each pin is left open to the die edge, and to either
# side of it by the spacing that the layer asks next to wide metal (0.4 um on met3, 0.28 on
# met2), so that the top can reach it in the plane of the pin. The router joins the obstruction
# into one wide shape, so with the minimum spacing it found no access point on the pins
# (DRT-0073). No other wire fits into the wider opening.
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] x1 y1 x2 y2
set obstruction_lines [list "  OBS"]
foreach layer {li1 met1 met2 met3 met4} {
  lappend obstruction_lines "    LAYER $layer ;"
  if {![dict exists $depths $layer]} {
    lappend obstruction_lines [rect $x1 $y1 $x2 $y2]
    continue
  }
  set depth [dict get $depths $layer]
  set sides [dict create]
  foreach side {west east south north} {
    dict set sides $side [expr {[dict exists $pockets "$layer $side"] ? [dict get $pockets "$layer $side"] : {}}]
  }
  lappend obstruction_lines [rect [expr {$x1 + $depth}] [expr {$y1 + $depth}] [expr {$x2 - $depth}] [expr {$y2 - $depth}]]
  foreach gap [strip_gaps $y1 $y2 [dict get $sides west]] {
    lappend obstruction_lines [rect $x1 [lindex $gap 0] [expr {$x1 + $depth}] [lindex $gap 1]]
  }
  foreach gap [strip_gaps $y1 $y2 [dict get $sides east]] {
    lappend obstruction_lines [rect [expr {$x2 - $depth}] [lindex $gap 0] $x2 [lindex $gap 1]]
  }
  foreach gap [strip_gaps [expr {$x1 + $depth}] [expr {$x2 - $depth}] [dict get $sides south]] {
    lappend obstruction_lines [rect [lindex $gap 0] $y1 [lindex $gap 1] [expr {$y1 + $depth}]]
  }
  foreach gap [strip_gaps [expr {$x1 + $depth}] [expr {$x2 - $depth}] [dict get $sides north]] {
    lappend obstruction_lines [rect [lindex $gap 0] [expr {$y2 - $depth}] [lindex $gap 1] $y2]
  }
}
lappend obstruction_lines "  END"

# Assembly
# The raw abstract's own supply pins and obstructions are dropped, antenna areas go into each
# signal pin, and the new supply pins and obstructions close the macro.
set lines [list "# Abstract of jdet, written by make views (flow/layout/abstract.tcl) from 6_final.odb" \
  "# ANTENNAGATEAREA and ANTENNADIFFAREA of a pin add up the kit's figures of the cell pins on its net." \
  "# The ANTENNAPARTIAL figures cover the block's own routed wire on that net, from the pin's layer up:" \
  "# on each metal, the shapes joined to the pin through that metal and those below it, and on each" \
  "# cut, the cuts that stand on metal so joined. They leave out the pin's own shape and count the" \
  "# overlaps at joints twice. The kit judges metal by its side area and cuts by their area."]
set skip ""
set partial_count 0
set worst [dict create ANTENNAPARTIALMETALSIDEAREA {0 none none} ANTENNAPARTIALCUTAREA {0 none none}]
foreach line $raw {
  if {$skip ne ""} {
    if {$line eq $skip} {
      set skip ""
    }
    continue
  }
  if {[regexp {^  PIN (VDD|VSS)$} $line -> name]} {
    set skip "  END $name"
    continue
  }
  if {$line eq "  OBS"} {
    set skip "  END"
    continue
  }
  if {$line eq "END jdet"} {
    lappend lines {*}$supply_lines {*}$obstruction_lines
  }
  lappend lines $line
  if {[regexp {^  PIN (\S+)$} $line -> name]} {
    set current [$block findBTerm $name]
    if {$current eq "NULL"} {
      error "abstract pin $name is not a port of the block"
    }
  }
  if {$line eq "    USE SIGNAL ;"} {
    set cells [port_antenna $current]
    dict for {kind area} $cells {
      if {$area > 0} {
        lappend lines [format "    %s %.4f ;" $kind $area]
      }
    }
    foreach figure [partial_areas $current] {
      lassign $figure kind layer area
      lappend lines [format "    %s %.4f LAYER %s ;" $kind $area $layer]
      incr partial_count
      set gate [dict get $cells ANTENNAGATEAREA]
      if {$kind ne "ANTENNAPARTIALMETALAREA" && $gate > 0 && $area / $gate > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list [expr {$area / $gate}] $name $layer]
      }
    }
  }
}
if {[lsearch -exact $lines "END jdet"] < 0 || $skip ne ""} {
  error "write_abstract_lef gave no complete macro"
}

set channel [open $views/jdet.lef.part w]
puts -nonewline $channel [join $lines "\n"]
close $channel
file rename -force $views/jdet.lef.part $views/jdet.lef
puts "abstract: $pin_count signal pin shapes, $supply_count met5 supply straps, [expr {[llength $obstruction_lines] - 2}] obstruction lines"
puts "abstract: $partial_count partial antenna figures"
dict for {kind figure} $worst {
  puts [format "abstract: largest %s to gate area %.1f, %s on %s" $kind {*}$figure]
}
