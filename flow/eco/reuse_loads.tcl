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

set loads [dict create]
foreach candidates [eco_candidates] {
  foreach candidate $candidates {
    lassign $candidate name pin
    if {[dict exists $loads $name/$pin]} {
      continue
    }
    set net [get_nets -of_objects [driver_pin $name $pin]]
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
    dict set loads $name/$pin [list [format %.4f $slew] [format %.2f $capacitance]]
  }
}

set channel [open $build/reuse_loads.tcl.part w]
puts $channel "# Written by flow/eco/reuse_loads.tcl: driver pin, worst slew (ns) and net capacitance (fF) at ss"
puts $channel "set eco_reuse_loads \[dict create\]"
dict for {pin load} $loads {
  puts $channel [list dict set eco_reuse_loads $pin $load]
}
close $channel
file rename -force $build/reuse_loads.tcl.part $build/reuse_loads.tcl
puts "reused net candidates measured: [dict size $loads]"
puts "stage reuse_loads took [expr {[clock seconds] - $start_time}] s"
