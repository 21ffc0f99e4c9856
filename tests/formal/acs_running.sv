// ACS, tables and lanes as in the top level, with ghost flags on every register that a stale
// running can make differ from the design
module acs_running_proof #(
  parameter bit SPOIL = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         load,
  input  logic         mod,
  input  logic [255:0] taps,
  input  logic [3:0]   in_shift,
  input  logic [3:0]   bm_shift,
  input  logic [2:0]   so_shift,
  input  logic         parity,
  input  logic [2:0]   tsc,
  input  logic [2:0]   itsc,
  input  logic [31:0]  bb_rdata,
  input  logic         reset_running
);

  logic         loaded;
  logic         trellis_enable;
  logic [7:0]   older_index;
  logic [27:0]  older_term;
  logic [5:0]   inter_index;
  logic [27:0]  inter_term;
  logic [2:0]   new_member;
  logic [111:0] lane_tnew;
  logic [3:0]   lane_shift;
  logic [67:0]  lane_base;
  logic [95:0]  lane_bm;
  logic         bb_rd_en;
  logic [7:0]   bb_addr;
  logic         done;
  logic         dec_we;
  logic [7:0]   dec_addr;
  logic [63:0]  sv_wdata;
  logic [63:0]  md_wdata;

  jdet_tables u_tables (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .load          (load),
    .mod           (mod),
    .taps          (taps),
    .loaded        (loaded),
    .lookup_enable (trellis_enable),
    .older_index   (older_index),
    .older_term    (older_term),
    .inter_index   (inter_index),
    .inter_term    (inter_term),
    .new_member    (new_member),
    .lane_tnew     (lane_tnew)
  );

  for (genvar sigma = 0; sigma < 8; sigma++) begin : g_lane
    jdet_lane u_lane (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (trellis_enable),
      .bm_shift (lane_shift),
      .base     (lane_base[34 * (sigma % 2) +: 34]),
      .tnew     (lane_tnew[28 * (sigma / 2) +: 28]),
      .bm       (lane_bm[12 * sigma +: 12])
    );
  end

  jdet_acs_copy u_acs (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (start),
    .mod            (mod),
    .in_shift       (in_shift),
    .bm_shift       (bm_shift),
    .so_shift       (so_shift),
    .parity         (parity),
    .tsc            (tsc),
    .itsc           (itsc),
    .bb_rd_en       (bb_rd_en),
    .bb_addr        (bb_addr),
    .bb_rdata       (bb_rdata),
    .done           (done),
    .dec_we         (dec_we),
    .dec_addr       (dec_addr),
    .sv_wdata       (sv_wdata),
    .md_wdata       (md_wdata),
    .trellis_enable (trellis_enable),
    .older_index    (older_index),
    .older_term     (older_term),
    .inter_index    (inter_index),
    .inter_term     (inter_term),
    .new_member     (new_member),
    .lane_shift     (lane_shift),
    .lane_base      (lane_base),
    .lane_bm        (lane_bm),
    .reset_running  (reset_running)
  );

  // The run starts in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Shift mode is left out. It opens every gate in both designs, and the chains then load
  // every flop.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!scan_en);
  end

  // Stale running. The design clears running in reset and sets it only at a start, so while
  // stale is set its running is low and each clock below has an edge that the design lacks
  // exactly when the conditions of extra_* hold. A start is an edge of both.
  logic stale = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale <= 1'b1;
    end else if (start) begin
      stale <= 1'b0;
    end
  end

  logic extra_acs;
  logic extra_unit;
  logic extra_read;
  logic extra_lane;

  assign extra_acs = stale && !start;
  assign extra_unit = stale && !u_tables.loading;
  assign extra_read = stale;
  assign extra_lane = stale;

  // A mark means that the register may differ from the design's. Each rule follows the
  // register's own write: an extra edge that writes it marks it, an edge of both copies the
  // marks of what it reads, and no write keeps the mark. Registers on the tables' control and
  // interferer clocks read only the taps and each other, so they never differ.
  logic marked_sample_odd = 1'b0;
  logic marked_inter_index = 1'b0;
  logic marked_word_a = 1'b0;
  logic marked_word_b = 1'b0;
  logic [1:0] marked_term_old1 = 2'b00;
  logic [1:0] marked_term_old2 = 2'b00;
  logic [1:0] marked_term_new = 2'b00;
  logic [1:0] marked_x = 2'b00;
  logic [2:0] marked_trace_pred = 3'b000;
  logic [1:0] marked_sign = 2'b00;
  logic marked_older_index = 1'b0;
  logic marked_partial = 1'b0;
  logic marked_init = 1'b0;
  logic marked_acc = 1'b0;
  logic marked_base = 1'b0;
  logic marked_lane_base = 1'b0;
  logic [3:0] marked_stage_half = 4'b0000;
  logic [4:0] marked_stage_candidate = 5'b00000;
  logic marked_broadcast = 1'b0;
  logic marked_best = 1'b0;
  logic marked_rival = 1'b0;
  logic marked_decision = 1'b0;
  logic marked_history_pred = 1'b0;
  logic marked_history_member = 1'b0;
  logic marked_lowest = 1'b0;
  logic marked_metric = 1'b0;
  logic marked_unit = 1'b0;
  logic marked_wanted_entry = 1'b0;
  logic marked_wanted_chain = 1'b0;
  logic marked_inter_term = 1'b0;
  logic marked_lane_tnew = 1'b0;
  logic [7:0] marked_error = 8'd0;
  logic [7:0] marked_rows = 8'd0;
  logic [7:0] marked_energy = 8'd0;
  logic [7:0] marked_bm = 8'd0;

  logic [5:0] fetch_cycle;
  logic fetch_half;
  logic [8:0] token;
  logic first;
  logic marked_first;
  logic marked_candidate;

  assign fetch_cycle = u_acs.fetch_cycle;
  assign fetch_half = u_acs.fetch_slot[0];
  assign token = u_acs.token;
  assign first = u_acs.first;
  assign marked_first = u_acs.stage_on[4] && marked_stage_candidate[4];
  assign marked_candidate = marked_broadcast || |marked_bm || marked_stage_candidate[4];

  // Sample and interferer fetch
  always_ff @(posedge u_acs.acs_clk) begin
    if (fetch_cycle == 6'd0) begin
      marked_sample_odd <= extra_acs;
    end
    if (fetch_cycle <= 6'd2) begin
      marked_inter_index <= extra_acs;
    end
    if (fetch_cycle == 6'd2) begin
      marked_word_a <= extra_acs;
      marked_term_old1[fetch_half] <= extra_acs || marked_inter_term;
    end
    if (fetch_cycle == 6'd3) begin
      marked_word_b <= extra_acs;
      marked_term_old2[fetch_half] <= extra_acs || marked_inter_term;
    end
    if (fetch_cycle == 6'd4) begin
      marked_term_new[fetch_half] <= extra_acs || marked_inter_term;
      marked_x[fetch_half] <= extra_acs || marked_word_a || marked_word_b || marked_sample_odd;
    end
  end

  // Base engine
  always_ff @(posedge u_acs.acs_clk) begin
    if (token[0]) begin
      marked_trace_pred[0] <= extra_acs || marked_history_pred;
      marked_sign[0] <= extra_acs;
    end
    if (token[1]) begin
      marked_trace_pred[1] <= extra_acs || marked_history_pred || marked_trace_pred[0];
      marked_sign[1] <= extra_acs || marked_trace_pred[0];
      marked_partial <= extra_acs || |marked_x || |marked_term_old1 || marked_sign[0];
    end
    if (token[2]) begin
      marked_trace_pred[2] <= extra_acs || marked_history_pred || marked_trace_pred[1];
      marked_init <= extra_acs || marked_partial || |marked_term_old2 || marked_sign[1];
    end
    if (|token[3:0]) begin
      marked_older_index <= extra_acs || marked_history_member || |marked_trace_pred;
    end
    if (|token[6:4]) begin
      marked_acc <= extra_acs || marked_acc || marked_wanted_entry;
    end else if (token[3]) begin
      marked_acc <= extra_acs || marked_init || marked_wanted_entry;
    end
    if (token[7]) begin
      marked_base <= extra_acs || marked_acc || |marked_term_new;
    end
    if (token[8]) begin
      marked_lane_base <= extra_acs || marked_base;
    end
  end

  // Issue stages and add-compare-select. Any candidate may replace best and the rivals, except
  // that the first candidate of a slot replaces all of them.
  always_ff @(posedge u_acs.acs_clk) begin
    marked_stage_half <= {marked_stage_half[2:0], 1'b0} | {4{extra_acs}};
    marked_stage_candidate <= {marked_stage_candidate[3:0], 1'b0} | {5{extra_acs}};
    marked_broadcast <= extra_acs || marked_stage_half[3] || marked_stage_candidate[3] || marked_metric;

    if (extra_acs || marked_first) begin
      marked_best <= 1'b1;
      marked_rival <= 1'b1;
    end else if (first && !SPOIL) begin
      marked_best <= marked_candidate;
      marked_rival <= 1'b0;
    end else begin
      marked_best <= marked_best || marked_candidate;
      marked_rival <= marked_rival || marked_best || marked_candidate;
    end
  end

  // Decisions, history, normalisation and metrics
  always_ff @(posedge u_acs.acs_clk) begin
    if (u_acs.capture) begin
      marked_decision <= extra_acs || marked_best || marked_rival;
    end
    if (dec_we) begin
      marked_history_pred <= marked_history_pred || extra_acs || marked_decision;
      marked_history_member <= marked_history_member || extra_acs || marked_decision;
    end
    if (u_acs.normalise_on && !u_acs.normalise_count[3]) begin
      marked_lowest <= marked_lowest || extra_acs || marked_decision;
    end
    if (start) begin
      marked_metric <= 1'b0;
    end else if (u_acs.normalise_on && u_acs.normalise_count[3]) begin
      marked_metric <= marked_metric || extra_acs || marked_decision || marked_lowest;
    end
  end

  // Older-tap multiplier and lookups
  always_ff @(posedge u_tables.unit_clk) begin
    marked_unit <= extra_unit || (!u_tables.loading && marked_older_index);
    marked_wanted_entry <= extra_unit || marked_unit;
  end

  always_ff @(posedge u_tables.wanted_clk) begin
    marked_wanted_chain <= marked_wanted_chain || marked_wanted_entry;
  end

  always_ff @(posedge u_tables.read_clk) begin
    marked_inter_term <= extra_read || marked_inter_index;
    marked_lane_tnew <= extra_read || marked_wanted_chain;
  end

  // Lanes
  for (genvar sigma = 0; sigma < 8; sigma++) begin : g_marks
    always_ff @(posedge g_lane[sigma].u_lane.lane_clk) begin
      marked_error[sigma] <= extra_lane || marked_lane_base || marked_lane_tnew;
      marked_rows[sigma] <= extra_lane || marked_error[sigma];
      marked_energy[sigma] <= extra_lane || marked_rows[sigma];
      marked_bm[sigma] <= extra_lane || marked_energy[sigma];
    end
  end

  // A stale running leaves every reset register of the ACS at its reset value, so an extra edge
  // changes none of them. They read nothing marked but the last issue stage (capture and first).
  always_comb begin
    assert (!stale || (!u_acs.fetch_on && u_acs.fetch_slot == 7'd0 && u_acs.fetch_cycle == 6'd0));
    assert (!stale || (!u_acs.engine_on && u_acs.engine_slot == 7'd0 && u_acs.engine_cycle == 6'd0));
    assert (!stale || (!u_acs.issue_on && u_acs.issue_slot == 7'd0 && u_acs.issue_cycle == 6'd0));
    assert (!stale || (!bb_rd_en && bb_addr == 8'd0));
    assert (!stale || (u_acs.token == 9'd0 && u_acs.token_half == 8'd0 && u_acs.token_pred == 3'd0
                       && u_acs.token_step == 6'd0));
    assert (!stale || (u_acs.stage_on == 5'd0 && !u_acs.capture));
    assert (!stale || (!dec_we && dec_addr == 8'd0 && u_acs.decision_slot == 7'd0));
    assert (!stale || (!u_acs.normalise_on && u_acs.normalise_count == 4'd0 && !u_acs.normalise_half));
  end

  // First cycles after a start, before the base engine and the issue begin. Every clock runs in
  // each cycle of it.
  logic early;

  assign early = u_acs.running && u_acs.fetch_on && !u_acs.engine_on && u_acs.token == 9'd0
                 && !u_acs.issue_on && u_acs.stage_on == 5'd0 && !u_acs.capture && !dec_we;

  // Marks of the fetch, the tables and the lanes are gone a few cycles after the start
  always_comb begin
    assert (!marked_sample_odd || stale);
    assert (!marked_inter_index || stale);
    assert (!marked_inter_term || stale || (early && fetch_cycle == 6'd0));
    assert (!marked_lane_tnew || stale || (early && fetch_cycle == 6'd0));
    assert (!marked_unit || stale || (early && fetch_cycle == 6'd0));
    assert (!marked_wanted_entry || stale || (early && fetch_cycle <= 6'd1));
  end

  for (genvar sigma = 0; sigma < 8; sigma++) begin : g_early
    always_comb begin
      assert (!marked_error[sigma] || stale || (early && fetch_cycle <= 6'd1));
      assert (!marked_rows[sigma] || stale || (early && fetch_cycle <= 6'd2));
      assert (!marked_energy[sigma] || stale || (early && fetch_cycle <= 6'd3));
      assert (!marked_bm[sigma] || stale || (early && fetch_cycle <= 6'd4));
    end
  end

  // Load sequence, whose pushes into the wanted chain come after two cycles of loading
  always_comb begin
    assert (!u_tables.unit_on || (u_tables.loading && !u_tables.wanted_done));
    assert (!u_tables.wanted_stage || (u_tables.loading && !u_tables.wanted_done && !marked_unit));
    assert (!u_tables.wanted_push || (u_tables.loading && !marked_unit && !marked_wanted_entry));
    assert (!(u_tables.unit_on && u_tables.wanted_push) || u_tables.wanted_stage);
  end

  // Candidate stream. Each run of the issue stages starts with candidate 0.
  always_comb begin
    assert (u_acs.issue_on || u_acs.issue_cycle == 6'd0);
    assert (!u_acs.issue_on || u_acs.stage_on[0] || u_acs.issue_cycle == 6'd0);
    assert (!u_acs.issue_on || !u_acs.stage_on[0] || u_acs.issue_cycle[4:0] == 5'd0
            || u_acs.issue_cycle[4:0] == u_acs.stage_candidate[0][4:0] + 5'd1);
  end

  for (genvar k = 0; k < 4; k++) begin : g_stream
    always_comb begin
      assert (!u_acs.stage_on[k] || u_acs.stage_on[k + 1] || u_acs.stage_candidate[k] == 6'd0);
      assert (!u_acs.stage_on[k] || !u_acs.stage_on[k + 1] || u_acs.stage_candidate[k][4:0] == 5'd0
              || u_acs.stage_candidate[k][4:0] == u_acs.stage_candidate[k + 1][4:0] + 5'd1);
    end
  end

  // Issue stages hold no mark once a candidate is in them, and a marked best or rival meets
  // nothing but the first candidate of a run
  for (genvar k = 0; k < 5; k++) begin : g_stage
    always_comb begin
      assert (!u_acs.stage_on[k] || !marked_stage_candidate[k]);
      if (k < 4) begin
        assert (!u_acs.stage_on[k] || !marked_stage_half[k]);
      end
    end
  end

  always_comb begin
    assert (!u_acs.stage_on[4] || !marked_broadcast);
    if (!SPOIL) begin
      assert (!(marked_best || marked_rival) || stale || !u_acs.stage_on[4]
              || u_acs.stage_candidate[4] == 6'd0);
      assert (!u_acs.capture || !(marked_best || marked_rival));
    end
  end

  // Registers that a stale running never reaches
  always_comb begin
    assert (!marked_word_a && !marked_word_b && !marked_x);
    assert (!marked_term_old1 && !marked_term_old2 && !marked_term_new);
    assert (!marked_trace_pred && !marked_sign && !marked_older_index);
    assert (!marked_partial && !marked_init && !marked_acc && !marked_base && !marked_lane_base);
    assert (!marked_history_pred && !marked_history_member && !marked_lowest && !marked_metric);
    assert (!marked_wanted_chain);
  end

  // Claims. The decision registers drive the survivor and metric-difference data, and the last
  // issue stage starts capture and first.
  always_comb begin
    assert (!marked_first);
    assert (!marked_decision);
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
