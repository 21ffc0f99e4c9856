# Data-path delay of the 500 worst setup paths, with the global-route estimate or extracted on the final database
source scripts/timing_stage.tcl

set stage $::env(STAGE)
set corner ss_100C_1v60
set path_count 500
load_stage $stage

# Launch time of a path
# For a register or SRAM output it is the late arrival of the clock at the pin that launches
# it, so that clock-to-output delay, which the wire load sets too, counts as data path.
proc launch_pin {start} {
  set edges [[lindex [$start vertices] 0] in_edge_iterator]
  set clock_pin ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set clock_pin [[$edge from] pin]
    }
  }
  $edges finish
  return $clock_pin
}

proc clock_arrival {pin clock} {
  global corner
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> scene name] && $scene eq $corner && $name eq $clock} {
      if {$latest eq "" || [$path arrival] > $latest} {
        set latest [$path arrival]
      }
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "no $clock arrival at [get_full_name $pin] for $corner"
  }
  return $latest
}

# One line per path: start, end, their transitions, launch pin, delay and slack in ns, data pins
proc path_line {end} {
  set path [$end path]
  set points [get_property $end points]
  set start [[lindex $points 0] pin]
  set pins [lmap point $points {get_full_name [$point pin]}]
  set clock_pin [launch_pin $start]
  if {$clock_pin ne ""} {
    set launch [clock_arrival $clock_pin [get_name [get_property $end startpoint_clock]]]
    set launch_name [get_full_name $clock_pin]
  } else {
    set launch [[lindex $points 0] arrival]
    set launch_name -
  }
  return [join [list [get_full_name $start] [get_full_name [$end pin]] [[lindex $points 0] edge] [$path edge] \
    $launch_name [format %.5f [expr {([$path arrival] - $launch) * 1e9}]] [format %.5f [expr {[$end slack] * 1e9}]] \
    [join $pins " "]] "\t"]
}

set lines {}
if {$stage eq "grt"} {
  # Worst path of each endpoint over every path group, worst first
  set worst [dict create]
  foreach end [find_timing_paths -path_delay max -scenes $corner -group_path_count $path_count \
      -endpoint_path_count 1] {
    set pin [get_full_name [$end pin]]
    if {![dict exists $worst $pin] || [$end slack] < [dict get $worst $pin slack]} {
      dict set worst $pin [dict create slack [$end slack] line [path_line $end]]
    }
  }
  set ranked [lsort -real -index 1 [lmap {pin entry} $worst {list $pin [dict get $entry slack]}]]
  if {[llength $ranked] < $path_count} {
    error "only [llength $ranked] timed endpoints, fewer than $path_count"
  }
  foreach entry [lrange $ranked 0 [expr {$path_count - 1}]] {
    lappend lines [dict get $worst [lindex $entry 0] line]
  }
} else {
  # The worst path between the same pins, with the same transitions
  set channel [open $::env(PATH_LIST)]
  set wanted [split [string trim [read $channel]] "\n"]
  close $channel
  foreach entry $wanted {
    if {[string index $entry 0] eq "#"} {
      continue
    }
    lassign [split $entry "\t"] start_name end_name start_edge end_edge launch_name
    set start [sta::find_pin $start_name]
    set end_pin [sta::find_pin $end_name]
    if {$start eq "NULL" || $end_pin eq "NULL"} {
      continue
    }
    if {$launch_name eq "-"} {
      set selection [list [expr {$start_edge eq "^" ? "-rise_from" : "-fall_from"}] $start]
    } else {
      set launch [sta::find_pin $launch_name]
      if {$launch eq "NULL"} {
        continue
      }
      set selection [list -from $launch [expr {$start_edge eq "^" ? "-rise_through" : "-fall_through"}] $start]
    }
    lappend selection [expr {$end_edge eq "^" ? "-rise_to" : "-fall_to"}] $end_pin
    set ends [find_timing_paths -path_delay max -scenes $corner {*}$selection -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] > 0} {
      lappend lines [path_line [lindex $ends 0]]
    }
  }
}

set channel [open $::env(PATH_FILE).part w]
puts $channel "# start\tend\tstart edge\tend edge\tlaunch pin\tdelay\tslack\tpins ($stage, $corner)"
puts $channel [join $lines "\n"]
close $channel
file rename -force $::env(PATH_FILE).part $::env(PATH_FILE)
puts "$stage: [llength $lines] paths"

# Estimated wire capacitance of every net at ss_100C_1v60, in pF
if {$stage eq "grt"} {
  set scene [sta::find_scene $corner]
  set channel [open $::env(NET_FILE).part w]
  puts $channel "# net\twire capacitance ($stage, $corner)"
  foreach net [get_nets *] {
    puts $channel [format "%s\t%.6e" [get_full_name $net] [expr {[$net wire_capacitance $scene max] * 1e12}]]
  }
  close $channel
  file rename -force $::env(NET_FILE).part $::env(NET_FILE)
}

# Routed wires of the final database: length per layer in um and via count per cut layer
if {$stage eq "final"} {
  set layers {met1 met2 met3 met4 met5}
  set cuts {mcon via via2 via3 via4}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set channel [open $::env(WIRE_FILE).part w]
  puts $channel "# net\t[join $layers \t]\t[join $cuts \t]"
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    foreach name [concat $layers $cuts] {
      set amount($name) 0
    }
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $shape]} {
        set box [odb::dbWirePathShape_shape_get $shape]
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getVia]}]
          set cut [[$via getBottomLayer] getName]
          set name [dict get {li1 mcon met1 via met2 via2 met3 via3 met4 via4} $cut]
          incr amount($name)
        } else {
          set layer [[$box getTechLayer] getName]
          set long [expr {max([$box getDX], [$box getDY])}]
          set short [expr {min([$box getDX], [$box getDY])}]
          set amount($layer) [expr {$amount($layer) + $long - $short}]
        }
      }
    }
    set values [lmap name $layers {format %.3f [dbu $amount($name)]}]
    lappend values {*}[lmap name $cuts {set amount($name)}]
    puts $channel [join [concat [list [$net getName]] $values] "\t"]
    incr routed
  }
  close $channel
  if {$routed == 0} {
    error "6_final.odb holds no routed wires"
  }
  file rename -force $::env(WIRE_FILE).part $::env(WIRE_FILE)
  puts "final: routed wires of $routed nets"
}
