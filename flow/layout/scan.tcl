# Scan flop replacement and clock gate test enables
source flow/layout/load.tcl

read_db $build/2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set library sky130_fd_sc_hd__

# Synchronizer flops stay plain and out of every chain
set sync_paths [concat [unit_paths jdet_sync] [unit_paths jdet_reset_sync]]
if {[llength $sync_paths] == 0} {
  error "no jdet_sync or jdet_reset_sync in $build/1_synth.hier"
}
puts "scan: [llength $sync_paths] synchronizers: [join $sync_paths { }]"

# Replace an instance by another master, keeping its name and connections
proc swap_cell {inst master} {
  set name [$inst getName]
  set twin [odb::dbInst_create [ord::get_db_block] $master "${name}_scan_twin"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  return $twin
}

set scan_en [[find_port scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [find_port scan_en] connect $scan_en
}

# Scan twins of the flop kinds
set twins {dfxtp sdfxtp dfrtp sdfrtp dfstp sdfstp dfxbp sdfxbp dfrbp sdfrbp dfsbp sdfsbp
  dfbbp sdfbbp dfrtn sdfrtn dfbbn sdfbbn edfxtp sedfxtp dlclkp sdlclkp}
set replaced [dict create]
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp "^${library}(\[a-z\]+)_(\\d+)\$" $master -> kind drive] || ![dict exists $twins $kind]} {
    continue
  }
  if {$kind ne "dlclkp" && [in_unit $inst $sync_paths]} {
    lappend kept [$inst getName]
    continue
  }
  set twin [$db findMaster $library[dict get $twins $kind]_$drive]
  if {$twin eq "NULL"} {
    set twin [$db findMaster $library[dict get $twins $kind]_1]
  }
  set inst [swap_cell $inst $twin]
  [$inst findITerm SCE] connect $scan_en
  dict incr replaced "$kind -> [$twin getName]"
}

# Clock gates with a test enable have it on scan_en
set gates 0
foreach inst [$block getInsts] {
  if {[string match ${library}sdlclkp_* [[$inst getMaster] getName]]} {
    set sce [$inst findITerm SCE]
    if {[$sce getNet] ne $scan_en} {
      $sce disconnect
      $sce connect $scan_en
      incr gates
    }
  }
}
remove_unused_ties

# Scan enable buffers
# scan_en reaches every scan flop and clock gate, over 10,000 pins. A first level of buffers, one
# for every 64 loads taken in name order and so mostly within one unit, lets placement pull each
# buffer to its group. Repair then never grows one long chain of buffers across the die.
set loads [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} \
  [lsearch -all -inline -not [$scan_en getITerms] "NULL"]]
set buffer_master [$db findMaster ${library}buf_4]
set buffers 0
for {set first 0} {$first < [llength $loads]} {incr first 64} {
  incr buffers
  set net [odb::dbNet_create $block scan_en_$buffers]
  set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_$buffers]
  [$buffer findITerm A] connect $scan_en
  [$buffer findITerm X] connect $net
  foreach iterm [lrange $loads $first [expr {$first + 63}]] {
    $iterm disconnect
    $iterm connect $net
  }
}

set report [open $reports/2_2_scan.rpt w]
dict for {swap count} $replaced {
  puts $report "replaced $count $swap"
}
puts $report "clock gates moved to scan_en: $gates"
puts $report "scan_en buffers: $buffers for [llength $loads] loads"
puts $report "synchronizer flops kept out of scan: [llength $kept]"
foreach name [lsort $kept] {
  puts $report "  $name"
}
close $report
puts [exec cat $reports/2_2_scan.rpt]

if {[llength $kept] == 0} {
  error "no synchronizer flop found in the database"
}

write_stage 2_2_scan
