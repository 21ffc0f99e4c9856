# Synthesis of jdet, run by yosys -c

yosys -import

set tech_dir $::env(TECH_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORT_DIR)
set slow_lib $tech_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib $tech_dir/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
set gate_cell sky130_fd_sc_hd__sdlclkp_1

# Cells that mapping must leave alone
set channel [open $tech_dir/synth.cells]
set allowed [lsearch -all -inline -not -glob [split [string trim [read $channel]] "\n"] "#*"]
close $channel
set channel [open $slow_lib]
set dont_use {}
foreach {match name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)} [read $channel]] {
    if {$name ni $allowed} {
        lappend dont_use -dont_use $name
    }
}
close $channel

# Kit cells and the SRAM stay black boxes
read_liberty -lib $slow_lib
read_liberty -lib $sram_lib

read_slang --threads $::env(THREADS) --top jdet --keep-hierarchy --ignore-assertions {*}[lsort [glob $::env(RTL_DIR)/*.sv]]
hierarchy -check -top jdet

# Register arrays become flops word by word
# Left to synth, the memory passes widened arrays such as the ACS state registers into words
# of four elements, so flops were named best_index[1][0..23] for best_index[4..7], and the
# comparison of the final netlist with the RTL paired the wrong registers.
yosys proc
opt_clean
memory -nomap -nowiden
memory_map

# Coarse synthesis, by module
# The units stay separate modules through optimisation, so equal registers in the eight
# jdet_lane copies are never merged. FSM recoding is off to keep state registers by name.
synth -top jdet -nofsm -booth -run begin:fine

# Fine synthesis without ABC
# Adders that the RTL leaves to operators get a Kogge-Stone carry tree, and no full-adder
# extraction runs, so explicit fast adders in the RTL are not folded into ripple chains.
synth -top jdet -nofsm -noabc -extra-map +/choices/kogge-stone.v -run fine:check
opt -purge

# Clock gates from register enables
# The test enable is tied low here and joined to scan_en once the design is flat.
# The result port's registers stay ungated. Behind their gate they reached the port 0.57 ns after
# the mean register arrival at ss, past the 0.5 ns that sign-off allows a port register.
select -set result_port jdet_output*/w:res_valid jdet_output*/w:res_last jdet_output*/w:res_data %u %u %ci1:+\[Q\] c:* %i
select -assert-count 34 @result_port

# Registers that keep a data enable
# CLOCK_GATE_DATA_ENABLE (none by default) lists the wires, as MODULE/w:NAME patterns, whose
# registers keep their enable as a select in the data path. It serves registers whose enable
# comes from a compare in a one-cycle loop: behind a gate the compare would have to meet the
# gate's clock, which runs about a gate and a leaf level ahead of the registers' own. Their
# enables are undone here, because clockgate leaves a module alone when only part of it is
# selected.
if {[info exists ::env(CLOCK_GATE_DATA_ENABLE)] && $::env(CLOCK_GATE_DATA_ENABLE) ne ""} {
    set patterns $::env(CLOCK_GATE_DATA_ENABLE)
    set wires [lindex $patterns 0]
    foreach pattern [lrange $patterns 1 end] {
        lappend wires $pattern %u
    }
    select -set data_enable {*}$wires %ci1:+\[Q\] c:* %i
    select -assert-min 1 @data_enable
    dffunmap -ce-only @data_enable
}
clockgate -pos $gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS) @result_port %n

# Registers keep their RTL names, with a suffix
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# Mapping at the slow corner
dfflibmap -liberty $slow_lib {*}$dont_use
opt
setundef -zero

set constraints $results/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $channel "set_load $::env(ABC_LOAD_FF)"
close $channel
abc -D $::env(ABC_DELAY_PS) -liberty $slow_lib -constr $constraints {*}$dont_use \
    -script "+strash;dch;map,-B,0.9,{D};topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D}"
opt_clean -purge
tee -o $reports/1_synth_modules.stat stat -liberty $slow_lib -liberty $sram_lib

# Instance paths of the units, which the flat netlist keeps only in cell names
# Every instance has its own module here, named after the RTL module and its path.
set units {}
foreach line [split [tee -q -s result.string ls] "\n"] {
    if {[regexp {^\s*([A-Za-z0-9_]+)\$jdet\.(\S+)$} $line -> module path]} {
        lappend units "$path $module"
    }
}
set channel [open $results/1_synth.hier w]
puts $channel [join [lsort $units] "\n"]
close $channel

# Flat netlist
# Cells that synthesis named get a short name under their unit's instance path.
flatten
opt_clean -purge
set number 0
set cells [tee -q -s result.string select -list jdet/c:\$flatten*]
yosys cd jdet
foreach cell [split [string trim $cells] "\n"] {
    set cell [string range $cell [string first / $cell]+1 end]
    if {[regexp {^\$flatten\\(.*?)\.\$} $cell -> path]} {
        yosys rename $cell $path._[incr number]_
    }
}
yosys cd ..

# Test enable of every clock gate on scan_en
set gates [tee -q -s result.string select -list jdet/t:$gate_cell]
foreach gate [split [string trim $gates] "\n"] {
    connect -port [string range $gate [string first / $gate]+1 end] SCE scan_en
}

hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
opt_clean -purge
insbuf -buf sky130_fd_sc_hd__buf_2 A X
check -assert -mapped
tee -o $reports/1_synth_check.txt check

write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
tee -o $results/1_synth.stat stat -liberty $slow_lib -liberty $sram_lib
