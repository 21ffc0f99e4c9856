# Antenna buffers: a buffer at the loads of each net over the partial antenna rule
#
# check_antennas takes each piece of a layer's wire with what it reaches upwards, but the rule
# counts every piece of the layer that the layers below join to the gate. A route along met3
# that steps along met2 and goes on along met3 can thus carry several times the met3 that
# check_antennas sees (564 against 151 um on one mux input, ratio 5,677 against 3,130). The
# nets over the rule are named by scripts/predict_antennas.py from the global route's guides,
# or by scripts/check_gds_antennas.py from the GDS, and each gets a buffer beside its loads,
# large enough that the long wire's ratio falls to 70% of its limit. The buffer's own net is
# short.

# buf_16 is among the kit's cells excluded for DRC, so buf_12 is the largest.
set antenna_buffer_cells {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12}
set antenna_buffers_sized {}

# Input gate area of each buffer, from the kit's LEF
proc antenna_buffer_areas {} {
  global antenna_buffer_cells
  set channel [open $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef]
  set lef [read $channel]
  close $channel
  set areas [dict create]
  foreach buffer $antenna_buffer_cells {
    set start [string first "MACRO $buffer\n" $lef]
    set pin [string first "PIN A\n" $lef $start]
    if {$start < 0 || $pin < 0 ||
        ![regexp {ANTENNAGATEAREA\s+([0-9.]+)} [string range $lef $pin [expr {$pin + 400}]] -> area]} {
      error "no gate area for $buffer/A in the kit's LEF"
    }
    dict set areas $buffer $area
  }
  return $areas
}

# Worst figure of each net in a file of nets over the rule (layer net ratio limit numerator gate
# diffusion x y): {net {need layer ratio limit}}, where need is the gate area that brings the
# net's worst layer to 70% of its limit. With layers given, only lines on those layers count.
proc read_antenna_nets {file {layers {}}} {
  set worst [dict create]
  set channel [open $file]
  set number 0
  foreach line [split [read $channel] "\n"] {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 9} {
      close $channel
      error "$file:$number: cannot read '$line'"
    }
    lassign $line layer name ratio limit numerator gate diffusion x y
    if {[llength $layers] > 0 && $layer ni $layers} {
      continue
    }
    set need [expr {$numerator / (0.7 * $limit)}]
    if {![dict exists $worst $name] || $need > [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $need $layer $ratio $limit]
    }
  }
  close $channel
  return $worst
}

proc find_named_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\[ [ \\] ]} $name]]
  }
  return $net
}

