// One trellis lane: branch metric of one hypothesis a cycle for one next state.
// The lane subtracts the newest-tap term from the predecessor's base value, reduces the partial
// products of both squares to two rows in one carry-save tree, adds the two rows, and scales the
// sum, in four registered stages.
module jdet_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [3:0]  bm_shift,
  input  logic [33:0] base,
  input  logic [27:0] tnew,
  output logic [11:0] bm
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

  function automatic logic [12:0] error(input logic [16:0] value, input logic [13:0] term);
    logic [17:0] difference;
    difference = 18'(prefix_add(32'(signed'(value)), ~32'(signed'(term)), 1'b1));
    if (difference[17:12] == 6'b000000 || difference[17:12] == 6'b111111) begin
      return difference[12:0];
    end else begin
      return difference[17] ? 13'h1000 : 13'h0fff;
    end
  endfunction

  // Partial products of a square. We square the one's complement y of a negative e, which
  // fits 12 bits, and add the row 2y + 1, so no carry chain comes before the tree.
  function automatic logic [25:0] square_row(input logic [12:0] e, input int i);
    logic [11:0] y;
    y = e[11:0] ^ {12{e[12]}};
    if (i == 12) begin
      return e[12] ? {13'd0, y, 1'b1} : 26'd0;
    end else begin
      return y[i] ? ((26'(y >> (i + 1)) << (2 * i + 2)) | (26'd1 << (2 * i))) : 26'd0;
    end
  endfunction

  localparam int ROWS = 26;
  localparam int DEPTH = 7;
  localparam int COUNT [DEPTH + 1] = '{26, 18, 12, 8, 6, 4, 3, 2};

  logic lane_clk;
  logic [12:0] error_re;
  logic [12:0] error_im;
  logic [25:0] product [ROWS];
  logic [25:0] sum_row;
  logic [25:0] carry_row;
  logic [25:0] energy;
  logic [25:0] scaled;

  jdet_clock_gate u_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  // Error
  always_ff @(posedge lane_clk) begin
    error_re <= error(base[16:0], tnew[13:0]);
    error_im <= error(base[33:17], tnew[27:14]);
  end

  // Carry-save tree over both squares
  for (genvar i = 0; i < 13; i++) begin : g_rows
    assign product[i] = square_row(error_re, i);
    assign product[13 + i] = square_row(error_im, i);
  end

  for (genvar level = 0; level < DEPTH; level++) begin : g_level
    localparam int GROUPS = COUNT[level] / 3;
    logic [25:0] source [COUNT[level]];
    logic [25:0] row [COUNT[level + 1]];

    if (level == 0) begin : g_first
      assign source = product;
    end else begin : g_next
      assign source = g_level[level - 1].row;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [25:0] a;
      logic [25:0] b;
      logic [25:0] c;
      logic [24:0] majority;

      assign a = source[3 * g];
      assign b = source[3 * g + 1];
      assign c = source[3 * g + 2];
      assign majority = (a[24:0] & b[24:0]) | (a[24:0] & c[24:0]) | (b[24:0] & c[24:0]);
      assign row[2 * g] = a ^ b ^ c;
      assign row[2 * g + 1] = {majority, 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < COUNT[level]; r++) begin : g_pass
      assign row[r - GROUPS] = source[r];
    end
  end

  always_ff @(posedge lane_clk) begin
    sum_row <= g_level[DEPTH - 1].row[0];
    carry_row <= g_level[DEPTH - 1].row[1];
  end

  // Energy
  always_ff @(posedge lane_clk) begin
    energy <= 26'(prefix_add({6'd0, sum_row}, {6'd0, carry_row}, 1'b0));
  end

  // Scaled metric
  assign scaled = energy >> bm_shift;

  always_ff @(posedge lane_clk) begin
    bm <= (|scaled[25:12]) ? 12'hfff : scaled[11:0];
  end

endmodule
