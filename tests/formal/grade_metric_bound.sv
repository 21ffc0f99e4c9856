// Bound of the grade's ACS candidate metrics. The grade's ACS registers load on an enable, so
// the release's ghost flags get a clock gated by the same enable.
module grade_metric_bound #(
  parameter int WATCHED_BIT = 15
) (
  input logic        clk,
  input logic        active,
  input logic        start,
  input logic        first,
  input logic [7:0]  take,
  input logic [15:0] candidate [8],
  input logic        capture,
  input logic        fetch_on,
  input logic [6:0]  fetch_slot,
  input logic [5:0]  fetch_cycle,
  input logic        issue_on,
  input logic [5:0]  issue_cycle,
  input logic [4:0]  stage_on,
  input logic [5:0]  stage_candidate [5],
  input logic [15:0] broadcast_metric,
  input logic [15:0] metric [2][8],
  input logic [15:0] best [8],
  input logic        dec_we,
  input logic [15:0] decision_best [8],
  input logic        normalise_on,
  input logic [3:0]  normalise_count,
  input logic [15:0] lowest
);

  logic acs_clk;

  jdet_clock_gate u_gate (
    .clk     (clk),
    .enable  (active),
    .scan_en (1'b0),
    .gclk    (acs_clk)
  );

  metric_bound #(.WATCHED_BIT(WATCHED_BIT)) u_bound (.*);

endmodule

bind jdet_acs grade_metric_bound #(.WATCHED_BIT(`WATCHED_BIT)) u_grade_bound (.*);
