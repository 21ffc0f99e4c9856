# Liberty timing models of the final block at one corner in one mode, late and early
#
# Each view is written in a session of its own with only its corner loaded. With several corners
# in one session, the fast view takes the slow corner's clock-to-output and hides hold misses at
# the top.
source flow/layout/load.tcl

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set spef $::env(VIEW_SPEF)
set sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
set views $build/views
set name jdet_${mode}_$corner
file mkdir $views

# Corner
read_liberty $::env(TECH_DIR)/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(TECH_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_db $build/6_final.odb

# A SPEF that does not fit the netlist reads with warnings only, so any warning stops here
utl::redirectStringBegin
set failed [catch {read_spef $spef} message]
set text [utl::redirectStringEnd]
puts -nonewline $text
if {$failed || [regexp -line {^\[WARNING|^Warning} $text]} {
  error "reading $spef failed or gave warnings $message"
}

# Input slews of the mode's drivers
# write_timing_model counts an input's driving cell into every arc from that input, and the
# clock port's into every arc of the block. The model is therefore written without the drivers,
# but with the slew that each gives at its port, which this first session measures. Without it
# every clock-to-output arc came out 0.05 ns fast at ss, because the clock root buffer saw an
# ideal edge.
set slews $views/$name.slews.tcl
if {$::env(VIEW_STEP) eq "slews"} {
  read_sdc $sdc
  set channel [open $slews.part w]
  foreach port [all_inputs] {
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      puts $channel [format "set_input_transition -%s %.4f \[get_ports {%s}\]" $edge \
        [get_property $pin slew_max_$edge] [get_full_name $port]]
    }
  }
  close $channel
  file rename -force $slews.part $slews
  puts "stage $name slews took [expr {[clock seconds] - $start_time}] s"
  exit
}

# Mode constraints without the input drivers
# The top times its own drivers into the model's pin capacitance. Port delays, loads and
# derates are set aside by write_timing_model itself.
set channel [open $sdc]
set text [read $channel]
close $channel
set removed [regsub -all -line {^\s*set_driving_cell\s(?:.*\\\n)*.*$} $text "" text]
if {$removed == 0 || [string match *set_driving_cell* $text]} {
  error "$sdc: expected set_driving_cell on lines of its own"
}
set model_sdc $views/$name.sdc.part
set channel [open $model_sdc w]
puts -nonewline $channel $text
close $channel

# The file is read with ideal clocks, so its port budgets carry no reference register, and the
# tree is propagated afterwards. write_timing_model sets the budgets aside either way, but with
# reference registers in place it added 0.06 to 0.17 ns to every clock-to-output arc at ss.
read_sdc $model_sdc
file delete $model_sdc
source $slews
set_propagated_clock [all_clocks]

# Model
# write_timing_model gives the arcs, tables and pin capacitances, but sets the derates aside
# (a model written with 50% derates came out equal to one written without). Its delay and
# constraint values are therefore replaced below by the block's own timing with the mode's
# derates, the same path search that sign-off makes, on the model's slews and loads.
write_timing_model -library_name $name -cell_name jdet $views/$name.lib.raw
set channel [open $views/$name.lib.raw]
set raw [read $channel]
close $channel
file delete $views/$name.lib.raw

# Tables of the model, in the order of the file
# Each entry is {pin related_pin timing_type table values loads}.
proc model_arcs {text} {
  set arcs {}
  set table ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> group pin]} {
      if {$group eq "bus"} {
        set pin ""
      }
      set related ""
      set type ""
    }
    regexp {^\s*related_pin : "([^"]+)";} $line -> related
    regexp {^\s*timing_type : (\w+);} $line -> type
    if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
      set loads {}
    }
    if {$table ne "" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
      set loads [lmap value [split $index ,] {string trim $value}]
    }
    if {$table ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
      lappend arcs [list $pin $related $type $table [split $values ,] $loads]
      set table ""
    }
  }
  return $arcs
}
set arcs [model_arcs $raw]
set arc_types [lsort -unique [lmap arc $arcs {lindex $arc 2}]]
set known {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}
if {[llength $arcs] == 0 || [llength [lmap type $arc_types {expr {$type in $known ? [continue] : $type}}]] > 0} {
  error "$name: model arcs of types $arc_types, expected $known"
}

