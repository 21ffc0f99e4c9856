// Copy of the tables whose sin_bits takes any value in reset, next to the design's sin_bits
module multiplier_reset_proof (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic         mod,
  input  logic [255:0] taps,
  input  logic         lookup_enable,
  input  logic [7:0]   older_index,
  input  logic [5:0]   inter_index,
  input  logic [2:0]   new_member,
  input  logic [14:0]  reset_sin_bits
);

  logic difference;

  /* verilator lint_off PINCONNECTEMPTY */
  jdet_tables_copy u_tables (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .load           (load),
    .mod            (mod),
    .taps           (taps),
    .loaded         (),
    .lookup_enable  (lookup_enable),
    .older_index    (older_index),
    .older_term     (),
    .inter_index    (inter_index),
    .inter_term     (),
    .new_member     (new_member),
    .lane_tnew      (),
    .reset_sin_bits (reset_sin_bits),
    .difference     (difference)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The run starts in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The copy can leave the design's behaviour only in a state where this holds
  always_comb begin
    assert (!difference);
  end

endmodule

// Clock gate as the cell behaves: a latch open while the clock is low, and an AND. The proof
// runs on clock edges modelled in logic, so the gates and the asynchronous reset act as in the
// design.
module jdet_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  logic open;

  always_latch begin
    if (!clk) begin
      open = enable | scan_en;
    end
  end

  assign gclk = clk & open;

endmodule
