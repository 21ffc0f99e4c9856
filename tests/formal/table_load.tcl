# Load of the tables ignored by loaded, behind the sequencer that sends it
# With load ignored, loaded differs from the design's only when a load comes in the cycle in
# which loading ends. A copy of the tables with that change, driven by the sequencer with all
# other inputs free, must never reach that cycle, so it behaves as the design does. PDR proves
# it from reset. SPOIL takes the load from a free input instead, which must fail.
source tests/formal/common.tcl
set source [read_text $::env(RTL_DIR)/jdet_tables.sv]

set copy [replace_once $source "module jdet_tables (" "module jdet_tables_copy ("]
set copy [replace_once $copy "      loading <= 1'b1;\n      loaded <= 1'b0;\n" \
  "      loading <= 1'b1;\n      loaded <= loading && wanted_done && inter_done;\n"]
set copy [replace_once $copy "  output logic \[111:0\] lane_tnew\n);" \
  "  output logic \[111:0\] lane_tnew,\n  output logic         difference\n);"]
set copy [replace_once $copy "\nendmodule" "\n  assign difference = load & loading & wanted_done & inter_done;\n\nendmodule"]

set spoil 0
if {[info exists ::env(SPOIL)]} {
  set spoil 1
}

set work /tmp/jdet_table_load_[pid]
file mkdir $work
write_text $work/jdet_tables_copy.sv $copy

yosys read_slang -G SPOIL=$spoil tests/formal/table_load.sv $::env(RTL_DIR)/jdet_ctrl.sv \
  $work/jdet_tables_copy.sv --top table_load_proof
file delete $work/jdet_tables_copy.sv
yosys proc
yosys flatten
yosys memory_map
yosys opt_clean
yosys async2sync
yosys setundef -undriven -anyseq
yosys opt -fast -keepdc
set result [run_pdr $work 0]
puts "table load: [lindex [split [string trim $result] \n] end]"
if {![regexp {Property proved} $result]} {
  error "table load: the copy can reach a load at the end of a load"
}