# Worst slack of the paths that start or end at a port, with the given clock at the far end
# Also tells whether the worst path is bounded by a set_max_delay, whose end has no clock, and
# gives that path's delay with the check's margin, which is the arc that the chip's own
# set_max_delay then bounds.
proc worst_slack {clock args} {
  set worst ""
  set bounded 0
  set seen {}
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set far [expr {[string match *_from* [lindex $args 0]] ? [$end target_clk] : [get_property $end startpoint_clock]}]
    set far [expr {$far in {"" NULL} ? "none" : [get_full_name $far]}]
    lappend seen $far
    if {$far ne $clock && !($far eq "none" && [$end is_path_delay])} {
      continue
    }
    set slack [expr {[$end slack] * 1e9}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set bounded [$end is_path_delay]
      set delay [expr {([$end data_arrival_time] + [$end margin]) * 1e9}]
    }
  }
  if {$worst eq ""} {
    error "no path [lindex $args 0] [get_full_name [lindex $args 1]] [lrange $args 2 end] with clock $clock (clocks at the far end: $seen)"
  }
  return [list $worst $bounded $delay]
}

# The clock tree arcs take the falling edge at half the period
if {[regexp -line {^\s*create_clock\s.*-waveform} $text]} {
  error "$sdc: a clock with its own waveform"
}

# Derates of the mode, as the SDC sets them, and the same lines at 1.0
set derates_on [join [regexp -all -inline -line {^\s*set_timing_derate\s.*$} $text] "\n"]
regsub -all {(-early|-late)\s+[0-9.]+} $derates_on {\1 1.0} derates_off
if {$derates_on eq "" || $derates_on eq $derates_off} {
  error "$sdc sets no timing derates"
}

# Arc values from the loaded timing, as {late early bounded} for each arc
# With a port delay of 0 and no uncertainty, a setup arc is the period less the setup slack, a
# hold arc the negative hold slack, and a clock-to-output arc the latest (late model) or the
# earliest (early model) arrival at the output. The clock tree arcs are the latest and earliest
# clock arrival at the registers, from the edge at the clock pin.
proc constraint_values {arcs} {
  set values [dict create]
  foreach arc $arcs {
    lassign $arc pin related type table
    set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
    switch $type {
      setup_rising {
        set period [get_property [get_clocks $related] period]
        lassign [worst_slack $related -${edge}_from [get_ports $pin] -path_delay max] slack bounded delay
        set value [expr {$bounded ? $delay : $period - $slack}]
        dict set values $arc [list $value $value $bounded]
      }
      hold_rising {
        lassign [worst_slack $related -${edge}_from [get_ports $pin] -path_delay min] slack bounded
        dict set values $arc [list [expr {-$slack}] [expr {-$slack}] $bounded]
      }
      min_clock_tree_path - max_clock_tree_path {
        set side [expr {$type eq "max_clock_tree_path" ? "max" : "min"}]
        set clock [get_clocks $pin]
        set offset [expr {$edge eq "rise" ? 0.0 : [get_property $clock period] / 2.0}]
        set arrival ""
        foreach clock_pin [all_registers -clock_pins -clock $clock] {
          set value [get_property $clock_pin arrival_${side}_$edge]
          if {![string is double -strict $value] || abs($value) > 1e6} {
            continue
          }
          if {$arrival eq "" || ($side eq "max" ? $value > $arrival : $value < $arrival)} {
            set arrival $value
          }
        }
        if {$arrival eq ""} {
          error "no register clock pin of $pin has an arrival"
        }
        set arrival [expr {$arrival - $offset}]
        dict set values $arc [list $arrival $arrival 0]
      }
    }
  }
  return $values
}

proc output_values {arcs values} {
  foreach arc $arcs {
    lassign $arc pin related type table
    set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
    if {[string match *_transition $table]} {
      set port_pin [sta::get_port_pin [get_ports $pin]]
      set late [get_property $port_pin slew_max_$edge]
      set early [get_property $port_pin slew_min_$edge]
    } else {
      set period [get_property [get_clocks $related] period]
      set late [expr {$period - [lindex [worst_slack $related -${edge}_to [get_ports $pin] -path_delay max] 0]}]
      set early [lindex [worst_slack $related -${edge}_to [get_ports $pin] -path_delay min] 0]
    }
    dict lappend values "$arc late" $late
    dict lappend values "$arc early" $early
  }
  return $values
}

set_clock_uncertainty 0 [all_clocks]
foreach arc $arcs {
  lassign $arc pin related type
  switch $type {
    setup_rising - hold_rising { set_input_delay 0 -clock $related [get_ports $pin] }
    rising_edge { set_output_delay 0 -clock $related [get_ports $pin] }
  }
}

