# Grade's controller: a burst buffer enabled on every read, not only on reads of its own buffer
# The mutant reads the buffer that the intake fills as well, which moves no data in the macro,
# and loads that buffer's bb_word. A copy of the read registers with that change runs beside the
# design's, and takes any value from a read that the design does not make. PDR proves after a
# reset, with every input free, that the copy's proc_rdata equals the design's from the cycle
# after the first read of the burst's own buffer since proc_start. The estimator and the trellis
# take proc_rdata only after a read of their own. SPOIL claims equality from proc_start on, before
# the burst's first read, which must fail.
source tests/formal/common.tcl
set source [read_text $::env(RTL_DIR)/jdet_ctrl.sv]
set spoil [expr {[info exists ::env(SPOIL)] ? "1'b1" : "1'b0"}]

set claim "
  // Mutated copy of the read registers
  logic \[1:0\]  mutant_ce;
  logic \[1:0\]  mutant_read;
  logic \[31:0\] mutant_word \[2\];
  logic \[31:0\] stray_data \[2\];
  logic \[31:0\] mutant_rdata;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      mutant_ce\[b\] = bb_we\[b\] || rd_en;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_read <= 2'b00;
    end else begin
      mutant_read <= mutant_ce & ~bb_we;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (mutant_read\[b\]) begin
        mutant_word\[b\] <= bb_read\[b\] ? bb_rdata\[32 * b +: 32\] : stray_data\[b\];
      end
    end
  end

  assign mutant_rdata = proc_buffer ? mutant_word\[1\] : mutant_word\[0\];

  // Claims hold once the controller has been reset, and from the first read of the burst
  logic reset_seen = 1'b0;
  logic fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else if (proc_start) begin
      fresh <= $spoil;
    end else if (bb_read\[proc_buffer\]) begin
      fresh <= 1'b1;
    end
  end

  // Claim
  always_comb begin
    if (reset_seen && fresh) begin
      assert (mutant_rdata == proc_rdata);
    end
  end

endmodule"
set copy [replace_once $source "endmodule" $claim]

# The stray data of a read that only the mutant makes is undriven and becomes a free input.
prove_module_copy "grade ctrl read" jdet_ctrl $copy "the copy's proc_rdata differs after a read of the burst"
