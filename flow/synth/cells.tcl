# Cell counts and area of the synthesized netlist by top-level instance, run by sta

read_liberty $::env(TECH_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(TECH_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design jdet

# Classes by cell name
# Logic leaves out buffers and tie cells. Flops are all edge-triggered cells.
set columns {cells logic flops gates buffers ties macros area}
set groups {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    set group [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
    set base [regsub {^sky130_fd_sc_hd__} $master ""]
    if {[regexp {^s?dlclkp_} $base]} {
        set class gates
    } elseif {[regexp {^s?e?df} $base]} {
        set class flops
    } elseif {[regexp {^(buf|clkbuf|bufbuf)_} $base]} {
        set class buffers
    } elseif {$base eq "conb_1"} {
        set class ties
    } elseif {[string match sky130_sram_* $master]} {
        set class macros
    } else {
        set class logic
    }
    if {$group ni $groups} {
        lappend groups $group
        foreach key $columns {
            set count($group,$key) 0
        }
    }
    incr count($group,cells)
    incr count($group,$class)
    set count($group,area) [expr {$count($group,area) + [get_property [lindex [get_lib_cells */$master] 0] area]}]
}

set channel [open $::env(REPORT_DIR)/1_synth_cells.rpt w]
set heading "%-24s %8s %8s %8s %8s %8s %8s %8s %12s"
set line "%-24s %8d %8d %8d %8d %8d %8d %8d %12.1f"
puts $channel [format $heading instance {*}$columns]
foreach key $columns {
    set sum($key) 0
}
foreach group [lsort $groups] {
    puts $channel [format $line $group {*}[lmap key $columns {set count($group,$key)}]]
    foreach key $columns {
        set sum($key) [expr {$sum($key) + $count($group,$key)}]
    }
}
puts $channel [format $line total {*}[lmap key $columns {set sum($key)}]]
close $channel