# Constraint arcs that the model writer left out
# write_timing_model gives rst_core_n only its rising edge, but sign-off also bounds the
# falling edge by the set_max_delay, into the test-mode reset mux. Such an edge gets a table of
# its own wherever the search finds a path.
set added {}
set tables [lmap arc $arcs {lrange $arc 0 3}]
foreach arc [lsearch -all -inline -regexp -index 2 $arcs {^(setup|hold)_rising$}] {
  lassign $arc pin related type table
  set other [dict get {rise_constraint fall_constraint fall_constraint rise_constraint} $table]
  set edge [expr {$other eq "rise_constraint" ? "rise" : "fall"}]
  set twin [list $pin $related $type $other {0} {}]
  if {[lsearch -exact $tables [lrange $twin 0 3]] >= 0} {
    continue
  }
  lappend tables [lrange $twin 0 3]
  set side [expr {$type eq "setup_rising" ? "max" : "min"}]
  if {[catch {worst_slack $related -${edge}_from [get_ports $pin] -path_delay $side}]} {
    continue
  }
  set group "related_pin : \"$related\";\n        timing_type : $type;\n"
  set start [string first "pin(\"$pin\")" $raw]
  set at [string first $group $raw $start]
  set close [string first "        \}\n" $raw $at]
  if {$start < 0 || $at < 0 || $close < 0} {
    error "$name: no $type group of $pin to add $other to"
  }
  set close [expr {$close + 10}]
  set table_text "        $other\(scalar\) \{\n          values\(\"0\"\);\n        \}\n"
  set raw "[string range $raw 0 [expr {$close - 1}]]$table_text[string range $raw $close end]"
  lappend added $twin
}
set arcs [model_arcs $raw]
if {[llength $added] > 0} {
  puts "model $name: tables added for [join [lmap arc $added {lrange $arc 0 3}] {, }]"
}

set constraint_arcs [lsearch -all -inline -not -index 2 $arcs rising_edge]
set output_arcs [lsearch -all -inline -index 2 $arcs rising_edge]
eval $derates_on
set derated [constraint_values $constraint_arcs]
eval $derates_off
set plain [constraint_values $constraint_arcs]