# A buffer in front of the loads of each net of worst, inside global_route -start_incremental.
# Clock nets are left out when skip_clock is set, since a buffer there changes the tree's
# balance; they are reported. The new buffers are dont_touch, so that later timing repair
# keeps them. A dont_touch instance takes no new connection, so the buffers join the supplies
# first. A load that is an earlier antenna buffer gets no buffer in front: a net whose loads
# are all such has its buffer sized up instead, or is reported when it is already the largest.
# Returns the nets whose pins or loads changed.
proc insert_antenna_buffers {worst report skip_clock} {
  global antenna_buffer_cells
  set gate_area [antenna_buffer_areas]
  set touched {}
  set inserted {}
  dict for {name figures} $worst {
    lassign $figures need layer ratio limit
    set net [find_named_net $name]
    if {$net eq "NULL"} {
      error "the antenna list names net $name, which the database does not hold"
    }
    if {$skip_clock && [$net getSigType] eq "CLOCK"} {
      append_title $report [format "  %s on %s: ratio %.0f against %.0f, a clock net, left to the routed check" \
        $name $layer $ratio $limit]
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
        continue
      }
      lappend loads $iterm
    }
    if {[llength $loads] == 0} {
      error "net $name is over the antenna rule on $layer and has no load to buffer"
    }
    set buffer [lindex $antenna_buffer_cells end]
    foreach candidate $antenna_buffer_cells {
      if {[dict get $gate_area $candidate] >= $need} {
        set buffer $candidate
        break
      }
    }
    set earlier {}
    set others {}
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      set load_inst [$iterm getInst]
      if {[$load_inst isDoNotTouch] && [string match antenna_buffer* [$load_inst getName]]} {
        lappend earlier $load_inst
      } else {
        lappend others $iterm
        set box [$iterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $others] == 0} {
      set sized {}
      foreach load_inst $earlier {
        set current [[$load_inst getMaster] getName]
        if {[lsearch $antenna_buffer_cells $buffer] > [lsearch $antenna_buffer_cells $current]} {
          $load_inst setDoNotTouch 0
          replace_cell [get_cells [$load_inst getName]] $buffer
          $load_inst setDoNotTouch 1
          lappend sized [$load_inst getName]
          lappend ::antenna_buffers_sized $load_inst
        }
      }
      if {[llength $sized] > 0} {
        lappend touched $net
        append_title $report [format "  %s on %s: ratio %.0f against %.0f, antenna buffer %s sized up to %s" \
          $name $layer $ratio $limit [join $sized ", "] [regsub {sky130_fd_sc_hd__} $buffer ""]]
      } else {
        append_title $report [format "  %s on %s: ratio %.0f against %.0f, behind antenna buffers of the largest\
          size, left to the routed check" $name $layer $ratio $limit]
      }
      continue
    }
    set loads $others
    set x [dbu [expr {$sum_x / [llength $loads]}]]
    set y [dbu [expr {$sum_y / [llength $loads]}]]
    set pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] -buffer_name antenna_buffer \
      -net_name antenna_net
    set new_net [[lindex $loads 0] getNet]
    set driver [net_driver $new_net]
    if {$driver eq "NULL"} {
      error "insert_buffer left the loads of net $name without a driver"
    }
    set inst [$driver getInst]
    if {$new_net eq $net || [[$inst getMaster] getName] ne $buffer} {
      error "insert_buffer put no $buffer in front of the loads of net $name"
    }
    lappend inserted $inst
    lappend touched $net $new_net
    append_title $report [format "  %s on %s: ratio %.0f against %.0f, %d loads behind %s %s" \
      $name $layer $ratio $limit [llength $loads] [regsub {sky130_fd_sc_hd__} $buffer ""] [$inst getName]]
  }
  global_connect
  foreach inst $inserted {
    $inst setDoNotTouch 1
  }
  return $touched
}

# Pins of each signal net for predict_antennas.py: a dbu line, then net inst master pin layer x
# y, with the pin's lowest routing layer and the centre of its box
proc write_antenna_pins {file} {
  set block [ord::get_db_block]
  set channel [open $file w]
  puts $channel "dbu [$block getDefUnits]"
  set pin_layer [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set mterm [$iterm getMTerm]
      set key "[[$inst getMaster] getName] [$mterm getName]"
      if {![dict exists $pin_layer $key]} {
        set lowest ""
        foreach mpin [$mterm getMPins] {
          foreach geometry [$mpin getGeometry] {
            set layer [$geometry getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" &&
                ($lowest eq "" || [$layer getRoutingLevel] < [$lowest getRoutingLevel])} {
              set lowest $layer
            }
          }
        }
        if {$lowest eq ""} {
          close $channel
          error "pin $key has no shape on a routing layer"
        }
        dict set pin_layer $key [$lowest getName]
      }
      set box [$iterm getBBox]
      puts $channel "[$net getName] [$inst getName] $key [dict get $pin_layer $key]\
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
    }
  }
  close $channel
}

# Nets that the global route's guides put over the share of the limit; the verdict line of the
# prediction's report is required
proc predict_antenna_nets {name share} {
  global build reports tech_dir sram
  set guides $build/$name.guide
  set pins $build/${name}_pins.txt
  set nets $build/${name}_nets.txt
  set prediction $reports/$name.rpt
  file delete $guides $pins $nets $prediction
  write_guides $guides
  write_antenna_pins $pins
  exec $::env(KLAYOUT_PYTHON) scripts/predict_antennas.py --guides $guides --pins $pins \
    --tech-lef $::env(ANTENNA_LEF) --lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
    --lef $tech_dir/$sram.lef --areas $::env(SRAM_ANTENNA_AREAS) \
    --fraction $share --report $prediction --nets $nets >@ stdout 2>@ stderr
  set channel [open $prediction]
  set text [read $channel]
  close $channel
  if {![regexp -line {^predicted antenna: (\d+) groups on (\d+) nets} $text -> groups count]} {
    error "the antenna prediction $prediction gives no verdict"
  }
  set worst [read_antenna_nets $nets]
  if {[dict size $worst] != $count} {
    error "the antenna prediction names $count nets in its report and [dict size $worst] in $nets"
  }
  file delete $guides $pins
  return $worst
}
