# Sine bits of the interferer multiplier without their reset
# sin_bits reaches nothing but the multiplier's accumulators, through sin_bits[14], and only in a
# cycle with iterate_on. A load and the start of each further tap set iterate_on and sin_bits
# together, and reset clears iterate_on. The copy of the tables gives sin_bits any value while
# reset is asserted, which covers a flop that holds through reset or ignores it, and keeps the
# design's register beside it as design_sin_bits. PDR proves from reset, with every input free
# and every other register at any value at power-up, that the two never differ in bit 14 while
# iterate_on is high. SPOIL also drops the load's setting of the copy's sin_bits, which must fail.
source tests/formal/common.tcl
set source [read_text $::env(RTL_DIR)/jdet_tables.sv]

set copy [replace_once $source "module jdet_tables (" "module jdet_tables_copy ("]

# Design's register beside every write of sin_bits
set writes [regsub -all -line {^(\s*)sin_bits <= (.*);$} $copy "&\n\\1design_sin_bits <= \\2;" copy]
if {$writes != 5} {
  error "expected five writes of sin_bits in the tables, found $writes"
}
set copy [replace_once $copy "design_sin_bits <= sin_bits << 1;" "design_sin_bits <= design_sin_bits << 1;"]
set copy [replace_once $copy "  logic \[14:0\] sin_bits;\n" "  logic \[14:0\] sin_bits;\n  logic \[14:0\] design_sin_bits;\n"]

# Any value in reset
set copy [replace_once $copy \
  "      sin_bits <= SIN1;\n      design_sin_bits <= SIN1;\n      emit_on <= 1'b0;\n" \
  "      sin_bits <= reset_sin_bits;\n      design_sin_bits <= SIN1;\n      emit_on <= 1'b0;\n"]

if {[info exists ::env(SPOIL)]} {
  set copy [replace_once $copy \
    "      sin_bits <= SIN1;\n      design_sin_bits <= SIN1;\n      emit_on <= 1'b1;\n" \
    "      design_sin_bits <= SIN1;\n      emit_on <= 1'b1;\n"]
}

set copy [replace_once $copy "  output logic \[111:0\] lane_tnew\n);" \
  "  output logic \[111:0\] lane_tnew,\n  input  logic \[14:0\]  reset_sin_bits,\n  output logic         difference\n);"]
set copy [replace_once $copy "\nendmodule" \
  "\n  assign difference = iterate_on && sin_bits\[14\] != design_sin_bits\[14\];\n\nendmodule"]

set work /tmp/jdet_multiplier_reset_[pid]
file mkdir $work
write_text $work/jdet_tables_copy.sv $copy

yosys read_slang tests/formal/multiplier_reset.sv $work/jdet_tables_copy.sv --top multiplier_reset_proof
file delete $work/jdet_tables_copy.sv

# Clock edges are modelled in logic, so the clock gates and the asynchronous reset act as in the
# design. The table datapath drives no output of the wrapper and is removed.
yosys proc
yosys flatten
yosys memory_map
yosys opt_clean
yosys clk2fflogic
yosys setundef -undriven -anyseq
yosys opt -fast -keepdc
set result [run_pdr $work 150]
puts "multiplier reset: [lindex [split [string trim $result] \n] end]"
if {[regexp {was asserted in frame (\d+)} $result -> frame]} {
  error "multiplier reset: the copy's sine bits differ from the design's in frame $frame"
}
if {![regexp {Property proved} $result]} {
  error "multiplier reset: the proof did not finish"
}