# Clock to output, one load of the table at a time
# A load set after the SPEF is not timed until the SPEF is read again.
proc read_spef_again {spef} {
  utl::redirectStringBegin
  set failed [catch {read_spef $spef} message]
  set text [utl::redirectStringEnd]
  if {$failed || [regexp -line {^\[WARNING|^Warning} $text]} {
    error "reading $spef again failed or gave warnings $message"
  }
}
set loads [lindex $output_arcs 0 5]
set derated_outputs [dict create]
set plain_outputs [dict create]
foreach load $loads {
  set_load $load [all_outputs]
  read_spef_again $spef
  eval $derates_on
  set derated_outputs [output_values $output_arcs $derated_outputs]
  eval $derates_off
  set plain_outputs [output_values $output_arcs $plain_outputs]
}
foreach arc $output_arcs {
  if {[lindex $arc 5] ne $loads} {
    error "[lindex $arc 0]: clock-to-output table on loads other than [join $loads {, }]"
  }
  dict set derated $arc [list [dict get $derated_outputs "$arc late"] [dict get $derated_outputs "$arc early"] 0]
  dict set plain $arc [list [dict get $plain_outputs "$arc late"] [dict get $plain_outputs "$arc early"] 0]
}
eval $derates_on

# The search without derates must give back the values that write_timing_model wrote. Arcs
# whose worst path is bounded by a set_max_delay (rst_core_n, bounded without clock latency)
# are exempt: the model writer ignores the exception and gave an arc 6 ns too small at ss.
# Clock-to-output arcs may only be later: write_timing_model leaves out the block's own wire
# behind the output's last cell, which on the scan outputs runs far enough to add 0.18 ns at ss.
set largest [dict create constraint 0.0 output 0.0]
set exempt {}
foreach arc $arcs {
  lassign $arc pin related type table written
  lassign [dict get $plain $arc] late early bounded
  if {$bounded || [lsearch -exact $added $arc] >= 0} {
    lappend exempt $pin
    continue
  }
  if {[string match *_transition $table]} {
    continue
  }
  set kind [expr {$type eq "rising_edge" ? "output" : "constraint"}]
  foreach old $written new $late {
    dict set largest $kind [expr {max([dict get $largest $kind], $new - $old, $kind eq "output" ? 0.0 : $old - $new)}]
    if {$kind eq "output" && $new < $old - 0.0005} {
      error [format "%s: clock-to-output %s earlier than write_timing_model's %s" $pin $new $old]
    }
  }
}
puts [format "model %s: %d arcs; without derates the search is within %.5f ns of write_timing_model on constraint and clock tree arcs, and at most %.5f ns later on clock-to-output arcs; exempt %s" \
  $name [llength $arcs] [dict get $largest constraint] [dict get $largest output] [lsort -unique $exempt]]
if {[dict get $largest constraint] > 0.0005} {
  error "$name: the arc search differs from write_timing_model"
}

# Kit limits of the cells at the ports
# The first cell behind an input may need a slew below the specification's limit, and an
# output's driver limits the capacitance that the chip may hang on it.
set kit_lib $::env(TECH_DIR)/sky130_fd_sc_hd__$corner.lib
set channel [open $kit_lib]
set kit_text [read $channel]
close $channel
proc kit_limit {master pin attribute} {
  set start [string first "cell (\"$master\")" $::kit_text]
  if {$start < 0} {
    error "$master is not in [file tail $::kit_lib]"
  }
  set end [string first "\n    cell (" $::kit_text [expr {$start + 1}]]
  set cell [string range $::kit_text $start [expr {$end < 0 ? "end" : $end}]]
  set pin_start [string first "pin (\"$pin\")" $cell]
  if {$pin_start < 0} {
    error "$master has no pin $pin"
  }
  set next [string first "pin (\"" $cell [expr {$pin_start + 1}]]
  set body [string range $cell $pin_start [expr {$next < 0 ? "end" : $next}]]
  if {![regexp "\\m$attribute : (\[0-9.\]+)" $body -> value]} {
    if {![regexp "default_$attribute : (\[0-9.\]+)" $::kit_text -> value]} {
      error "$master/$pin has no $attribute"
    }
  }
  return $value
}

# Input transition limits: the specification's 1.2 ns on data and 0.6 ns on clock pins, or the
# first cell's own limit where lower
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set limits [dict create]
foreach port [all_inputs] {
  set pin_name [get_full_name $port]
  if {$pin_name in {VDD VSS}} {
    continue
  }
  set limit [expr {$pin_name in $clock_ports ? 0.6 : 1.2}]
  foreach iterm [[[ord::get_db_block] findNet $pin_name] getITerms] {
    set kit [kit_limit [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] max_transition]
    set limit [expr {min($limit, $kit)}]
  }
  dict set limits $pin_name [list max_transition $limit]
}

# Output capacitance limits
# The driver's kit limit less the block's own wire and pins on the port net, and no more than
# the load at which the output transition reaches the specification's 1.2 ns. A constant output
# has no transition table.
set_load 0 [all_outputs]
read_spef_again $spef
proc own_capacitance {net} {
  utl::redirectStringBegin
  report_net -digits 6 $net
  set text [utl::redirectStringEnd]
  if {![regexp -line {Total capacitance:\s*(?:[0-9.]+-)?([0-9.]+)} $text -> total]} {
    error "no total capacitance for net $net"
  }
  return $total
}
proc transition_reach {pin limit} {
  set reach ""
  foreach arc [lsearch -all -inline -exact -index 0 $::output_arcs $pin] {
    if {![string match *_transition [lindex $arc 3]]} {
      continue
    }
    set loads [lindex $arc 5]
    set slews [lindex [dict get $::derated $arc] 0]
    set found [lindex $loads end]
    for {set i 1} {$i < [llength $loads]} {incr i} {
      set low [lindex $slews [expr {$i - 1}]]
      set high [lindex $slews $i]
      if {$high >= $limit} {
        set found [expr {[lindex $loads [expr {$i - 1}]] + ($limit - $low) / ($high - $low) * \
          ([lindex $loads $i] - [lindex $loads [expr {$i - 1}]])}]
        break
      }
    }
    set reach [expr {$reach eq "" ? $found : min($reach, $found)}]
  }
  return $reach
}
foreach port [all_outputs] {
  set pin_name [get_full_name $port]
  set net [[ord::get_db_block] findNet $pin_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "output $pin_name has no driving cell"
  }
  set kit [kit_limit [[[$driver getInst] getMaster] getName] [[$driver getMTerm] getName] max_capacitance]
  set limit [expr {$kit - [own_capacitance $pin_name]}]
  set reach [transition_reach $pin_name 1.2]
  if {$reach ne ""} {
    set limit [expr {min($limit, $reach)}]
  }
  if {$limit <= 0} {
    error "output $pin_name has no capacitance left for the chip"
  }
  dict set limits $pin_name [list max_capacitance $limit]
}

# Late and early models
# The late model carries the latest clock-to-output and clock tree arrivals, the early model the
# earliest. Both carry the same setup and hold arcs, which already hold the late data and early
# clock (setup) or the early data and late clock (hold).
foreach {variant side position figures} [list late late 0 $derated early early 1 $derated \
    plain_late late 0 $plain plain_early early 1 $plain] {
  set text ""
  set limited [dict create]
  set table ""
  foreach line [split $raw "\n"] {
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> group pin]} {
      if {$group eq "bus"} {
        set pin ""
      }
      set related ""
      set type ""
    }
    regexp {^\s*related_pin : "([^"]+)";} $line -> related
    regexp {^\s*timing_type : (\w+);} $line -> type
    if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
      set loads {}
    }
    if {$table ne "" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
      set loads [lmap value [split $index ,] {string trim $value}]
    }
    if {$table ne "" && [regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> before values after]} {
      set arc [list $pin $related $type $table [split $values ,] $loads]
      set new [lindex [dict get $figures $arc] $position]
      set line "$before[join [lmap value $new {format %.5f $value}] ,]$after"
      set table ""
    }

    # Pin limits after the pin's capacitance
    # An output's tables count only the chip's load, since the search above timed the block's
    # own wire behind the pin, so the output pin carries no capacitance of its own.
    if {[regexp {^(\s*)capacitance : [0-9.]+;} $line -> indent] && [info exists pin] && [dict exists $limits $pin] \
        && ![dict exists $limited $pin]} {
      lassign [dict get $limits $pin] attribute value
      if {$attribute eq "max_capacitance"} {
        set line "${indent}capacitance : 0.0000;"
      }
      append line "\n$indent$attribute : [format %.4f $value];"
      dict set limited $pin 1
    }
    append text "$line\n"
  }
  if {[dict size $limited] != [dict size $limits]} {
    error "$name: [dict size $limited] of [dict size $limits] ports got a limit"
  }
  set texts($variant) [string trimright $text "\n"]
  unset pin
}

