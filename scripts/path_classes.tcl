# Worst setup at ss and hold at ff of each path class of one stage, and the clk_core tree's spread
source scripts/timing_stage.tcl

set stage $::env(STAGE)
load_stage $stage
set report_file $::env(CLASS_REPORT)

# Path classes, first match wins
# A class names the start and end of a path by glob patterns on pin names, with the cell
# paths as the netlist writes them (dots between levels, a slash before the pin).
set classes {
  res_ready        "res_ready into the output queue"         {res_ready}         {*}
  sample_header    "sample port into intake"                 {smp_*}             {*}
  bus_inputs       "AHB inputs"                              {h*}                {*}
  scan_inputs      "scan_in and the test pins"               {scan_* test_mode}  {*}
  result_outputs   "result outputs"                          {*}                 {res_*}
  other_outputs    "smp_ready, AHB and scan outputs"         {*}                 {smp_ready hrdata* hreadyout hresp scan_out*}
  sram_traceback   "SRAM read into traceback"                {u_sv*.u_macro/* u_md*.u_macro/*} {u_traceback.*}
  sram_reads       "other SRAM reads"                        {*u_macro/*}        {*}
  sram_inputs      "SRAM address, data and enables"          {*}                 {*u_macro/*}
  gate_enables     "clock gate enables"                      {*}                 {*/GATE}
  acs_loop         "ACS loop"                                {u_acs.*}           {u_acs.*}
  lane_to_acs      "lanes into ACS"                          {g_lane*}           {u_acs.*}
  table_fanout     "tables into lanes"                       {u_tables.*}        {g_lane*}
  lanes            "inside the lanes"                        {g_lane*}           {g_lane*}
  estimator        "estimator"                               {u_estimator.*}     {*}
  tables           "tables"                                  {u_tables.*}        {*}
  traceback        "traceback"                               {u_traceback.*}     {*}
  acs_out          "ACS to other units"                      {u_acs.*}           {*}
  control          "control, intake and output"              {u_ctrl.* u_intake.* u_output.*} {*}
  bus_side         "AHB slave and crossings"                 {u_ahb.*}           {*}
  other            "anything else"                           {*}                 {*}
}

proc matches {name patterns} {
  set plain [string map {"\\" ""} $name]
  foreach pattern $patterns {
    if {[string match $pattern $plain]} {
      return 1
    }
  }
  return 0
}

proc class_of {start end} {
  foreach {key title starts ends} $::classes {
    if {[matches $start $starts] && [matches $end $ends]} {
      return $key
    }
  }
  error "no class for $start to $end"
}

# Worst path of every endpoint at one corner
proc class_paths {side corner} {
  set found [dict create]
  foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
      -endpoint_path_count 1] {
    set start [get_full_name [[lindex [get_property $end points] 0] pin]]
    set pin [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e9}]
    set class [class_of $start $pin]
    dict lappend found $class [list $slack $start $pin]
  }
  return $found
}

set setup [class_paths max ss_100C_1v60]
set hold [class_paths min ff_n40C_1v95]

set lines {}
lappend lines "Path classes of [file tail $build] at stage $stage, $::env(SDC_FLOW)"
lappend lines [format "%-16s %9s %8s %10s %10s %9s  %s" class endpoints failing "setup ss" "TNS ss" "hold ff" "worst setup path"]
foreach {key title starts ends} $classes {
  if {![dict exists $setup $key] && ![dict exists $hold $key]} {
    continue
  }
  set count 0
  set failing 0
  set total 0.0
  set worst ""
  set worst_path "-"
  if {[dict exists $setup $key]} {
    set paths [lsort -real -index 0 [dict get $setup $key]]
    set count [llength $paths]
    foreach path $paths {
      set slack [lindex $path 0]
      if {$slack < 0} {
        incr failing
        set total [expr {$total + $slack}]
      }
    }
    lassign [lindex $paths 0] worst start pin
    set worst [format %.3f $worst]
    set worst_path "$start -> $pin"
  }
  set worst_hold "-"
  if {[dict exists $hold $key] && $stage ne "place"} {
    set worst_hold [format %.3f [lindex [lsort -real -index 0 [dict get $hold $key]] 0 0]]
  }
  lappend lines [format "%-16s %9d %8d %10s %10.2f %9s  %s" $key $count $failing $worst $total $worst_hold $worst_path]
}

# Clock tree, after it is built
lappend lines ""
if {$stage eq "place"} {
  lappend lines "ideal clocks: hold is not judged"
  set channel [open $report_file.part w]
  puts $channel [join $lines "\n"]
  close $channel
  file rename -force $report_file.part $report_file
  puts [join $lines "\n"]
  exit
}
lappend lines [format "%-9s %-13s %7s %8s %8s %8s %8s" clock corner pins least mean most spread]
foreach clock {clk_core hclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $pins] == 0} {
    error "$clock reaches no register with a propagated arrival"
  }
  foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    set times {}
    dict for {pin arrival} $pins {
      lappend times [dict get $arrival $corner]
    }
    set sorted [lsort -real $times]
    set least [expr {[lindex $sorted 0] * 1e9}]
    set most [expr {[lindex $sorted end] * 1e9}]
    lappend lines [format "%-9s %-13s %7d %8.3f %8.3f %8.3f %8.3f" $clock $corner [llength $sorted] $least \
      [expr {[dict get $means $corner] * 1e9}] $most [expr {$most - $least}]]
  }
}

set channel [open $report_file.part w]
puts $channel [join $lines "\n"]
close $channel
file rename -force $report_file.part $report_file
puts [join $lines "\n"]
