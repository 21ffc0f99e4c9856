# Outline, pins and feed points of a later layout against release 1.1's abstract and sign-off configuration
source flow/layout/load.tcl

# Name that the result lines carry (the grade's by default)
set check_name [expr {[info exists ::env(FLOORPLAN_CHECK)] ? $::env(FLOORPLAN_CHECK) : "check_grade_floorplan"}]

set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_3_dpl.odb"}]
set abstract $::env(RELEASE_LEF)
set release_config $::env(RELEASE_CONFIG)
read_db $placed
set block [ord::get_db_block]
set die [$block getDieArea]
set failures 0

proc result {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc same {a b} {
  return [expr {abs($a - $b) < 0.0005}]
}

# Release 1.1's abstract: its size and the shapes of every signal pin
set channel [open $abstract]
set text [read $channel]
close $channel
if {![regexp -line {^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> release_width release_height]} {
  error "$abstract has no SIZE"
}
set release_pins [dict create]
set pin ""
set use ""
set layer ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*PIN (\S+)$} $line -> name]} {
    set pin $name
    set use SIGNAL
  } elseif {$pin ne "" && [regexp {^\s*USE (\S+) ;} $line -> value]} {
    set use $value
  } elseif {$pin ne "" && [regexp {^\s*LAYER (\S+) ;} $line -> value]} {
    set layer $value
  } elseif {$pin ne "" && $use eq "SIGNAL" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
    dict lappend release_pins $pin [list $layer $x1 $y1 $x2 $y2]
  } elseif {$pin ne "" && [string trim $line] eq "END $pin"} {
    set pin ""
  }
}
if {[dict size $release_pins] == 0} {
  error "no signal pins read from $abstract"
}

# Outline
set width [dbu [$die dx]]
set height [dbu [$die dy]]
result [expr {[$die xMin] == 0 && [$die yMin] == 0 && [same $width $release_width] && [same $height $release_height]}] \
  [format "die %.2f x %.2f um (release 1.1: %.2f x %.2f)" $width $height $release_width $release_height]

# Every signal pin where release 1.1 has it, and no other
set moved 0
set found [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  dict set found $name 1
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
    }
  }
  if {![dict exists $release_pins $name]} {
    puts "pin $name is not in release 1.1"
    incr moved
    continue
  }
  set wanted [dict get $release_pins $name]
  set match [expr {[llength $shapes] == [llength $wanted]}]
  foreach shape $shapes want $wanted {
    if {!$match} {
      break
    }
    lassign $shape layer x1 y1 x2 y2
    lassign $want want_layer want_x1 want_y1 want_x2 want_y2
    if {$layer ne $want_layer || ![same $x1 $want_x1] || ![same $y1 $want_y1] || ![same $x2 $want_x2] || ![same $y2 $want_y2]} {
      set match 0
    }
  }
  if {!$match} {
    puts "pin $name at $shapes, release 1.1 at $wanted"
    incr moved
  }
}
foreach name [dict keys $release_pins] {
  if {![dict exists $found $name]} {
    puts "pin $name of release 1.1 is missing"
    incr moved
  }
}
result [expr {$moved == 0}] "signal pins: [dict size $found] placed, [dict size $release_pins] in release 1.1, $moved moved, added or missing"

# Feed points as written by the power grid stage, against release 1.1's sign-off configuration
proc feed_lines {path} {
  set channel [open $path]
  set lines [lsearch -all -inline -regexp [split [read $channel] "\n"] {^sources\.(VDD|VSS) = }]
  close $channel
  return $lines
}
set placed_feeds [feed_lines $build/reports/2_3_power_sources.toml]
set release_feeds [feed_lines $release_config]
result [expr {[llength $release_feeds] == 2 && $placed_feeds eq $release_feeds}] \
  "feed points of VDD and VSS equal to [file tail $release_config]"

if {$failures > 0} {
  error "$failures floorplan items differ from release 1.1"
}
puts "$check_name: outline, [dict size $found] pins and feed points as in release 1.1"
