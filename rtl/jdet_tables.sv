// Hypothesis tables of one burst, next to the lanes.
// The newest-tap table T_0 and the interferer table C_k[m] are held in flops as shift chains on
// their own gated clocks, so the storage needs neither write enables nor reset. A small multiplier
// computes a wanted-tap entry a cycle: during the load it fills T_0, and during the trellis it
// answers the base engine's requests for the older-tap terms T_1..T_4, which are never stored.
// The interferer entries come from a bit-serial complex multiplier whose exact products are turned
// by the four multiples of pi/2 before rounding.
module jdet_tables (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic         mod,
  input  logic [255:0] taps,
  output logic         loaded,
  input  logic         lookup_enable,
  input  logic [7:0]   older_index,
  output logic [27:0]  older_term,
  input  logic [5:0]   inter_index,
  output logic [27:0]  inter_term,
  input  logic [2:0]   new_member,
  output logic [111:0] lane_tnew
);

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

  // Sum of three operands and a carry through one carry-save row
  function automatic logic [31:0] add3(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                                       input logic carry_in);
    logic [30:0] majority;
    majority = (a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]);
    return prefix_add(a ^ b ^ c, {majority, 1'b0}, carry_in);
  endfunction

  function automatic logic [13:0] clip14(input logic [17:0] value);
    if (value[17:13] == 5'b00000 || value[17:13] == 5'b11111) begin
      return value[13:0];
    end else begin
      return value[17] ? 14'h2000 : 14'h1fff;
    end
  endfunction

  // Points by {mod, u}, six bits each: sign and magnitude code of a, then of b. The code is 0,
  // 1, 2 or 3 for a magnitude of 0, 1, 3 or 5, and unused 16QAM indices hold the point 0.
  localparam logic [383:0] POINT =
    384'h2f3649c5e3b64eb469e56bbe68ac9d3753f74aae95b7d5ef0000002713b60000004695ae0000002b23750000004aa56d;

  // Bits of 16384 (cos 0, sin 0 left out), 15137, 6270 and 11585, the interferer products P_1 to
  // P_3 being g (COS1 + j SIN1), g (DIAG + j DIAG) and g (SIN1 + j COS1)
  localparam logic [14:0] COS1 = 15'd15137;
  localparam logic [14:0] SIN1 = 15'd6270;
  localparam logic [14:0] DIAG = 15'd11585;

  // Magnitude code times a tap component (0, v, 3v or 5v)
  function automatic logic [18:0] times(input logic [15:0] value, input logic [1:0] code);
    logic [31:0] wide;
    logic [31:0] extra;
    wide = (code == 2'd0) ? 32'd0 : 32'(signed'(value));
    case (code)
      2'd2:    extra = wide << 1;
      2'd3:    extra = wide << 2;
      default: extra = 32'd0;
    endcase
    return 19'(prefix_add(wide, extra, 1'b0));
  endfunction

  logic loading;
  logic unit_on;
  logic [4:0] wanted_count;
  logic wanted_stage;
  logic wanted_push;
  logic wanted_done;
  logic inter_done;
  logic iterate_on;
  logic iterate_first;
  logic [1:0] iterate_product;
  logic [3:0] iterate_bit;
  logic [14:0] cos_bits;
  logic [14:0] sin_bits;
  logic emit_on;
  logic [1:0] emit_product;
  logic [1:0] emit_turn;
  logic [1:0] inter_tap;
  logic control_clk;
  logic unit_clk;
  logic wanted_clk;
  logic inter_clk;
  logic read_clk;

  // Clock gates
  jdet_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (load | loading | loaded),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  jdet_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (loading | lookup_enable),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  jdet_clock_gate u_wanted_gate (
    .clk     (clk),
    .enable  (wanted_push),
    .scan_en (scan_en),
    .gclk    (wanted_clk)
  );

  jdet_clock_gate u_inter_gate (
    .clk     (clk),
    .enable  (emit_on),
    .scan_en (scan_en),
    .gclk    (inter_clk)
  );

  jdet_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (lookup_enable),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // Load sequencing
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      loaded <= 1'b0;
      unit_on <= 1'b0;
      wanted_count <= 5'd0;
      wanted_stage <= 1'b0;
      wanted_push <= 1'b0;
      wanted_done <= 1'b0;
      inter_done <= 1'b0;
      iterate_on <= 1'b0;
      iterate_first <= 1'b1;
      iterate_product <= 2'd1;
      iterate_bit <= 4'd14;
      cos_bits <= COS1;
      sin_bits <= SIN1;
      emit_on <= 1'b0;
      emit_product <= 2'd0;
      emit_turn <= 2'd0;
      inter_tap <= 2'd0;
    end else if (load) begin
      loading <= 1'b1;
      loaded <= 1'b0;
      unit_on <= 1'b1;
      wanted_count <= 5'd0;
      wanted_stage <= 1'b0;
      wanted_push <= 1'b0;
      wanted_done <= 1'b0;
      inter_done <= 1'b0;
      iterate_on <= 1'b1;
      iterate_first <= 1'b1;
      iterate_product <= 2'd1;
      iterate_bit <= 4'd14;
      cos_bits <= COS1;
      sin_bits <= SIN1;
      emit_on <= 1'b1;
      emit_product <= 2'd0;
      emit_turn <= 2'd0;
      inter_tap <= 2'd0;
    end else begin
      loaded <= 1'b0;

      // T_0, one entry a cycle through the two unit stages
      wanted_stage <= unit_on;
      wanted_push <= wanted_stage;
      if (unit_on) begin
        wanted_count <= wanted_count + 5'd1;
        unit_on <= wanted_count != 5'd31;
      end
      if (wanted_push && !wanted_stage) begin
        wanted_done <= 1'b1;
      end

      // interferer products, fifteen multiplier bits each, most significant first
      if (iterate_on) begin
        iterate_bit <= iterate_bit - 4'd1;
        iterate_first <= iterate_bit == 4'd0;
        cos_bits <= cos_bits << 1;
        sin_bits <= sin_bits << 1;
        if (iterate_bit == 4'd0) begin
          iterate_bit <= 4'd14;
          iterate_product <= iterate_product + 2'd1;
          cos_bits <= (iterate_product == 2'd1) ? DIAG : SIN1;
          sin_bits <= (iterate_product == 2'd1) ? DIAG : COS1;
          if (iterate_product == 2'd3) begin
            iterate_on <= 1'b0;
          end
        end
      end

      // four turns of each product
      if (emit_on) begin
        emit_turn <= emit_turn + 2'd1;
        if (emit_turn == 2'd3) begin
          emit_on <= 1'b0;
          if (emit_product == 2'd3) begin
            if (inter_tap == 2'd2) begin
              inter_done <= 1'b1;
            end else begin
              inter_tap <= inter_tap + 2'd1;
              iterate_on <= 1'b1;
              iterate_first <= 1'b1;
              iterate_product <= 2'd1;
              iterate_bit <= 4'd14;
              cos_bits <= COS1;
              sin_bits <= SIN1;
              emit_on <= 1'b1;
              emit_product <= 2'd0;
            end
          end
        end
      end
      if (iterate_on && iterate_bit == 4'd0) begin
        emit_on <= 1'b1;
        emit_product <= iterate_product;
        emit_turn <= 2'd0;
      end

      if (loading && wanted_done && inter_done) begin
        loading <= 1'b0;
        loaded <= 1'b1;
      end
    end
  end

  // Wanted multiplier, shared by the load and the base engine's requests
  logic [7:0] unit_index;
  logic [31:0] unit_tap;
  logic [5:0] unit_point;
  logic [18:0] a_re;
  logic [18:0] b_im;
  logic [18:0] b_re;
  logic [18:0] a_im;
  logic negative_a;
  logic negative_b;
  logic [17:0] sum_re;
  logic [17:0] sum_im;
  logic [27:0] wanted_entry;

  assign unit_index = loading ? {3'd0, wanted_count} : older_index;
  assign unit_tap = taps[32 * unit_index[7:5] +: 32];
  assign unit_point = POINT[6 * {mod, unit_index[4:0]} +: 6];

  always_ff @(posedge unit_clk) begin
    a_re <= times(unit_tap[15:0], unit_point[4:3]);
    b_im <= times(unit_tap[31:16], unit_point[1:0]);
    b_re <= times(unit_tap[15:0], unit_point[1:0]);
    a_im <= times(unit_tap[31:16], unit_point[4:3]);
    negative_a <= unit_point[5];
    negative_b <= unit_point[2];
  end

  // re = a hr - b hi + 8 and im = b hr + a hi + 8, with each sign folded into an inversion
  // and a carry
  assign sum_re = 18'(add3(32'(signed'(a_re)) ^ {32{negative_a}}, 32'(signed'(b_im)) ^ {32{!negative_b}},
                           {28'd0, 3'd4, negative_a}, !negative_b) >> 4);
  assign sum_im = 18'(add3(32'(signed'(b_re)) ^ {32{negative_b}}, 32'(signed'(a_im)) ^ {32{negative_a}},
                           {28'd0, 3'd4, negative_b}, negative_a) >> 4);

  always_ff @(posedge unit_clk) begin
    wanted_entry <= {clip14(sum_im), clip14(sum_re)};
  end

  assign older_term = wanted_entry;

  // Interferer multiplier
  logic [31:0] inter_tap_value;
  logic [15:0] inter_re;
  logic [15:0] inter_im;
  logic cos_bit;
  logic sin_bit;
  logic [30:0] acc_re;
  logic [30:0] acc_im;
  logic [30:0] next_re;
  logic [30:0] next_im;
  logic [30:0] product_re;
  logic [30:0] product_im;

  assign inter_tap_value = taps[160 + 32 * inter_tap +: 32];
  assign inter_re = inter_tap_value[15:0];
  assign inter_im = inter_tap_value[31:16];

  assign cos_bit = cos_bits[14];
  assign sin_bit = sin_bits[14];

  // acc_re = 2 acc_re + cos gr - sin gi and acc_im = 2 acc_im + sin gr + cos gi
  always_comb begin
    logic [31:0] doubled_re;
    logic [31:0] doubled_im;
    logic [31:0] gr;
    logic [31:0] gi;
    doubled_re = iterate_first ? 32'd0 : {acc_re, 1'b0};
    doubled_im = iterate_first ? 32'd0 : {acc_im, 1'b0};
    gr = 32'(signed'(inter_re));
    gi = 32'(signed'(inter_im));
    next_re = 31'(add3(doubled_re, cos_bit ? gr : 32'd0, sin_bit ? ~gi : 32'd0, sin_bit));
    next_im = 31'(add3(doubled_im, sin_bit ? gr : 32'd0, cos_bit ? gi : 32'd0, 1'b0));
  end

  always_ff @(posedge control_clk) begin
    if (iterate_on) begin
      acc_re <= next_re;
      acc_im <= next_im;
      if (iterate_bit == 4'd0) begin
        product_re <= next_re;
        product_im <= next_im;
      end
    end
  end

  // Turned and rounded interferer entry, (v + 2^17) >> 18 of v or of its negation
  logic [30:0] source_re;
  logic [30:0] source_im;
  logic [30:0] turned_re;
  logic [30:0] turned_im;
  logic negate_re;
  logic negate_im;
  logic [17:0] rounded_re;
  logic [17:0] rounded_im;
  logic [27:0] inter_entry;

  assign source_re = (emit_product == 2'd0) ? (31'(signed'(inter_re)) << 14) : product_re;
  assign source_im = (emit_product == 2'd0) ? (31'(signed'(inter_im)) << 14) : product_im;

  // Turn j^i of the product: i = 1 gives (-im, re), i = 2 (-re, -im), i = 3 (im, -re)
  assign turned_re = emit_turn[0] ? source_im : source_re;
  assign turned_im = emit_turn[0] ? source_re : source_im;
  assign negate_re = emit_turn[0] ^ emit_turn[1];
  assign negate_im = emit_turn[1];

  assign rounded_re = 18'(signed'(prefix_add(32'(signed'(turned_re)) ^ {32{negate_re}}, 32'h00020000,
                                             negate_re)) >>> 18);
  assign rounded_im = 18'(signed'(prefix_add(32'(signed'(turned_im)) ^ {32{negate_im}}, 32'h00020000,
                                             negate_im)) >>> 18);
  assign inter_entry = {clip14(rounded_im), clip14(rounded_re)};

  // Table storage
  logic [27:0] wanted_chain [32];
  logic [27:0] inter_chain [48];

  // Entry T_0[u] ends at index u because the chain shifts toward index 0.
  always_ff @(posedge wanted_clk) begin
    for (int i = 0; i < 31; i++) begin
      wanted_chain[i] <= wanted_chain[i + 1];
    end
    wanted_chain[31] <= wanted_entry;
  end

  // Entry C_k[4i + r] ends at index 16k + 4r + i.
  always_ff @(posedge inter_clk) begin
    for (int i = 0; i < 47; i++) begin
      inter_chain[i] <= inter_chain[i + 1];
    end
    inter_chain[47] <= inter_entry;
  end

  // Lookup registers
  always_ff @(posedge read_clk) begin
    inter_term <= inter_chain[{inter_index[5:4], inter_index[1:0], inter_index[3:2]}];
    for (int q = 0; q < 4; q++) begin
      lane_tnew[28 * q +: 28] <= wanted_chain[{2'(q), new_member}];
    end
  end

endmodule
