# Port timing of the integration trial through the block's Liberty models, against check-views
set trial $::env(TRIAL_DIR)
set mode $::env(TRIAL_MODE)
set corner $::env(TRIAL_CORNER)
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Largest allowed difference between a port slack of the wrapper and the read-back, in ns
# It is check-views' own 0.010 ns between models and flat timing, and as much again for the
# wrapper's wires of about 10 um on each port and clock pin, which the flat timing does not have.
set tolerance 0.020

foreach path [list $::env(TRIAL_PORTS) $trial/trial.v $trial/trial_$::env(TRIAL_SPEF).spef] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing input $path"
  }
}

# Sign-off's flat figures and the reference arrivals that the budgets count from
set channel [open $::env(TRIAL_PORTS)]
set lines [split [read $channel] "\n"]
close $channel
set references [lindex [split [lsearch -inline -glob $lines "# references*"] "\t"] 1]
if {[llength $references] != 8} {
  error "no reference arrivals in $::env(TRIAL_PORTS)"
}
set expected [dict create]
foreach line $lines {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] < 3 || [lindex $fields 1] ni {setup hold} || ![string is double -strict [lindex $fields 2]]} {
    error "unreadable line in $::env(TRIAL_PORTS): $line"
  }
  dict set expected "[lindex $fields 0] [lindex $fields 1]" [lindex $fields 2]
}
if {[dict size $expected] == 0} {
  error "no port figures in $::env(TRIAL_PORTS)"
}

# Models, late for setup and early for hold, as the chip reads them
read_liberty $::env(TECH_DIR)/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(TECH_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty -max $::env(TRIAL_LIB)
read_liberty -min $::env(TRIAL_EARLY_LIB)
read_verilog $trial/trial.v
link_design jdet_trial

# The block's mode SDC around the wrapper, as the integration notes give it
source flow/chip_sdc.tcl
read_chip_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode] $references
set timed [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  dict set timed [get_full_name $port] 1
}

# Worst setup and hold slack through each timed port, in ns
proc port_slacks {} {
  set slacks [dict create]
  foreach name [dict keys $::timed] {
    set port [get_ports $name]
    set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach {side check} {max setup min hold} {
      set worst ""
      foreach end [find_timing_paths $through $port -path_delay $side -group_path_count 100 -endpoint_path_count 1] {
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

# The models alone, then with the wrapper's extracted wires
set alone [port_slacks]
read_spef $trial/trial_$::env(TRIAL_SPEF).spef
set wired [port_slacks]

set channel [open $::env(TRIAL_REPORT) w]
puts $channel "# port\tcheck\tmodel alone (ns)\twith the wrapper's wires (ns)\tread-back (ns)\tdifference (ns), [file tail $::env(TRIAL_LIB)]"
set worst 0.0
set wires 0.0
set compared 0
dict for {key slack} $wired {
  set readback [expr {[dict exists $expected $key] ? [format %.4f [dict get $expected $key]] : ""}]
  set difference [expr {$readback eq "" ? "" : [format %.4f [expr {$slack - $readback}]]}]
  puts $channel [format "%s\t%s\t%.4f\t%.4f\t%s\t%s" {*}$key [dict get $alone $key] $slack $readback $difference]
  set wires [expr {max($wires, abs($slack - [dict get $alone $key]))}]
  if {$readback eq ""} {
    continue
  }
  puts [format "timing: %-12s %-5s alone %8.4f  wired %8.4f  read-back %8.4f  difference %7.4f ns" \
    {*}$key [dict get $alone $key] $slack $readback $difference]
  if {abs($difference) > $tolerance} {
    fail [format "%s %s at %s in %s mode: %.4f ns with the wrapper, read-back %.4f ns, difference %.4f beyond %.3f" \
      {*}$key $corner $mode $slack $readback $difference $tolerance]
  }
  set worst [expr {max($worst, abs($difference))}]
  incr compared
}
close $channel
dict for {key slack} $expected {
  if {![dict exists $wired $key]} {
    fail "$key: no figure through the wrapper"
  }
}
puts [format "timing: %s %s, %d ports timed, %d figures compared, largest difference %.4f ns, wires move slack by %.4f ns at most" \
  $mode $corner [dict size $timed] $compared $worst $wires]
if {$failures > 0} {
  error "trial timing $mode $corner: $failures failures"
}
