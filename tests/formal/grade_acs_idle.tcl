# Grade's ACS: fetch_slot bit 3 forced to 0 while the ACS is idle
# The mutant clears the bit in every cycle in which neither start nor running is high. A copy of
# fetch_slot with that change runs beside the design's, and PDR proves after a reset, with free
# inputs and a start only once the previous trellis is done, that the two are equal in every
# active cycle but start. In the start cycle fetch_slot only reaches sample_odd and inter_index,
# which the next cycle loads again with fetch_cycle still 0, before the tables' lookup register
# passes a term on at fetch cycle 2. SPOIL restarts the copy at slot 8, which must fail.
source tests/formal/common.tcl
set source [read_text $::env(RTL_DIR)/jdet_acs.sv]

set restart "7'd0"
if {[info exists ::env(SPOIL)]} {
  set restart "7'd8"
}
set claim "
  logic \[6:0\] mutant_fetch_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_fetch_slot <= 7'd0;
    end else if (start) begin
      mutant_fetch_slot <= $restart;
    end else if (active) begin
      if (fetch_on && fetch_cycle == last_cycle) begin
        mutant_fetch_slot <= mutant_fetch_slot + 7'd1;
      end
    end else begin
      mutant_fetch_slot\[3\] <= 1'b0;
    end
  end

  always_comb begin
    if (reset_seen && active && !start) begin
      assert (mutant_fetch_slot == fetch_slot);
    end
  end"

set checks "
  // Claims hold once the ACS has been reset, and the controller starts a trellis only after the
  // last one is done.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  always_comb begin
    assume (!start || !running);
  end
$claim

endmodule"
set copy [replace_once $source "endmodule" $checks]

prove_module_copy "grade acs idle" jdet_acs $copy "the changed register differs where it is read"
