# Constraints, checks and queries shared by the layout stages

set_thread_count $::env(THREADS)
set build $::env(RESULTS_DIR)
set reports $::env(REPORT_DIR)
set start_time [clock seconds]

# Supply straps
set supply_layers {met4 met5}

# Flow SDC and wire RC
# The flow reads the functional SDC with the test pins free. A warning while it is read is an
# error, so that a constraint matching nothing stops the flow.
proc read_constraints {} {
  set ::free_test_pins 1
  utl::redirectStringBegin
  set failed [catch {read_sdc $::env(SDC_FLOW)} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  if {[regexp -line {^\[WARNING|^Warning} $text]} {
    error "reading $::env(SDC_FLOW) gave warnings"
  }
  source flow/tech/rc.tcl
}

# Unconstrained inputs, outputs and endpoints, unclocked registers, loops and generated clocks
# A constant pin needs no timing, and an input that a set_max_delay bounds needs no budget.
proc exempt {kind name} {
  set port [get_ports -quiet $name]
  set pin [expr {$port ne "" ? [sta::get_port_pin $port] : [get_pins -quiet $name]}]
  if {$pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} {
    return 1
  }
  if {$kind eq "input_delay"} {
    foreach end [find_timing_paths -from $pin -path_delay max] {
      if {[$end is_path_delay]} {
        return 1
      }
    }
  }
  return 0
}

proc check_constraints {} {
  set findings 0
  foreach {kind flags} {input_delay {1 0 0 0 0 0 0} output_delay {0 1 0 0 0 0 0} clock {0 0 0 1 0 0 0}
      endpoints {0 0 0 0 1 0 0} loops {0 0 0 0 0 1 0} generated_clocks {0 0 0 0 0 0 1}} {
    foreach finding [sta::check_timing_cmd {*}$flags] {
      foreach name [lrange $finding 1 end] {
        if {![exempt $kind $name]} {
          puts "unconstrained: $kind $name"
          incr findings
        }
      }
    }
  }
  if {$findings > 0} {
    error "$findings unconstrained or unclocked pins"
  }
}

# Every supply pin must sit on VDD or VSS, and both grids must be whole
proc check_supply {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  puts "unconnected supply pins: $open"
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

proc write_stage {name} {
  global build start_time
  write_db $build/$name.odb
  puts "stage $name took [expr {[clock seconds] - $start_time}] s"
}

# Port by name, whether or not the netlist escaped its bus index
proc find_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc dbu {value} {
  return [ord::dbu_to_microns $value]
}

# Tie cells left without a load after rewiring
proc remove_unused_ties {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *__conb_* [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set used 1
      } else {
        odb::dbNet_destroy $net
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "removed $removed unused tie cells"
}

# Instance paths of the units of one RTL module
# The netlist is flat, and synthesis lists each unit's path beside it. Cells keep the path as
# the start of their names, with dots between levels.
proc unit_paths {module} {
  set channel [open $::env(RESULTS_DIR)/1_synth.hier]
  set paths {}
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2 && [lindex $line 1] eq $module} {
      lappend paths [lindex $line 0]
    }
  }
  close $channel
  return $paths
}

proc in_unit {inst paths} {
  set name [string map {"\\" "" / .} [$inst getName]]
  foreach path $paths {
    if {[string first "$path." $name] == 0} {
      return 1
    }
  }
  return 0
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
set clock_of_net [dict create]
proc clock_port {net} {
  global clock_of_net
  set start $net
  while {$net ne "NULL"} {
    if {[dict exists $clock_of_net $net]} {
      set port [dict get $clock_of_net $net]
      break
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__s?dlclkp_} $master]} {
          set next [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)_} $master]} {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    set net $next
  }
  if {$net eq "NULL"} {
    set port ""
  }
  dict set clock_of_net $start $port
  return $port
}
