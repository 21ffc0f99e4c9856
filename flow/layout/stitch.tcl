# Scan chain stitching by location
source flow/layout/load.tcl

read_db $build/3_1_gpl.odb

set block [ord::get_db_block]
set core_chains 7

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {name} {
  set box [[find_port $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock
set domains [dict create clk_core {} hclk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "scan flop [$inst getName] is clocked from '$port'"
  }
  dict lappend domains $port [concat [list $inst] [center $inst]]
}
puts "scan flops: clk_core [llength [dict get $domains clk_core]], hclk [llength [dict get $domains hclk]]"

# Serpentine through horizontal bands, upward or downward
proc serpentine {flops upward} {
  if {[llength $flops] == 0} {
    return {}
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set band [expr {max([um 5], int(sqrt(3.0 * $width * $height / [llength $flops])))}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach flop $flops {
    set row [expr {([lindex $flop 2] - $bottom) / $band}]
    set x [lindex $flop 1]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  if {!$upward} {
    set ordered [lreverse $ordered]
  }
  return $ordered
}

# A chain runs up the west half of its flops and down the east half, so both ends lie at the
# south edge near the scan pins, and it starts at the end nearer to its scan_in pin.
proc order_chain {flops scan_in} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set ordered [concat [serpentine [lrange $flops 0 [expr {$half - 1}]] 1] [serpentine [lrange $flops $half end] 0]]
  lassign [pin_center $scan_in] x y
  set first [lindex $ordered 0]
  set last [lindex $ordered end]
  if {abs([lindex $last 1] - $x) + abs([lindex $last 2] - $y) < abs([lindex $first 1] - $x) + abs([lindex $first 2] - $y)} {
    set ordered [lreverse $ordered]
  }
  return $ordered
}

# Remove a net that drives nothing, with the buffers and ties that fed only it
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
    set driver [lindex [$net getITerms] 0]
    odb::dbNet_destroy $net
    set net "NULL"
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(buf|conb)_} $master]} {
      if {[$inst findITerm A] ne "NULL"} {
        set net [[$inst findITerm A] getNet]
      }
      odb::dbInst_destroy $inst
    }
  }
}

proc stitch {chain flops report list} {
  set block [ord::get_db_block]
  set scan_in [find_port "scan_in\[$chain\]"]
  set scan_out [find_port "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  lassign [pin_center "scan_in\[$chain\]"] x y
  set length 0
  foreach flop $flops {
    lassign $flop inst fx fy
    set length [expr {$length + abs($fx - $x) + abs($fy - $y)}]
    set x $fx
    set y $fy
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $net
    }
    puts $list "$chain [$inst getName]"
  }
  lassign [pin_center "scan_out\[$chain\]"] px py
  set length [expr {$length + abs($px - $x) + abs($py - $y)}]
  set tie [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  remove_dangling $tie
  puts $report [format "chain %d  %-8s %5d flops  %8.0f um  %s .. %s" $chain \
    [clock_port [[[lindex $flops 0 0] findITerm CLK] getNet]] [llength $flops] [dbu $length] \
    [[lindex $flops 0 0] getName] [[lindex $flops end 0] getName]]
}

# Negative-edge flops go to the end of their chain, so that no lockup latch is needed
proc falling_last {flops} {
  set rising {}
  set falling {}
  foreach flop $flops {
    if {[regexp {__sdf(rtn|bbn)_} [[[lindex $flop 0] getMaster] getName]]} {
      lappend falling $flop
    } else {
      lappend rising $flop
    }
  }
  return [concat $rising $falling]
}

# Clock gate ahead of a register, if any
proc gated {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {__s?dlclkp_} $master]} {
        return 1
      }
      if {[regexp {__(clk)?(buf|inv)_} $master]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

proc distance {flop point} {
  return [expr {abs([lindex $flop 1] - [lindex $point 0]) + abs([lindex $flop 2] - [lindex $point 1])}]
}

# Ends of the core chains
# The first and last flop of a chain time against the scan ports in functional mode, and
# sign-off holds port registers to 0.5 ns of the mean clock arrival. Gated branches spread by
# 1.5 ns, while the tree stage puts the ungated registers 0.2 ns ahead of the mean, so each
# core chain starts and ends on the ungated flop nearest its scan pin.
set core [dict get $domains clk_core]
set free {}
foreach flop $core {
  if {![gated [[[lindex $flop 0] findITerm CLK] getNet]] && ![regexp {__sdf(rtn|bbn)_} [[[lindex $flop 0] getMaster] getName]]} {
    lappend free $flop
  }
}
puts "ungated clk_core scan flops: [llength $free]"
set heads [dict create]
set tails [dict create]
set taken {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  foreach {side port} [list heads "scan_in\[$chain\]" tails "scan_out\[$chain\]"] {
    set point [pin_center $port]
    set best ""
    foreach flop $free {
      if {[lindex $flop 0] in $taken} {
        continue
      }
      if {$best eq "" || [distance $flop $point] < [distance $best $point]} {
        set best $flop
      }
    }
    if {$best ne ""} {
      dict set $side $chain $best
      lappend taken [lindex $best 0]
    }
  }
}
set rest {}
foreach flop $core {
  if {[lindex $flop 0] ni $taken} {
    lappend rest $flop
  }
}
set core $rest

# Chains 0 to 6 take the other core flops in strips from west to east, equal to within one flop
set report [open $reports/3_2_scan_chains.rpt w]
set list [open $build/scan_chains.txt w]
set core [lsort -integer -index 1 $core]
set count [llength $core]
set first 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set size [expr {$count / $core_chains + ($chain < $count % $core_chains ? 1 : 0)}]
  set strip [lrange $core $first [expr {$first + $size - 1}]]
  set ordered [falling_last [order_chain $strip "scan_in\[$chain\]"]]
  if {[dict exists $heads $chain]} {
    set ordered [linsert $ordered 0 [dict get $heads $chain]]
  }
  # Negative-edge flops stay last, so the tail goes ahead of them
  if {[dict exists $tails $chain]} {
    set position [llength $ordered]
    while {$position > 0 && [regexp {__sdf(rtn|bbn)_} [[[lindex $ordered $position-1 0] getMaster] getName]]} {
      incr position -1
    }
    set ordered [linsert $ordered $position [dict get $tails $chain]]
  }
  stitch $chain $ordered $report $list
  incr first $size
}
if {[llength $taken] < 2 * $core_chains} {
  error "only [llength $taken] ungated flops for the ends of $core_chains core chains"
}

# Chain 7 takes the hclk flops
stitch 7 [falling_last [order_chain [dict get $domains hclk] "scan_in\[7\]"]] $report $list
close $list
close $report
remove_unused_ties
puts [exec cat $reports/3_2_scan_chains.rpt]

write_stage 3_2_stitch
