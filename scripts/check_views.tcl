# Read-back of the abstract LEF and the Liberty timing models
#
# CHECK_STEP selects the part: lef (openroad), flat and model for one Liberty view (openroad on
# the final database, then sta on the model), and spoil (tclsh), which writes the damaged copies
# that the check must reject.

set step $::env(CHECK_STEP)
set results $::env(RESULTS_DIR)
set check_dir $::env(CHECK_DIR)
file mkdir $check_dir
set failures 0

# Outline, fixed at RTL freeze
set die_width 2679.04
set die_height 1675.52

# Largest allowed difference between a slack through the models and the flat slack, in ns
set tolerance 0.010

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc require_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing input $path"
  }
}

# Port declarations of the final netlist, as {direction range name}
proc netlist_ports {} {
  require_file $::results/6_final.v
  set channel [open $::results/6_final.v]
  set ports {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(wire|sky130_)} $line]} {
      break
    }
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend ports [list $direction [string trim $range] $name]
    }
  }
  close $channel
  if {[llength $ports] == 0} {
    error "no port declarations in 6_final.v"
  }
  return $ports
}

# Port bits and their directions
proc port_bits {} {
  set bits [dict create]
  foreach port [netlist_ports] {
    lassign $port direction range name
    if {$range eq ""} {
      dict set bits $name $direction
    } else {
      regexp {\[(\d+):(\d+)\]} $range -> high low
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set bits "$name\[$bit\]" $direction
      }
    }
  }
  return $bits
}