# Supply pins
# The model lists VDD and VSS as signal inputs. They become the cell's supply pins at the
# corner's voltage.
if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);} $raw -> volts]} {
  error "$name.lib has no nominal voltage"
}
set die [[ord::get_db_block] getDieArea]
set area [format %.4f [expr {[dbu [$die dx]] * [dbu [$die dy]]}]]
set usage [dict create \
  late "the chip's setup checks (read_liberty -max), with the latest clock-to-output" \
  early "the chip's hold checks (read_liberty -min), with the earliest clock-to-output"]
# The same models without derates go to views/plain, as the bad input that the read-back must
# reject.
file mkdir $views/plain
foreach {variant side folder} [list late late $views early early $views plain_late late $views/plain plain_early early $views/plain] {
  set text $texts($variant)
  set library ${name}_$side
  if {[regsub "library \\($name\\)" $text "library ($library)" text] != 1} {
    error "$name.lib has no library group"
  }
  set voltage_maps {}
  foreach {supply type value} [list VDD primary_power $volts VSS primary_ground 0.00] {
    set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set pg_pin "pg_pin(\"$supply\") {\n      voltage_name : \"$supply\";\n      pg_type : $type;\n    }"
    if {[regsub $pattern $text $pg_pin text] != 1} {
      error "$library.lib: no plain pin $supply to turn into a supply pin"
    }
    lappend voltage_maps "  voltage_map ($supply, $value);"
  }
  if {[regsub -line {^(\s*voltage_unit\s*:.*)$} $text "\\1\n[join $voltage_maps \n]" text] != 1} {
    error "$library.lib has no voltage unit"
  }

  # Cell area
  # The model's own figure is not the outline and lacks its semicolon. The chip places the block
  # by its outline, so the die area takes its place.
  if {[regsub -line {^(\s*)area : [0-9.]+\s*;?\s*$} $text "\\1area : $area;" text] != 1} {
    error "$library.lib has no cell area"
  }

  set derated_text [expr {$folder eq $views ? "with the block's derates" : "WITHOUT derates"}]
  set header "/* Timing model of jdet, $mode mode at $corner with [file tail $spef], $side side $derated_text,\n"
  append header "   for [dict get $usage $side].\n"
  append header "   Written by make views (flow/layout/liberty.tcl). */"
  set text "$header\n$text\n"
  if {[string first [pwd] $text] >= 0 || [string first $build $text] >= 0} {
    error "$library.lib names a folder of this build"
  }
  set channel [open $folder/$library.lib.part w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $folder/$library.lib.part $folder/$library.lib
}
puts "stage $name took [expr {[clock seconds] - $start_time}] s"
