// Bound of the ACS candidate metrics, checked inside jdet_acs through a bind
module metric_bound #(
  parameter int WATCHED_BIT = 15
) (
  input logic        acs_clk,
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

  // Ghost state. The metrics hold no reset, so started marks the first start since power-up and
  // settled the cycle after it, when broadcast_metric has read an initialised metric.
  logic started = 1'b0;
  logic settled = 1'b0;
  logic seen_first = 1'b0;
  logic tainted = 1'b0;
  logic [7:0] watched;

  for (genvar sigma = 0; sigma < 8; sigma++) begin : g_watched
    assign watched[sigma] = candidate[sigma][WATCHED_BIT];
  end

  always_ff @(posedge acs_clk) begin
    started <= started | start;
    settled <= started;
    seen_first <= seen_first | first;
    tainted <= first ? |watched : tainted | |(take & watched);
  end

  // Claim
  always_comb begin
    assert (!(capture && tainted));
    assert (!seen_first || !tainted);
  end

  // Start order
  always_comb begin
    assert (!settled || started);
    assert (!fetch_on || started);
    assert (!fetch_on || (fetch_slot == 7'd0 && fetch_cycle == 6'd0) || settled);
    assert (!issue_on || settled);
    assert (stage_on == 5'd0 || settled);
    assert (!seen_first || settled);
    assert (!settled || broadcast_metric <= 16'd16384);
  end

  // Candidate stream. Only the low five bits are followed, because the modulation may change at
  // any cycle here and both last candidates (31 and 63) end in 11111.
  always_comb begin
    assert (issue_on || issue_cycle == 6'd0);
    assert (!issue_on || stage_on[0] || issue_cycle == 6'd0);
    assert (!issue_on || !stage_on[0] || issue_cycle[4:0] == 5'd0
            || issue_cycle[4:0] == stage_candidate[0][4:0] + 5'd1);
    assert (!stage_on[4] || stage_candidate[4] == 6'd0 || seen_first);
    assert (!capture || seen_first);
  end

  for (genvar k = 0; k < 4; k++) begin : g_stream
    always_comb begin
      assert (!stage_on[k] || stage_on[k + 1] || stage_candidate[k] == 6'd0);
      assert (!stage_on[k] || !stage_on[k + 1] || stage_candidate[k][4:0] == 5'd0
              || stage_candidate[k][4:0] == stage_candidate[k + 1][4:0] + 5'd1);
    end
  end

  // No capture while the metrics are normalised
  always_comb begin
    assert (!capture || !stage_on[4] || stage_candidate[4][4:0] == 5'd0);
    assert (!capture || !dec_we);
    assert (!capture || !normalise_on);
    assert (!dec_we || !stage_on[4] || stage_candidate[4][4:0] <= 5'd1);
    assert (!normalise_on || !stage_on[4] || {1'b0, stage_candidate[4][4:0]} <= {2'd0, normalise_count} + 6'd2);
  end

  // Metrics, spread of the bests and the running minimum
  for (genvar sigma = 0; sigma < 8; sigma++) begin : g_bound
    always_comb begin
      assert (!started || metric[0][sigma] <= 16'd16384);
      assert (!started || metric[1][sigma] <= 16'd16384);
      assert (!normalise_on || 4'(sigma) >= normalise_count || lowest <= decision_best[sigma]);
      assert (!normalise_on || normalise_count == 4'd0
              || {1'b0, decision_best[sigma]} <= {1'b0, lowest} + 17'd4095);
    end

    for (genvar other = 0; other < 8; other++) begin : g_spread
      always_comb begin
        assert (!seen_first || {1'b0, best[sigma]} <= {1'b0, best[other]} + 17'd4095);
        assert (!(dec_we || normalise_on)
                || {1'b0, decision_best[sigma]} <= {1'b0, decision_best[other]} + 17'd4095);
      end
    end
  end

endmodule

`ifndef WATCHED_BIT
`define WATCHED_BIT 15
`endif

bind jdet_acs metric_bound #(.WATCHED_BIT(`WATCHED_BIT)) u_bound (.*);

// Clock gate as the cell behaves: a latch open while the clock is low, and an AND. The proof
// runs on clock edges modelled in logic, so the gate's enable and the asynchronous reset act
// as in the design.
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
