# ACS running without its reset
# A running left high by a core reset keeps the ACS, table lookup and lane clocks going until the
# next start. The copy of the ACS takes any value of running while reset is asserted, which covers
# a flop that holds through reset. Beside the tables and the lanes, ghost flags mark each register
# that these clocks write while the design's running would be low, and follow the marks through
# every later write. PDR proves from reset, with every input free and shift mode off, that no mark
# reaches a decision register or the next state of a reset register of the ACS. SPOIL lets best
# and the rivals keep their marks through the first candidate of a slot, which must fail.
source tests/formal/common.tcl
set source [read_text $::env(RTL_DIR)/jdet_acs.sv]

set copy [replace_once $source "module jdet_acs (" "module jdet_acs_copy ("]
set copy [replace_once $copy "      running <= 1'b0;\n      done <= 1'b0;\n" \
  "      running <= reset_running;\n      done <= 1'b0;\n"]
set copy [replace_once $copy "  input  logic \[95:0\]  lane_bm\n);" \
  "  input  logic \[95:0\]  lane_bm,\n  input  logic         reset_running\n);"]

set spoil 0
if {[info exists ::env(SPOIL)]} {
  set spoil 1
}

set work /tmp/jdet_acs_running_[pid]
file mkdir $work
write_text $work/jdet_acs_copy.sv $copy

yosys read_slang --no-implicit-memories -G SPOIL=$spoil tests/formal/acs_running.sv $work/jdet_acs_copy.sv \
  $::env(RTL_DIR)/jdet_tables.sv $::env(RTL_DIR)/jdet_lane.sv --top acs_running_proof
file delete $work/jdet_acs_copy.sv

# Clock edges are modelled in logic, so the clock gates and the asynchronous reset act as in the
# design. Only control registers and the flags are left in the cone of the assertions.
yosys proc
yosys flatten
yosys opt_clean
yosys clk2fflogic
yosys setundef -undriven -anyseq
yosys opt -fast -keepdc
set result [run_pdr $work 240]
puts "acs running: [lindex [split [string trim $result] \n] end]"
if {[regexp {was asserted in frame (\d+)} $result -> frame]} {
  error "acs running: a mark of the stale running reaches an assertion in frame $frame"
}
if {![regexp {Property proved} $result]} {
  error "acs running: the proof did not finish"
}
