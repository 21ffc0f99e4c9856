// Joint trellis of both half-bursts, from the sample fetch to the decisions.
// Both halves run forward in time in slots of 8K cycles that alternate between them (L0, R0, L1,
// R1, ...), and in each slot every lane sees the K candidates of each predecessor in turn. Three
// counters run this slot grid at fixed offsets: the fetch reads a slot's sample and interferer
// terms 16 cycles ahead, and the base engine forms each predecessor's base value just in time,
// finding its older symbols by tracing the last four steps of decisions. A half's decisions and
// its normalisation finish during the other half's slot.
//
// The lanes sit beside this unit and are connected as follows (sigma = 2q + b):
//
//   for (genvar sigma = 0; sigma < 8; sigma++) begin : g_lane
//     jdet_lane u_lane (
//       .clk      (clk),
//       .scan_en  (scan_en),
//       .enable   (trellis_enable),
//       .bm_shift (lane_shift),
//       .base     (lane_base[34 * (sigma % 2) +: 34]),
//       .tnew     (lane_tnew[28 * (sigma / 2) +: 28]),
//       .bm       (lane_bm[12 * sigma +: 12])
//     );
//   end
module jdet_acs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         mod,
  input  logic [3:0]   in_shift,
  input  logic [3:0]   bm_shift,
  input  logic [2:0]   so_shift,
  input  logic         parity,
  input  logic [2:0]   tsc,
  input  logic [2:0]   itsc,
  output logic         bb_rd_en,
  output logic [7:0]   bb_addr,
  input  logic [31:0]  bb_rdata,
  output logic         done,
  output logic         dec_we,
  output logic [7:0]   dec_addr,
  output logic [63:0]  sv_wdata,
  output logic [63:0]  md_wdata,
  output logic         trellis_enable,
  output logic [7:0]   older_index,
  input  logic [27:0]  older_term,
  output logic [5:0]   inter_index,
  input  logic [27:0]  inter_term,
  output logic [2:0]   new_member,
  output logic [3:0]   lane_shift,
  output logic [67:0]  lane_base,
  input  logic [95:0]  lane_bm
);

  localparam logic [6:0] LAST_SLOT = 7'd121;
  localparam logic [25:0] TRAINING [8] = '{
    26'b00100101110000100010010111,
    26'b00101101110111100010110111,
    26'b01000011101110100100001110,
    26'b01000111101101000100011110,
    26'b00011010111001000001101011,
    26'b01001110101100000100111010,
    26'b10100111110110001010011111,
    26'b11101111000100101110111100
  };

  // Kogge-Stone sum, pruned by synthesis where fewer bits are used
  function automatic logic [31:0] prefix_add(input logic [31:0] a, input logic [31:0] b,
                                             input logic carry_in);
    logic [31:0] g;
    logic [31:0] p;
    logic [31:0] half_sum;
    g = a & b;
    p = a ^ b;
    half_sum = p;
    g[0] = g[0] | (p[0] & carry_in);
    for (int distance = 1; distance < 32; distance = distance * 2) begin
      for (int i = 31; i >= distance; i--) begin
        g[i] = g[i] | (p[i] & g[i - distance]);
        p[i] = p[i] & p[i - distance];
      end
    end
    return half_sum ^ {g[30:0], carry_in};
  endfunction

  // Sum of three operands and two carries through one carry-save row
  function automatic logic [31:0] add3(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                                       input logic carry_row, input logic carry_in);
    logic [30:0] majority;
    majority = (a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]);
    return prefix_add(a ^ b ^ c, {majority, carry_row}, carry_in);
  endfunction

  // Carry out of a + b through a binary prefix tree
  function automatic logic carry_out(input logic [16:0] a, input logic [16:0] b);
    logic [31:0] g;
    logic [31:0] p;
    g = {15'd0, a & b};
    p = {{15{1'b1}}, a | b};
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        g[i] = g[2 * i + 1] | (p[2 * i + 1] & g[2 * i]);
        p[i] = p[2 * i + 1] & p[2 * i];
      end
    end
    return g[0];
  endfunction

  // True when metric + branch is below bound. The three operands meet in a carry-save row, so
  // the compare runs beside the candidate's own adder instead of after it.
  function automatic logic below(input logic [15:0] metric, input logic [11:0] branch,
                                 input logic [15:0] bound);
    logic [16:0] x;
    logic [16:0] y;
    logic [16:0] z;
    logic [16:0] sum;
    logic [16:0] carry;
    x = {1'b0, metric};
    y = {5'd0, branch};
    z = ~{1'b0, bound};
    sum = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    return !(carry[16] | carry_out(sum, {carry[15:0], 1'b1}));
  endfunction

  function automatic logic [11:0] scale(input logic [23:0] value, input logic [3:0] shift);
    logic [23:0] shifted;
    shifted = 24'(signed'(value) >>> shift);
    if (shifted[23:11] == 13'h0000 || shifted[23:11] == 13'h1fff) begin
      return shifted[11:0];
    end else begin
      return shifted[23] ? 12'h800 : 12'h7ff;
    end
  endfunction

  function automatic logic [16:0] clip16(input logic [16:0] value);
    if (value[16] == value[15]) begin
      return value;
    end else begin
      return value[16] ? 17'h18000 : 17'h07fff;
    end
  endfunction

  // kappa n mod 16, kappa being 6 (32QAM) or 2 (16QAM)
  function automatic logic [3:0] phase(input logic mod32, input logic [3:0] index);
    return mod32 ? 4'((index << 2) + (index << 1)) : {index[2:0], 1'b0};
  endfunction

  logic running;
  logic acs_clk;
  logic [5:0] last_cycle;

  assign last_cycle = {mod, 5'b11111};
  assign trellis_enable = running;
  assign lane_shift = bm_shift;

  jdet_clock_gate u_gate (
    .clk     (clk),
    .enable  (start | running),
    .scan_en (scan_en),
    .gclk    (acs_clk)
  );

  // Slot counters
  logic fetch_on;
  logic [6:0] fetch_slot;
  logic [5:0] fetch_cycle;
  logic engine_on;
  logic [6:0] engine_slot;
  logic [5:0] engine_cycle;
  logic issue_on;
  logic [6:0] issue_slot;
  logic [5:0] issue_cycle;
  logic [6:0] decision_slot;
  logic capture;
  logic last_decision;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= dec_we && last_decision;
      if (start) begin
        running <= 1'b1;
      end else if (dec_we && last_decision) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge acs_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_on <= 1'b0;
      fetch_slot <= 7'd0;
      fetch_cycle <= 6'd0;
      engine_on <= 1'b0;
      engine_slot <= 7'd0;
      engine_cycle <= 6'd0;
      issue_on <= 1'b0;
      issue_slot <= 7'd0;
      issue_cycle <= 6'd0;
    end else if (start) begin
      fetch_on <= 1'b1;
      fetch_slot <= 7'd0;
      fetch_cycle <= 6'd0;
      engine_on <= 1'b0;
      engine_slot <= 7'd0;
      engine_cycle <= 6'd0;
      issue_on <= 1'b0;
      issue_slot <= 7'd0;
      issue_cycle <= 6'd0;
    end else begin
      if (fetch_on) begin
        fetch_cycle <= fetch_cycle + 6'd1;
        if (fetch_cycle == last_cycle) begin
          fetch_cycle <= 6'd0;
          fetch_slot <= fetch_slot + 7'd1;
          fetch_on <= fetch_slot != LAST_SLOT;
        end
      end
      if (fetch_on && fetch_slot == 7'd0 && fetch_cycle == 6'd6) begin
        engine_on <= 1'b1;
      end
      if (engine_on) begin
        engine_cycle <= engine_cycle + 6'd1;
        if (engine_cycle == last_cycle) begin
          engine_cycle <= 6'd0;
          engine_slot <= engine_slot + 7'd1;
          engine_on <= engine_slot != LAST_SLOT;
        end
      end
      if (fetch_on && fetch_slot == 7'd0 && fetch_cycle == 6'd15) begin
        issue_on <= 1'b1;
      end
      if (issue_on) begin
        issue_cycle <= issue_cycle + 6'd1;
        if (issue_cycle == last_cycle) begin
          issue_cycle <= 6'd0;
          issue_slot <= issue_slot + 7'd1;
          issue_on <= issue_slot != LAST_SLOT;
        end
      end
    end
  end

  // Sample and interferer fetch
  logic fetch_half;
  logic [5:0] fetch_step;
  logic [7:0] sample_index;
  logic [7:0] sample_word;
  logic sample_odd;
  logic [31:0] word_a;
  logic [31:0] word_b;
  logic [3:0] sample_phase;
  logic [11:0] x_re [2];
  logic [11:0] x_im [2];
  logic [27:0] term_old1 [2];
  logic [27:0] term_old2 [2];
  logic [27:0] term_new [2];

  // Step t reads x[3 + t] (left) or x[87 + t] (right). Samples 2P and 2P + 1 start at words
  // 3P and 3P + 1.
  assign fetch_half = fetch_slot[0];
  assign fetch_step = fetch_slot[6:1];
  assign sample_index = 8'(prefix_add(fetch_half ? 32'd87 : 32'd3, {26'd0, fetch_step}, 1'b0));
  assign sample_word = 8'(add3({25'd0, sample_index[7:1]}, {24'd0, sample_index[7:1], 1'b0}, 32'd0,
                               sample_index[0], 1'b0));
  assign sample_phase = sample_index[3:0];

  always_ff @(posedge acs_clk or negedge rst_n) begin
    if (!rst_n) begin
      bb_rd_en <= 1'b0;
      bb_addr <= 8'd0;
    end else begin
      bb_rd_en <= fetch_on && (fetch_cycle == 6'd0 || fetch_cycle == 6'd1);
      bb_addr <= 8'd0;
      if (fetch_on && fetch_cycle == 6'd0) begin
        bb_addr <= sample_word;
      end
      if (fetch_on && fetch_cycle == 6'd1) begin
        bb_addr <= bb_addr + 8'd1;
      end
    end
  end

  // Interferer terms C_1[phi(n - 1)], C_2[phi(n - 2)] and C_0[phi(n)]
  always_ff @(posedge acs_clk) begin
    if (fetch_cycle == 6'd0) begin
      sample_odd <= sample_index[0];
      inter_index <= {2'd1, phase(mod, sample_phase - 4'd1)};
    end
    if (fetch_cycle == 6'd1) begin
      inter_index <= {2'd2, phase(mod, sample_phase - 4'd2)};
    end
    if (fetch_cycle == 6'd2) begin
      inter_index <= {2'd0, phase(mod, sample_phase)};
      word_a <= bb_rdata;
      term_old1[fetch_half] <= inter_term;
    end
    if (fetch_cycle == 6'd3) begin
      word_b <= bb_rdata;
      term_old2[fetch_half] <= inter_term;
    end
    if (fetch_cycle == 6'd4) begin
      term_new[fetch_half] <= inter_term;
      if (sample_odd) begin
        x_re[fetch_half] <= scale({word_b[7:0], word_a[31:16]}, in_shift);
        x_im[fetch_half] <= scale(word_b[31:8], in_shift);
      end else begin
        x_re[fetch_half] <= scale(word_a[23:0], in_shift);
        x_im[fetch_half] <= scale({word_b[15:0], word_a[31:24]}, in_shift);
      end
    end
  end

  // Decision history of both halves, depth 0 being the latest step
  logic [2:0] history_pred [2][3][8];
  logic [2:0] history_member [2][4][8];
  logic [15:0] metric [2][8];

  // Known symbols before each half: the tail and the symbol before the burst (left), the end
  // of the training sequence (right)
  logic [4:0] plus;
  logic [4:0] known [2][4];
  logic [1:0] known_sign [2];
  logic [2:0] start_state [2];

  // Code bit d[i] is TRAINING[25 - i], and the interferer sign at 61 + i is e[i] xor e[i-1].
  assign plus = mod ? 5'd7 : 5'd3;
  assign known_sign[0] = 2'b00;
  assign known_sign[1] = {TRAINING[itsc][1] ^ TRAINING[itsc][2], TRAINING[itsc][0] ^ TRAINING[itsc][1]};
  assign start_state[0] = 3'd0;
  assign start_state[1] = {{2{TRAINING[tsc][0]}}, known_sign[1][0]};

  for (genvar j = 0; j < 4; j++) begin : g_known
    assign known[0][j] = plus;
    assign known[1][j] = TRAINING[tsc][j] ? 5'd24 : plus;
  end

  // Base engine
  logic [8:0] token;
  logic [7:0] token_half;
  logic [2:0] token_pred;
  logic [5:0] token_step;
  logic [2:0] engine_pred;
  logic [2:0] trace_state [4];
  logic [4:0] older_symbol [4];
  logic [2:0] trace_next [3];
  logic [2:0] trace_pred [3];
  logic [1:0] sign;
  logic [15:0] init_re;
  logic [15:0] init_im;
  logic [16:0] acc_re;
  logic [16:0] acc_im;
  logic [16:0] base_re;
  logic [16:0] base_im;
  logic [16:0] clipped_re;
  logic [16:0] clipped_im;
  logic [27:0] new_term;
  logic [13:0] new_re;
  logic [13:0] new_im;

  assign engine_pred = mod ? engine_cycle[5:3] : engine_cycle[4:2];

  always_ff @(posedge acs_clk or negedge rst_n) begin
    if (!rst_n) begin
      token <= 9'd0;
      token_half <= 8'd0;
      token_pred <= 3'd0;
      token_step <= 6'd0;
    end else begin
      token <= {token[7:0], engine_on && (mod ? engine_cycle[2:0] == 3'd0 : engine_cycle[1:0] == 2'd0)};
      token_half <= {token_half[6:0], engine_slot[0]};
      if (engine_on && (mod ? engine_cycle[2:0] == 3'd0 : engine_cycle[1:0] == 2'd0)) begin
        token_pred <= engine_pred;
        token_step <= engine_slot[6:1];
      end
    end
  end

  // Token j traces the predecessor's path back j steps and names its (j + 1)-th newest symbol.
  // Steps older than the half's first decision take the known symbols instead.
  assign trace_state[0] = token_pred;
  for (genvar j = 0; j < 4; j++) begin : g_trace
    logic [2:0] member;

    assign member = history_member[token_half[j]][j][trace_state[j]];
    assign older_symbol[j] = (token_step > 6'(j)) ? {trace_state[j][2:1], member}
                                                  : known[token_half[j]][2'(j) - token_step[1:0]];
    if (j < 3) begin : g_next
      assign trace_next[j] = history_pred[token_half[j]][j][trace_state[j]];
      assign trace_state[j + 1] = trace_pred[j];
    end
  end

  always_ff @(posedge acs_clk) begin
    for (int j = 0; j < 3; j++) begin
      if (token[j]) begin
        trace_pred[j] <= trace_next[j];
      end
    end
    if (token[0]) begin
      sign[0] <= (token_step != 6'd0) ? token_pred[0] : known_sign[token_half[0]][0];
    end
    if (token[1]) begin
      if (token_step > 6'd1) begin
        sign[1] <= trace_state[1][0];
      end else begin
        sign[1] <= (token_step == 6'd0) ? known_sign[token_half[1]][1] : known_sign[token_half[1]][0];
      end
    end
  end

  // Older symbol j + 1 meets tap T_(j+1).
  always_ff @(posedge acs_clk) begin
    for (int j = 0; j < 4; j++) begin
      if (token[j]) begin
        older_index <= {3'(j + 1), older_symbol[j]};
      end
    end
  end

  // init = x - (+/-) old1 - (+/-) old2, the sign + for an interferer symbol +1, in two steps
  logic [15:0] partial_re;
  logic [15:0] partial_im;
  logic [13:0] old1_re;
  logic [13:0] old1_im;
  logic [13:0] old2_re;
  logic [13:0] old2_im;

  assign old1_re = term_old1[token_half[1]][13:0];
  assign old1_im = term_old1[token_half[1]][27:14];
  assign old2_re = term_old2[token_half[2]][13:0];
  assign old2_im = term_old2[token_half[2]][27:14];
  assign clipped_re = clip16(acc_re);
  assign clipped_im = clip16(acc_im);
  assign new_re = new_term[13:0];
  assign new_im = new_term[27:14];

  // The clipped base and C_new of the token's half are registered a cycle ahead of the last
  // adders.
  always_ff @(posedge acs_clk) begin
    if (token[7]) begin
      base_re <= clipped_re;
      base_im <= clipped_im;
      new_term <= term_new[token_half[7]];
    end
  end

  always_ff @(posedge acs_clk) begin
    if (token[1]) begin
      partial_re <= 16'(prefix_add(32'(signed'(x_re[token_half[1]])), 32'(signed'(old1_re)) ^ {32{!sign[0]}},
                                   !sign[0]));
      partial_im <= 16'(prefix_add(32'(signed'(x_im[token_half[1]])), 32'(signed'(old1_im)) ^ {32{!sign[0]}},
                                   !sign[0]));
    end
    if (token[2]) begin
      init_re <= 16'(prefix_add(32'(signed'(partial_re)), 32'(signed'(old2_re)) ^ {32{!sign[1]}}, !sign[1]));
      init_im <= 16'(prefix_add(32'(signed'(partial_im)), 32'(signed'(old2_im)) ^ {32{!sign[1]}}, !sign[1]));
    end
    if (token[3]) begin
      acc_re <= 17'(prefix_add(32'(signed'(init_re)), ~32'(signed'(older_term[13:0])), 1'b1));
      acc_im <= 17'(prefix_add(32'(signed'(init_im)), ~32'(signed'(older_term[27:14])), 1'b1));
    end
    if (token[4] || token[5] || token[6]) begin
      acc_re <= 17'(prefix_add(32'(signed'(acc_re)), ~32'(signed'(older_term[13:0])), 1'b1));
      acc_im <= 17'(prefix_add(32'(signed'(acc_im)), ~32'(signed'(older_term[27:14])), 1'b1));
    end
    if (token[8]) begin
      lane_base[16:0] <= 17'(prefix_add(32'(signed'(base_re)), ~32'(signed'(new_re)), 1'b1));
      lane_base[33:17] <= 17'(prefix_add(32'(signed'(base_im)), ~32'(signed'(new_im)), 1'b1));
      lane_base[50:34] <= 17'(prefix_add(32'(signed'(base_re)), 32'(signed'(new_re)), 1'b0));
      lane_base[67:51] <= 17'(prefix_add(32'(signed'(base_im)), 32'(signed'(new_im)), 1'b0));
    end
  end

  // Issue to tables and lanes. A candidate issued in cycle a has its branch metric in a + 5.
  logic [4:0] stage_on;
  logic [3:0] stage_half;
  logic [5:0] stage_candidate [5];
  logic [2:0] stage_pred;
  logic [15:0] broadcast_metric;
  logic first;

  assign new_member = mod ? issue_cycle[2:0] : {1'b0, issue_cycle[1:0]};
  assign stage_pred = mod ? stage_candidate[3][5:3] : stage_candidate[3][4:2];
  assign first = stage_on[4] && stage_candidate[4] == 6'd0;

  always_ff @(posedge acs_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_on <= 5'd0;
      capture <= 1'b0;
    end else begin
      stage_on <= {stage_on[3:0], issue_on};
      capture <= stage_on[4] && stage_candidate[4] == last_cycle;
    end
  end

  always_ff @(posedge acs_clk) begin
    stage_half <= {stage_half[2:0], issue_slot[0]};
    stage_candidate[0] <= issue_cycle;
    for (int i = 1; i < 5; i++) begin
      stage_candidate[i] <= stage_candidate[i - 1];
    end
    broadcast_metric <= metric[stage_half[3]][stage_pred];
  end

  // Add-compare-select, one state per lane. The rival is the best candidate whose member differs
  // from the best one's. The member test uses registered values only, so it stays off the
  // metric add and compare.
  logic [15:0] best [8];
  logic [5:0] best_index [8];
  logic [2:0] best_member [8];
  logic [15:0] rival [8];
  logic [2:0] rival_member [8];
  logic [2:0] candidate_member;
  logic [15:0] candidate [8];
  logic [7:0] take;
  logic [7:0] below_rival;
  logic [7:0] other_member;

  assign candidate_member = mod ? stage_candidate[4][2:0] : {1'b0, stage_candidate[4][1:0]};

  for (genvar sigma = 0; sigma < 8; sigma++) begin : g_state
    logic [11:0] branch;
    logic [16:0] total;

    assign branch = lane_bm[12 * sigma +: 12];
    assign total = 17'(prefix_add({16'd0, broadcast_metric}, {20'd0, branch}, 1'b0));
    assign candidate[sigma] = total[16] ? 16'hffff : total[15:0];
    assign take[sigma] = first || below(broadcast_metric, branch, best[sigma]);
    assign below_rival[sigma] = below(broadcast_metric, branch, rival[sigma]);
    assign best_member[sigma] = mod ? best_index[sigma][2:0] : {1'b0, best_index[sigma][1:0]};
    assign other_member[sigma] = candidate_member != best_member[sigma];
  end

  always_ff @(posedge acs_clk) begin
    for (int sigma = 0; sigma < 8; sigma++) begin
      if (take[sigma]) begin
        best[sigma] <= candidate[sigma];
        best_index[sigma] <= stage_candidate[4];
      end
      if (first) begin
        rival[sigma] <= 16'hffff;
        rival_member[sigma] <= 3'd0;
      end else if (take[sigma]) begin
        if (other_member[sigma]) begin
          rival[sigma] <= best[sigma];
          rival_member[sigma] <= best_member[sigma];
        end
      end else if (other_member[sigma] && below_rival[sigma]) begin
        rival[sigma] <= candidate[sigma];
        rival_member[sigma] <= candidate_member;
      end
    end
  end

  // Decisions
  logic [15:0] decision_best [8];
  logic [5:0] decision_rel [8];
  logic [2:0] decision_rival [8];
  logic [5:0] decision_index [8];
  logic decision_half;
  logic [2:0] pred [8];
  logic [2:0] member [8];

  assign decision_half = dec_addr[6];
  assign last_decision = decision_slot == 7'd0;

  // rel = min(63, min(255, rival - best) >> so_shift)
  for (genvar sigma = 0; sigma < 8; sigma++) begin : g_decision
    logic [15:0] gap;
    logic [7:0] difference;
    logic [7:0] shifted;

    assign gap = 16'(prefix_add({16'd0, rival[sigma]}, ~{16'd0, best[sigma]}, 1'b1));
    assign difference = (|gap[15:8]) ? 8'hff : gap[7:0];
    assign shifted = difference >> so_shift;
    assign pred[sigma] = mod ? decision_index[sigma][5:3] : decision_index[sigma][4:2];
    assign member[sigma] = mod ? decision_index[sigma][2:0] : {1'b0, decision_index[sigma][1:0]};
    assign sv_wdata[8 * sigma +: 8] = {pred[sigma], member[sigma], decision_rival[sigma][2:1]};
    assign md_wdata[8 * sigma +: 8] = {decision_rival[sigma][0], 1'b0, decision_rel[sigma]};

    always_ff @(posedge acs_clk) begin
      if (capture) begin
        decision_best[sigma] <= best[sigma];
        decision_rel[sigma] <= (|shifted[7:6]) ? 6'd63 : shifted[5:0];
        decision_rival[sigma] <= rival_member[sigma];
        decision_index[sigma] <= best_index[sigma];
      end
    end
  end

  always_ff @(posedge acs_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_we <= 1'b0;
      dec_addr <= 8'd0;
      decision_slot <= 7'd0;
    end else if (start) begin
      dec_we <= 1'b0;
      decision_slot <= 7'd0;
    end else begin
      dec_we <= capture;
      if (capture) begin
        dec_addr <= {parity, decision_slot[0], decision_slot[6:1]};
        decision_slot <= (decision_slot == LAST_SLOT) ? 7'd0 : decision_slot + 7'd1;
      end
    end
  end

  // History shift, one half at a time
  always_ff @(posedge acs_clk) begin
    if (dec_we) begin
      for (int sigma = 0; sigma < 8; sigma++) begin
        history_pred[decision_half][0][sigma] <= pred[sigma];
        history_member[decision_half][0][sigma] <= member[sigma];
        for (int depth = 1; depth < 4; depth++) begin
          history_member[decision_half][depth][sigma] <= history_member[decision_half][depth - 1][sigma];
        end
        for (int depth = 1; depth < 3; depth++) begin
          history_pred[decision_half][depth][sigma] <= history_pred[decision_half][depth - 1][sigma];
        end
      end
    end
  end

  // Normalisation, one state a cycle: the minimum first, then the subtraction
  logic normalise_on;
  logic [3:0] normalise_count;
  logic normalise_half;
  logic [15:0] lowest;
  logic [15:0] normalise_best;
  logic [16:0] normalise_difference;

  assign normalise_best = decision_best[normalise_count[2:0]];
  assign normalise_difference = 17'(prefix_add({16'd0, normalise_best}, ~{16'd0, lowest}, 1'b1));

  always_ff @(posedge acs_clk or negedge rst_n) begin
    if (!rst_n) begin
      normalise_on <= 1'b0;
      normalise_count <= 4'd0;
      normalise_half <= 1'b0;
    end else if (start) begin
      normalise_on <= 1'b0;
    end else if (dec_we) begin
      normalise_on <= 1'b1;
      normalise_count <= 4'd0;
      normalise_half <= decision_half;
    end else if (normalise_on) begin
      normalise_count <= normalise_count + 4'd1;
      normalise_on <= normalise_count != 4'd15;
    end
  end

  always_ff @(posedge acs_clk) begin
    if (normalise_on && !normalise_count[3] && (normalise_count == 4'd0 || normalise_difference[16])) begin
      lowest <= normalise_best;
    end
  end

  always_ff @(posedge acs_clk) begin
    for (int sigma = 0; sigma < 8; sigma++) begin
      if (start) begin
        metric[0][sigma] <= (3'(sigma) == start_state[0]) ? 16'd0 : 16'd16384;
        metric[1][sigma] <= (3'(sigma) == start_state[1]) ? 16'd0 : 16'd16384;
      end else if (normalise_on && normalise_count[3] && normalise_count[2:0] == 3'(sigma)) begin
        metric[normalise_half][sigma] <= normalise_difference[15:0];
      end
    end
  end

endmodule
