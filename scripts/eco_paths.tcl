# Worst setup and hold paths through the logic that the ECO added, at each corner
source scripts/timing_stage.tcl

load_stage final
source $build/eco_patch.tcl
set block [ord::get_db_block]
set report_file $::env(ECO_PATHS_REPORT)
set prefix $::env(ECO_PREFIX)

# Added cells, new registers and the registers whose inputs changed
set copied {}
foreach inst [$block getInsts] {
  if {[string match *${prefix}_* [$inst getName]]} {
    lappend copied [$inst getName]
  }
}
set registers {}
foreach register $eco_registers {
  lappend registers [lindex $register 0]
}
foreach rewire $eco_rewires {
  lappend registers [lindex $rewire 0]
}
set registers [lsort -unique $registers]
if {[llength $copied] == 0 || [llength $registers] == 0} {
  error "no added cells named *${prefix}_* or no changed registers in [file tail $build]/6_final.odb"
}
set through [get_cells $copied]
set ends [get_cells $registers]

set channel [open $report_file w]
puts $channel "Paths through the ECO's logic in [file tail $build]/6_final.odb: [llength $copied] added cells,\
  [llength $registers] new or changed registers\n"
puts $channel [format "%-14s %-6s %-8s %9s  %s" corner check group slack "startpoint -> endpoint"]
foreach corner $corners {
  foreach {side check} {max setup min hold} {
    foreach {group selection} [list through [list -through $through] to [list -to $ends] from [list -from $ends]] {
      set paths [find_timing_paths -path_delay $side -corner $corner {*}$selection -group_path_count 1]
      if {[llength $paths] == 0} {
        error "no $check path $group the ECO's logic at $corner"
      }
      set path [lindex $paths 0]
      puts $channel [format "%-14s %-6s %-8s %9.3f  %s -> %s" $corner $check $group [expr {[$path slack] * 1e9}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
puts $channel ""
foreach corner $corners {
  foreach side {max min} {
    utl::redirectStringBegin
    report_checks -path_delay $side -corner $corner -through $through -format full -digits 3
    puts $channel [utl::redirectStringEnd]
  }
}
close $channel
puts [exec head -n 22 $report_file]
