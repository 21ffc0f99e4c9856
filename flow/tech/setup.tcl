# Run-time copies of the kit's views and the cell lists, written to TECH_DIR

set kit $::env(PDK_ROOT)/sky130A
set out $::env(TECH_DIR)
set cell_dir $kit/libs.ref/sky130_fd_sc_hd
set sram_dir $kit/libs.ref/sky130_sram_macros
set sram sky130_sram_1kbyte_1rw1r_32x256_8
file mkdir $out

proc read_list {path} {
    set names {}
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} {
            lappend names $line
        }
    }
    close $channel
    return $names
}

proc write_list {path title names} {
    set channel [open $path w]
    puts $channel "# $title, written by flow/tech/setup.tcl from the kit"
    puts $channel [join [lsort $names] "\n"]
    close $channel
}

# Cells the kit's own lists exclude
# drc_exclude.cells names cells with layout faults, so they leave the Liberty copies and every
# list. no_synth.cells names cells that synthesis must not choose.
set openlane_dir $kit/libs.tech/openlane/sky130_fd_sc_hd
set drc_exclude [read_list $openlane_dir/drc_exclude.cells]
set no_synth [read_list $openlane_dir/no_synth.cells]

# Standard-cell Liberty copies without the excluded cells
# The copy returns the cells that the Liberty itself marks dont_use.
proc copy_liberty {source target drop} {
    set input [open $source]
    set output [open $target w]
    set depth 0
    set skip_depth -1
    set cell ""
    set marked {}
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
            set cell $name
            set cell_depth $depth
            if {$skip_depth < 0 && $name in $drop} {
                set skip_depth $depth
            }
        } elseif {$cell ne "" && $depth == $cell_depth + 1 && [regexp {^\s*dont_use\s*:\s*true\s*;} $line]} {
            lappend marked $cell
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$skip_depth >= 0} {
            if {$depth == $skip_depth} {
                set skip_depth -1
            }
            continue
        }
        puts $output $line
    }
    close $input
    close $output
    if {$depth != 0} {
        error "unbalanced braces in $source"
    }
    return $marked
}

set marked {}
foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
    lappend marked {*}[copy_liberty $cell_dir/lib/sky130_fd_sc_hd__$corner.lib $out/sky130_fd_sc_hd__$corner.lib $drc_exclude]
}

# SRAM Liberty copy
# The kit's view limits the transition at addr0, addr1 and wmask0 to 0.04 ns, which no cell can
# drive. We drop that limit, so the SDC's max transition holds at those pins as at any other.
set channel [open $sram_dir/lib/${sram}_TT_1p8V_25C.lib]
set text [read $channel]
close $channel
set removed [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $text "" text]
if {$removed != 3} {
    error "expected 3 pin transition limits in the SRAM Liberty, found $removed"
}
set channel [open $out/${sram}_TT_1p8V_25C.lib w]
puts -nonewline $channel $text
close $channel

# SRAM LEF copy
# The kit's LEF gives its pins no antenna data, so a long net into the macro would pass
# check_antennas and still break the rule in the GDS. Every input pin gets a gate area.
set channel [open $sram_dir/lef/$sram.lef]
set text [read $channel]
close $channel
set added [regsub -all -line {^(\s*)DIRECTION INPUT ;$} $text "&\n\\1ANTENNAGATEAREA 0.06 ;" text]
if {$added == 0} {
    error "no input pins found in the SRAM LEF"
}
set channel [open $out/$sram.lef w]
puts -nonewline $channel $text
close $channel

# Cell classes
# A cell that the Liberty itself marks dont_use stays out of every list.
set channel [open $out/sky130_fd_sc_hd__ss_100C_1v60.lib]
set cells {}
foreach {match name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)} [read $channel]] {
    if {$name ni $marked} {
        lappend cells $name
    }
}
close $channel
set cells [lsort -unique $cells]

set physical {}
set delay {}
set clock_buffers {}
set clock_gates {}
foreach cell $cells {
    set base [regsub {^sky130_fd_sc_hd__} $cell ""]
    if {[regexp {^(decap|fill|tap|diode|macro_sparecell)} $base]} {
        lappend physical $cell
    } elseif {[regexp {^(dlygate|dlymetal|clkdlybuf)} $base]} {
        lappend delay $cell
    } elseif {[regexp {^(clkbuf|clkinv|clkinvlp)_} $base]} {
        lappend clock_buffers $cell
    } elseif {[regexp {^s?dlclkp_} $base]} {
        lappend clock_gates $cell
    }
}

# Synthesis list
# The RTL's clock gate wrapper instantiates sdlclkp_1, and synthesis infers the same cell from
# register enables, so it stays in the list although the kit's no_synth.cells names it.
set gate_cell sky130_fd_sc_hd__sdlclkp_1
set synth {}
foreach cell $cells {
    if {$cell eq $gate_cell} {
        lappend synth $cell
    } elseif {$cell ni $no_synth && $cell ni $physical && $cell ni $delay && $cell ni $clock_buffers && $cell ni $clock_gates} {
        lappend synth $cell
    }
}
write_list $out/synth.cells "Cells that synthesis may use" $synth

# Repair lists
set repair {}
foreach cell $cells {
    if {$cell ni $physical && $cell ni $delay && $cell ni $clock_buffers && $cell ni $clock_gates} {
        lappend repair $cell
    }
}
write_list $out/repair.cells "Cells for placement and setup repair" $repair
write_list $out/hold.cells "Cells for hold repair" [concat $repair $delay]

# Clock tree list
set clock_tree [lsearch -all -inline -glob $cells sky130_fd_sc_hd__clkbuf_*]
write_list $out/clock.cells "Cells for the clock tree" $clock_tree

puts "cells: [llength $cells] in the Liberty copies, [llength $drc_exclude] removed, [llength [lsort -unique $marked]] marked dont_use"
puts "lists: synth [llength $synth], repair [llength $repair], hold [expr {[llength $repair] + [llength $delay]}], clock [llength $clock_tree]"
