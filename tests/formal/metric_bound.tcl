# Bit 15 of a candidate metric in the ACS never reaches a decision
# A candidate is a broadcast metric of at most 16384 plus a 12-bit branch metric, so the bit is
# never 1 after the first candidate of a trellis, and the best values written before that are
# replaced by it before any capture. The bound's ghost flag follows every write of the bit into
# best, and induction proves that no capture meets it, for free inputs and any state at power-up
# followed by a reset. SPOIL watches bit 14 instead, which the start metric of 16384 sets and
# which must fail.
set define {}
if {[info exists ::env(SPOIL)]} {
  set define {-D WATCHED_BIT=14}
}

# Clock edges are modelled in logic, so the clock gate's latch, its enable and the asynchronous
# reset act as in the design. Outputs are dropped to leave only the cone of the assertions.
yosys read_slang {*}$define tests/formal/metric_bound.sv $::env(RTL_DIR)/jdet_acs.sv --top jdet_acs
yosys proc
yosys flatten
yosys memory_map
yosys delete -output
yosys opt
yosys wreduce
yosys opt_clean
yosys clk2fflogic
yosys opt -fast -keepdc

# Reset in the first cycle, every other register free there, and the ghost flags at their
# initial values
yosys sat -tempinduct -prove-asserts -set-at 1 rst_n 0 -maxsteps 1 -verify
puts "metric bound: no capture meets a watched bit written into best"
