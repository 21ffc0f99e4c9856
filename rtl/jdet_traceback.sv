// Traceback of both half-bursts and soft output into the output buffer.
// Each half is traced from its known final state at t = 60 down to t = 0, one survivor and
// metric-difference word pair a read, and since the read address never depends on data, only the
// byte select of the next word waits for the state captured from the last one. Data symbols
// become soft bytes written with byte masks, two writes for a 32QAM symbol, which spans two words.
// The unit also owns the port of the survivor and metric-difference banks, where a decision write
// from the trellis always wins and the traceback read waits.
module jdet_traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        mod,
  input  logic        parity,
  input  logic [2:0]  tsc,
  input  logic [2:0]  itsc,
  output logic        done,
  input  logic        dec_we,
  input  logic [7:0]  dec_addr,
  input  logic [63:0] sv_wdata,
  input  logic [63:0] md_wdata,
  output logic        mem_ce,
  output logic        mem_we,
  output logic [7:0]  mem_addr,
  output logic [63:0] sv_din,
  output logic [63:0] md_din,
  input  logic [63:0] sv_dout,
  input  logic [63:0] md_dout,
  output logic        ob_we,
  output logic [7:0]  ob_addr,
  output logic [3:0]  ob_wmask,
  output logic [31:0] ob_wdata
);

  // Labels by {mod, u}, five bits each. The table is indexed with mod as well as the captured
  // decision bits so that synthesis cannot move their registers behind the lookup, which would
  // put the lookup on the half-cycle read path.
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

  localparam logic [319:0] LABEL =
    320'hf72b38a4e5ff692820c4de6ef6ac40d62ce628610000078d800000059d0400000709a10000051925;

  logic busy;
  logic tb_clk;

  jdet_clock_gate u_gate (
    .clk     (clk),
    .enable  (start | busy),
    .scan_en (scan_en),
    .gclk    (tb_clk)
  );

  // Read sequence
  logic reading;
  logic read_half;
  logic [5:0] read_t;
  logic read_hold;
  logic read_want;
  logic read_issue;
  logic read_last;

  assign read_want = reading && !read_hold;
  assign read_issue = read_want && !dec_we;
  assign read_last = read_half && read_t == 6'd0;

  // Bank port, the trellis write first
  assign mem_ce = dec_we || read_issue;
  assign mem_we = dec_we;
  assign mem_addr = dec_we ? dec_addr : {parity, read_half, read_t};
  assign sv_din = sv_wdata;
  assign md_din = md_wdata;

  // The cycle after a data read of 32QAM and the cycle after the left half's last read
  // are kept free: the first lets the two writes of a symbol drain, the second sets the
  // state to 0 before the right half starts.
  always_ff @(posedge tb_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_half <= 1'b0;
      read_t <= 6'd60;
      read_hold <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
      read_half <= 1'b0;
      read_t <= 6'd60;
      read_hold <= 1'b0;
    end else begin
      read_hold <= read_issue && ((mod && read_t <= 6'd57) || read_t == 6'd0);
      if (read_issue) begin
        read_t <= read_t - 6'd1;
        if (read_t == 6'd0) begin
          read_t <= 6'd60;
          read_half <= 1'b1;
          reading <= !read_last;
        end
      end
    end
  end

  // Capture of the traced state's byte
  logic captured;
  logic capture_half;
  logic [5:0] capture_t;
  logic clear;
  logic [2:0] state;
  logic [1:0] subset;
  logic [4:0] members;
  logic rival_low;
  logic [5:0] rel;
  logic symbol_valid;
  logic symbol_half;
  logic [5:0] symbol_t;

  always_ff @(posedge tb_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= 1'b0;
      symbol_valid <= 1'b0;
      clear <= 1'b0;
    end else begin
      captured <= read_issue;
      symbol_valid <= captured && capture_t <= 6'd57;
      clear <= captured && !capture_half && capture_t == 6'd0;
    end
  end

  always_ff @(posedge tb_clk) begin
    capture_half <= read_half;
    capture_t <= read_t;
    symbol_half <= capture_half;
    symbol_t <= capture_t;
  end

  // The left half ends on s[63] and beta[63], named by the code bits d[2] (TRAINING[23]) and
  // e[2] xor e[1], the right half on the tail in state 0.
  logic [2:0] left_final;

  assign left_final = {{2{TRAINING[tsc][23]}}, TRAINING[itsc][23] ^ TRAINING[itsc][24]};

  // Read data is valid for half a cycle only, so the state select is the only logic on it.
  always_ff @(posedge tb_clk) begin
    if (start) begin
      state <= left_final;
    end else if (clear) begin
      state <= 3'd0;
    end else if (captured) begin
      state <= sv_dout[8 * state + 5 +: 3];
    end
    if (captured) begin
      subset <= state[2:1];
      members <= sv_dout[8 * state +: 5];
      rival_low <= md_dout[8 * state + 7];
      rel <= md_dout[8 * state +: 6];
    end
  end

  // Soft bytes of a data symbol
  logic [4:0] symbol;
  logic [4:0] rival;
  logic [4:0] hard;
  logic [4:0] differ;
  logic [5:0] bit_rel [5];
  logic [9:0] position;
  logic [7:0] hard_window;
  logic [47:0] rel_window;
  logic [7:0] mask_window;
  logic [9:0] step;
  logic pending;
  logic [7:0] pending_addr;
  logic [3:0] pending_mask;
  logic [3:0] pending_hard;
  logic [23:0] pending_rel;

  function automatic logic [31:0] soft_word(input logic [3:0] bits, input logic [23:0] reliability);
    return {bits[3], 1'b0, reliability[23:18], bits[2], 1'b0, reliability[17:12],
            bits[1], 1'b0, reliability[11:6], bits[0], 1'b0, reliability[5:0]};
  endfunction

  // Survivor byte {p, m, r[2:1]}, metric byte {r[0], 0, rel}
  assign symbol = {subset, members[4:2]};
  assign rival = {subset, members[1:0], rival_low};

  // A label bit that the rival shares keeps reliability 63. Byte j of a symbol carries label
  // bit (width - 1 - j), most significant first.
  always_comb begin
    hard = LABEL[5 * {mod, symbol} +: 5];
    differ = hard ^ LABEL[5 * {mod, rival} +: 5];
    for (int k = 0; k < 5; k++) begin
      bit_rel[k] = differ[k] ? rel : 6'd63;
    end
    if (mod) begin
      hard_window = 8'({hard[0], hard[1], hard[2], hard[3], hard[4]}) << position[1:0];
      rel_window = 48'({bit_rel[0], bit_rel[1], bit_rel[2], bit_rel[3], bit_rel[4]})
                   << (6 * position[1:0]);
      mask_window = 8'b00011111 << position[1:0];
    end else begin
      hard_window = {4'd0, hard[0], hard[1], hard[2], hard[3]};
      rel_window = {24'd0, bit_rel[0], bit_rel[1], bit_rel[2], bit_rel[3]};
      mask_window = 8'b00001111;
    end
  end

  assign step = mod ? 10'd5 : 10'd4;

  // Symbols arrive backwards in time, so each half's bytes are written from its last symbol
  // (left n = 60 at byte 57 B, right n = 144 at byte 115 B) down.
  always_ff @(posedge tb_clk) begin
    if (start) begin
      position <= mod ? 10'd285 : 10'd228;
    end else if (symbol_valid) begin
      if (!symbol_half && symbol_t == 6'd0) begin
        position <= mod ? 10'd575 : 10'd460;
      end else begin
        position <= position - step;
      end
    end
  end

  always_ff @(posedge tb_clk or negedge rst_n) begin
    if (!rst_n) begin
      ob_we <= 1'b0;
      pending <= 1'b0;
    end else begin
      ob_we <= symbol_valid || pending;
      pending <= symbol_valid && mod;
    end
  end

  always_ff @(posedge tb_clk) begin
    if (symbol_valid) begin
      ob_addr <= position[9:2];
      ob_wmask <= mask_window[3:0];
      ob_wdata <= soft_word(hard_window[3:0], rel_window[23:0]);
      pending_addr <= position[9:2] + 8'd1;
      pending_mask <= mask_window[7:4];
      pending_hard <= hard_window[7:4];
      pending_rel <= rel_window[47:24];
    end else if (pending) begin
      ob_addr <= pending_addr;
      ob_wmask <= pending_mask;
      ob_wdata <= soft_word(pending_hard, pending_rel);
    end
  end

  // Completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && !reading && !captured && !symbol_valid && !pending && !ob_we && !start;
      if (start) begin
        busy <= 1'b1;
      end else if (busy && !reading && !captured && !symbol_valid && !pending && !ob_we) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
