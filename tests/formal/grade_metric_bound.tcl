# Bit 15 of a candidate metric in the grade's ACS never reaches a decision
# The claim and the helper invariants are those of the release's proof (metric_bound.sv). Its
# bind is replaced by the grade's own, which clocks the ghost flags through a gate on the ACS
# enable, as the release's gated clock did. Induction proves the claim for free inputs and any
# state at power-up followed by a reset. SPOIL watches bit 14, which the start metric of 16384
# sets and which must fail.
source tests/formal/common.tcl
set bound [read_text tests/formal/metric_bound.sv]
set bound [replace_once $bound "bind jdet_acs metric_bound #(.WATCHED_BIT(`WATCHED_BIT)) u_bound (.*);" ""]

set define {-D WATCHED_BIT=15}
if {[info exists ::env(SPOIL)]} {
  set define {-D WATCHED_BIT=14}
}

set work /tmp/grade_metric_bound_[pid]
file mkdir $work
write_text $work/metric_bound.sv $bound

yosys read_slang {*}$define $work/metric_bound.sv tests/formal/grade_metric_bound.sv \
  $::env(RTL_DIR)/jdet_acs.sv --top jdet_acs
file delete -force $work

yosys proc
yosys flatten
yosys memory_map
yosys delete -output
yosys opt
yosys wreduce
yosys opt_clean
yosys clk2fflogic
yosys setundef -undriven -anyseq
yosys opt -fast -keepdc
# Reset in the first cycle, every other register free there, and the ghost flags at their
# initial values
yosys sat -tempinduct -prove-asserts -set-at 1 rst_n 0 -maxsteps 1 -verify
puts "grade metric bound: no capture meets a watched bit written into best"
