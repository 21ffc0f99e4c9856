# The block's mode SDC as a chip reads it around the block's timing models
#
# Without the block's registers, at_mean_arrival gives the bare clock, so each budget is moved
# by the arrival at the block's reference register (the late one on setup, the early one on
# hold), which is how sign-off counts a budget from that register. The chip's own derates stay
# on its cells and wires, since the models' arcs already carry the block's derates.
# references: {clock pin late early ...}, as check_views.tcl writes them into its flat figures.
proc read_chip_sdc {sdc references} {
  foreach {clock pin late early} $references {
    set ::chip_reference(max,$clock) $late
    set ::chip_reference(min,$clock) $early
  }
  foreach command {set_input_delay set_output_delay} {
    if {[info commands real_$command] eq ""} {
      rename $command real_$command
    }
    proc $command {args} [string map [list COMMAND $command] {
      set clock [lindex $args [expr {[lsearch $args -clock] + 1}]]
      set sides [expr {"-max" in $args ? "max" : ("-min" in $args ? "min" : "max min")}]
      set value [lindex $args end-1]
      set options [lsearch -all -inline -not -regexp [lrange $args 0 end-2] {^-(max|min)$}]
      foreach side $sides {
        set offset $::chip_reference($side,$clock)
        set moved [expr {"COMMAND" eq "set_input_delay" ? $value + $offset : $value - $offset}]
        uplevel 1 [list real_COMMAND {*}$options -$side $moved [lindex $args end]]
      }
    }]
  }
  uplevel #0 [list source $sdc]
  foreach command {set_input_delay set_output_delay} {
    rename $command {}
    rename real_$command $command
  }
  set_propagated_clock [all_clocks]
  set models [get_lib_cells {jdet_*/jdet}]
  set_timing_derate -cell_delay -early 1.0 $models
  set_timing_derate -cell_delay -late 1.0 $models
}
