# Grade's controller: in_shift of the burst in processing copied in every cycle but proc_start
# The copy below the design's register loads settings[proc_pointer] whenever proc_start is low,
# as the mutant does, and holds it at proc_start. It can only differ from the design's register
# while no burst is processed and in the first cycle of estimation (est_start), when the
# estimator's sample assembly and the trellis do not read it yet. PDR proves this after a reset,
# with every input free but for four rules of the block: a burst opens and commits only on a
# free descriptor, and a frame is released and sent only from the stages before. SPOIL claims
# equality in the first cycle of estimation too, which must fail.
source tests/formal/common.tcl
set source [read_text $::env(RTL_DIR)/jdet_ctrl.sv]
set spoil [expr {[info exists ::env(SPOIL)] ? "1'b1" : "1'b0"}]

set claim "
  // Mutated copy of proc_in_shift
  logic \[3:0\] mutant_in_shift;

  always_ff @(posedge clk) begin
    if (!proc_start) begin
      mutant_in_shift <= settings\[proc_pointer\]\[3:0\];
    end
  end

  // Claims hold once the controller has been reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  always_comb begin
    assume (!open_load || stage\[tail\] == FREE);
    assume (!commit || stage\[tail\] == FREE);
    assume (!ob_released || stage\[out_pointer\] == TRACED);
    assume (!frame_sent || stage\[head\] == SENT);
  end

  // Claim
  always_comb begin
    if (reset_seen && proc_state != P_IDLE && (!est_start || $spoil)) begin
      assert (mutant_in_shift == proc_in_shift);
    end
  end

endmodule"
set copy [replace_once $source "endmodule" $claim]

prove_module_copy "grade ctrl shift" jdet_ctrl $copy "the copy of in_shift differs while it is read"