# Text output of a command, which fails on an error or a warning
proc quietly {what script} {
  if {[namespace exists ::utl]} {
    utl::redirectStringBegin
  } else {
    sta::redirect_string_begin
  }
  set failed [catch {uplevel 1 $script} message]
  if {[namespace exists ::utl]} {
    set text [utl::redirectStringEnd]
  } else {
    set text [sta::redirect_string_end]
  }
  puts -nonewline $text
  if {$failed || [regexp -line {^\[(ERROR|WARNING)|^(Error|Warning)} $text]} {
    error "$what failed or gave warnings $message"
  }
}

# Worst setup and hold slack through every port with timed paths, in ns
proc port_slacks {} {
  set slacks [dict create]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} check {setup hold} {
      set worst ""
      foreach end [find_timing_paths $through $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} {
          continue
        }
        set slack [expr {[$end slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne ""} {
        dict set slacks "$name $check" $worst
      }
    }
  }
  return $slacks
}

switch $step {
  lef {
    # Abstract into the kit's technology
    set lef $::env(VIEW_LEF)
    require_file $lef
    read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
    quietly "reading $lef" {read_lef $lef}
    set tech [[ord::get_db] getTech]
    set micron [$tech getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster jdet]
    if {$master eq "NULL"} {
      error "$lef holds no macro jdet"
    }

    # Outline
    set width [expr {double([$master getWidth]) / $micron}]
    set height [expr {double([$master getHeight]) / $micron}]
    puts [format "lef: macro jdet %.2f x %.2f um, class %s" $width $height [$master getType]]
    if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
      fail "macro size $width x $height um, the die is $die_width x $die_height um"
    }
    if {[$master getType] ne "BLOCK"} {
      fail "macro class [$master getType], expected BLOCK"
    }

    # Signal pins: every port of the final netlist, with its direction, on the edge and layer
    # of its interface
    set bits [port_bits]
    set sides {smp_ {west met3} res_ {east met3} h {south met2}}
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr signal_pins
      if {![dict exists $bits $name]} {
        fail "pin $name is no port of the final netlist"
        continue
      }
      if {[string tolower [$mterm getIoType]] ne [dict get $bits $name]} {
        fail "pin $name is [$mterm getIoType], the netlist has [dict get $bits $name]"
      }
      set boxes {}
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
      if {[llength $boxes] == 0} {
        fail "pin $name has no shape"
        continue
      }
      foreach {prefix place} $sides {
        if {[string match $prefix* $name] && $name ne "hclk"} {
          lassign $place side layer
          foreach box $boxes {
            set edge [dict get [list west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == [$master getWidth]}] \
              south [expr {[$box yMin] == 0}]] $side]
            if {!$edge || [[$box getTechLayer] getName] ne $layer} {
              fail "pin $name has a shape on [[$box getTechLayer] getName] off the $side edge"
            }
          }
        }
      }
    }
    foreach name [dict keys $bits] {
      if {[$master findMTerm $name] eq "NULL"} {
        fail "port $name has no pin"
      }
    }
    puts "lef: $signal_pins signal pins, [dict size $bits] ports in 6_final.v"

    # Antenna data: every pin that carries gate or diffusion area also carries the side area
    # of the block's own wire on its pin layer, which is what the kit's metal rule reads
    set channel [open $lef]
    set lef_text [read $channel]
    close $channel
    set pin_bodies [dict create]
    set pin_name ""
    foreach line [split $lef_text "\n"] {
      if {[regexp {^  PIN (\S+)$} $line -> pin_name]} {
        dict set pin_bodies $pin_name ""
      } elseif {[regexp {^  END (\S+)$} $line]} {
        set pin_name ""
      } elseif {$pin_name ne ""} {
        dict append pin_bodies $pin_name "$line\n"
      }
    }
    set with_wire 0
    dict for {name body} $pin_bodies {
      if {$name in {VDD VSS} || ![regexp {ANTENNA(GATE|DIFF)AREA} $body]} {
        continue
      }
      set mterm [$master findMTerm $name]
      set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
      if {![regexp "ANTENNAPARTIALMETALSIDEAREA \[0-9.\]+ LAYER [$layer getName] ;" $body]} {
        fail "pin $name has no ANTENNAPARTIALMETALSIDEAREA on [$layer getName]"
        continue
      }
      incr with_wire
    }
    puts "lef: $with_wire pins with the side area of their own wire"
    if {$with_wire == 0} {
      fail "no pin carries antenna data of its own wire"
    }

    # Supply pins on met5
    foreach {name type} {VDD POWER VSS GROUND} {
      set mterm [$master findMTerm $name]
      if {$mterm eq "NULL"} {
        fail "no supply pin $name"
        continue
      }
      if {[$mterm getSigType] ne $type} {
        fail "$name is [$mterm getSigType], expected $type"
      }
      set shapes 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          incr shapes
          if {[[$box getTechLayer] getName] ne "met5"} {
            fail "$name has a shape on [[$box getTechLayer] getName]"
          }
        }
      }
      puts "lef: $name $type, $shapes shapes"
      if {$shapes == 0} {
        fail "$name has no shape"
      }
    }

    # Obstructions cover met1 to met4 but for the pin openings
    set covered [dict create]
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $covered $layer]} {
        dict set covered $layer 0.0
      }
      dict set covered $layer [expr {[dict get $covered $layer] + double([$box getDX]) * [$box getDY] / $micron / $micron}]
    }
    foreach layer {met1 met2 met3 met4} {
      set share [expr {[dict exists $covered $layer] ? [dict get $covered $layer] / ($die_width * $die_height) : 0.0}]
      puts [format "lef: obstruction on %s covers %.4f%% of the outline" $layer [expr {100 * $share}]]
      if {$share < 0.9999 || $share > 1.0 + 1e-9} {
        fail [format "obstruction on %s covers %.4f%% of the outline" $layer [expr {100 * $share}]]
      }
    }
  }

  flat {
    # Sign-off's view of the ports: the final database at one corner with the committed mode
    # SDC, its drivers, loads, budgets and derates, and propagated clocks
    set corner $::env(VIEW_CORNER)
    set mode $::env(VIEW_MODE)
    require_file $results/6_final.odb
    require_file $::env(VIEW_SPEF)
    read_liberty $::env(TECH_DIR)/sky130_fd_sc_hd__$corner.lib
    read_liberty $::env(TECH_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
    read_db $results/6_final.odb
    quietly "reading $::env(VIEW_SPEF)" {read_spef $::env(VIEW_SPEF)}
    set ::clock_tree_built 1
    set sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
    quietly "reading $sdc" {read_sdc $sdc}
    set_propagated_clock [all_clocks]

    # The registers that the budgets count from, and their late and early clock arrival
    set references {}
    foreach clock [all_clocks] {
      set clock_name [get_full_name $clock]
      set words [at_mean_arrival $clock_name]
      set index [lsearch $words -reference_pin]
      if {$index < 0} {
        error "no reference register for $clock_name"
      }
      set pin [lindex $words [expr {$index + 1}]]
      lappend references $clock_name [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
    }
    set slacks [port_slacks]

    set channel [open $check_dir/flat_${mode}_$corner.tsv w]
    puts $channel "# port\tcheck\tslack (ns), [file tail $results]/6_final.odb at $corner in $mode mode with [file tail $sdc]"
    puts $channel "# references\t$references"
    dict for {key slack} $slacks {
      puts $channel [format "%s\t%s\t%.4f" {*}$key $slack]
    }
    close $channel
    puts "flat: [dict size $slacks] figures at $corner in $mode mode, references [join $references { }]"
  }

  model {
    # The chip's view: a wrapper around the block, timed through the late model (-max) and the
    # early model (-min) with the integration notes' constraints. The chip's clocks reach its
    # own registers at the block's reference registers' arrival, the late one on setup and the
    # early one on hold, which is how sign-off counts a budget from its reference register.
    set corner $::env(VIEW_CORNER)
    set mode $::env(VIEW_MODE)
    set late_lib $::env(VIEW_LATE)
    set early_lib $::env(VIEW_EARLY)
    require_file $late_lib
    require_file $early_lib
    set flat_file $check_dir/flat_${mode}_$corner.tsv
    require_file $flat_file

    set declarations {}
    set connections {}
    foreach port [netlist_ports] {
      lassign $port direction range name
      lappend declarations "  $direction $range $name;"
      lappend connections ".$name\($name\)"
    }
    set wrapper $check_dir/jdet_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module jdet_wrapper ([join [lmap port [netlist_ports] {lindex $port 2}] {, }]);"
    puts $channel [join $declarations "\n"]
    puts $channel "  jdet u_jdet ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel

    set channel [open $flat_file]
    set flat_lines [split [read $channel] "\n"]
    close $channel
    set references [lindex [split [lsearch -inline -glob $flat_lines "# references*"] "\t"] 1]
    if {[llength $references] != 8} {
      error "no reference arrivals in $flat_file"
    }

    # Pin limits of both models
    foreach lib [list $late_lib $early_lib] {
      set channel [open $lib]
      set text [read $channel]
      close $channel
      dict for {name direction} [port_bits] {
        if {$name in {VDD VSS}} {
          continue
        }
        set start [string first "pin(\"$name\")" $text]
        set end [string first "timing()" $text $start]
        set next [string first "pin(\"" $text [expr {$start + 1}]]
        set body [string range $text $start [expr {min($end < 0 ? [string length $text] : $end, $next < 0 ? [string length $text] : $next)}]]
        set attribute [expr {$direction eq "input" ? "max_transition" : "max_capacitance"}]
        if {$start < 0 || ![regexp "\\m$attribute : (\[0-9.\]+);" $body -> limit]} {
          fail "[file tail $lib]: pin $name has no $attribute"
          continue
        }
        set most [expr {$direction eq "output" ? 1e9 : ($name in {clk_core hclk} ? 0.6 : 1.2)}]
        if {$limit <= 0 || $limit > $most} {
          fail "[file tail $lib]: pin $name $attribute $limit outside (0, $most]"
        }
      }
    }

    read_liberty $::env(TECH_DIR)/sky130_fd_sc_hd__$corner.lib
    read_liberty $::env(TECH_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
    quietly "reading $late_lib" {read_liberty -max $late_lib}
    quietly "reading $early_lib" {read_liberty -min $early_lib}
    read_verilog $wrapper
    link_design jdet_wrapper

    # The mode SDC as the chip reads it around the block
    set sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
    source flow/chip_sdc.tcl
    quietly "reading $sdc" {read_chip_sdc $sdc $references}
    set slacks [port_slacks]

    set worst 0.0
    set compared 0
    set flat_keys {}
    set channel [open $check_dir/ports_${mode}_$corner.tsv w]
    puts $channel "# port\tcheck\tmodel slack (ns)\tflat slack (ns)\tdifference (ns), [file tail $late_lib] and [file tail $early_lib]"
    foreach line $flat_lines {
      if {$line eq "" || [string match "#*" $line]} {
        continue
      }
      lassign [split $line "\t"] name check flat
      lappend flat_keys "$name $check"
      if {![dict exists $slacks "$name $check"]} {
        fail "$name $check at $corner in $mode mode: no path through the models"
        continue
      }
      set model [dict get $slacks "$name $check"]
      set difference [expr {$model - $flat}]
      puts $channel [format "%s\t%s\t%.4f\t%.4f\t%.4f" $name $check $model $flat $difference]
      if {abs($difference) > $tolerance} {
        fail [format "%s %s at %s in %s mode: model %.4f ns, flat %.4f ns, difference %.4f beyond %.3f" \
          $name $check $corner $mode $model $flat $difference $tolerance]
      }
      set worst [expr {max($worst, abs($difference))}]
      incr compared
    }
    close $channel
    dict for {key slack} $slacks {
      if {$key ni $flat_keys} {
        fail "$key at $corner in $mode mode: a path through the models that the flat timing does not have"
      }
    }
    if {$compared == 0} {
      fail "no flat figures in $flat_file"
    }
    puts [format "model: %s and %s, %d figures, largest difference %.4f ns" \
      [file tail $late_lib] [file tail $early_lib] $compared $worst]
  }

  spoil {
    # A late model with every clock-to-output delay 5% slower, and both models without their
    # pin limits
    set channel [open $::env(VIEW_LATE)]
    set late [read $channel]
    close $channel
    set channel [open $::env(VIEW_EARLY)]
    set early [read $channel]
    close $channel
    set slowed ""
    set scaled 0
    set table ""
    foreach line [split $late "\n"] {
      if {[regexp {^\s*(cell_rise|cell_fall)\(} $line]} {
        set table delay
      }
      if {$table eq "delay" && [regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> before values after]} {
        set line "$before[join [lmap value [split $values ,] {format %.5f [expr {1.05 * $value}]}] ,]$after"
        set table ""
        incr scaled
      }
      append slowed "$line\n"
    }
    if {$scaled == 0} {
      error "no clock-to-output table in $::env(VIEW_LATE)"
    }
    set channel [open $check_dir/slowed_late.lib w]
    puts -nonewline $channel $slowed
    close $channel
    foreach {text file} [list $late unlimited_late.lib $early unlimited_early.lib] {
      set removed [regsub -all -line {^\s*max_(transition|capacitance) : [0-9.]+;\n} $text "" text]
      if {$removed == 0} {
        error "no pin limits in the models"
      }
      set channel [open $check_dir/$file w]
      puts -nonewline $channel $text
      close $channel
    }

    # An abstract with one VDD strap on met4
    set channel [open $::env(VIEW_LEF)]
    set text [read $channel]
    close $channel
    set start [string first "PIN VDD" $text]
    set layer [string first "LAYER met5 ;" $text $start]
    if {$start < 0 || $layer < 0} {
      error "no met5 shape of VDD in $::env(VIEW_LEF)"
    }
    set channel [open $check_dir/spoiled.lef w]
    puts -nonewline $channel [string replace $text $layer [expr {$layer + 11}] "LAYER met4 ;"]
    close $channel
    puts "spoil: $scaled clock-to-output tables 5% slower, pin limits removed, VDD strap on met4"
  }

  default {
    error "unknown CHECK_STEP $step"
  }
}

if {$failures > 0} {
  error "check_views $step: $failures failures"
}
if {$step ne "spoil"} {
  puts "check_views $step: passed"
}
