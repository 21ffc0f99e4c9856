# Slew and capacitance at ss of the released nets that the cone copy may reuse
# The cone copy edits the netlist, which parasitics read from a file do not follow, so the loads
# are measured here in a session of their own, on the release's final database and ss SPEF.
source flow/layout/load.tcl
source flow/layout/tree.tcl
source flow/eco/patch.tcl

set start $::env(ECO_START)
read_db $start/6_final.odb
source flow/tech/tech.tcl
read_tree_constraints
read_spef -corner ss_100C_1v60 $start/6_final_max.spef
source $build/eco_patch.tcl
set scene [sta::find_scene ss_100C_1v60]

proc driver_pin {name pin} {
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $cell] != 1} {
    error "no single cell $name"
  }
  foreach candidate [get_pins -quiet -of_objects $cell] {
    if {[get_property $candidate lib_pin_name] eq $pin} {
      return $candidate
    }
  }
  error "no pin $pin on $name"
}

# Driver slews
# The output slew's rise with load comes from the driver's Liberty tables (flow/eco/reuse_slews.py),
# looked up at the slews that the driver's inputs see.
set loads [dict create]
foreach candidates [eco_candidates] {
  foreach candidate $candidates {
    lassign $candidate name pin
    if {[dict exists $loads $name/$pin]} {
      continue
    }
    set driver [driver_pin $name $pin]
    set net [get_nets -of_objects $driver]
    set slew 0.0
    set count 0
    foreach load [get_pins -of_objects $net] {
      set slew [expr {max($slew, [get_property $load slew_max])}]
      incr count
    }
    set capacitance [expr {[$net capacitance $scene max] * 1e15}]
    # A net to an output port has the driver as its one pin, and the port's load in its capacitance
    if {$count < 1 || $capacitance <= 0.0} {
      error "no load measured on [get_full_name $net] behind $name/$pin"
    }
    set cell [get_cells -of_objects $driver]
    set inputs {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      lappend inputs [get_property $input lib_pin_name]:[format %.4f [get_property $input slew_max]]
    }
    dict set loads $name/$pin [list [format %.4f $slew] [format %.2f $capacitance] \
      [get_property $cell ref_name] [get_property $driver lib_pin_name] [join $inputs ,]]
  }
}

set channel [open $build/reuse_loads.txt.part w]
puts $channel "# Written by flow/eco/reuse_loads.tcl: driver pin, worst slew (ns) and net capacitance (fF) at ss, driver cell and pin, input slews (ns)"
dict for {pin load} $loads {
  puts $channel [join [list $pin {*}$load] "\t"]
}
close $channel
file rename -force $build/reuse_loads.txt.part $build/reuse_loads.txt
puts "reused net candidates measured: [dict size $loads]"
puts "stage reuse_loads took [expr {[clock seconds] - $start_time}] s"
