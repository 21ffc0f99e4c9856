// Sample port intake: port registers, framing checks and burst buffer writes.
// Every input is registered at the port and the framing rules act on the sample one cycle
// later. Two 48-bit samples become three buffer words, which a short queue writes one a cycle
// into the intake's burst buffer. smp_ready is picked by a small mux on the port signals from
// values prepared out of the registered state, so it follows a handshake in the next cycle.
module jdet_intake (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic        smp_last,
  input  logic [23:0] smp_i,
  input  logic [23:0] smp_q,
  input  logic [1:0]  smp_carrier,
  input  logic [2:0]  smp_slot,
  input  logic        smp_mod,
  input  logic [2:0]  smp_tsc,
  input  logic [2:0]  smp_itsc,
  output logic        smp_ready,

  input  logic [10:0] config_copy,
  input  logic        start_ok,
  input  logic        start_ok_next,
  input  logic        hold_last,
  input  logic        buffer_select,

  output logic        open_load,
  output logic [11:0] open_header,
  output logic [10:0] open_config,
  output logic        commit,
  output logic        filled,
  output logic [1:0]  dropped,
  output logic        burst_open,

  output logic        bb_we,
  output logic        bb_select,
  output logic [7:0]  bb_addr,
  output logic [31:0] bb_wdata
);

  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    ORPHAN,
    DISCARD
  } mode_t;

  // Port registers
  logic        take;
  logic        in_first;
  logic        in_last;
  logic [23:0] in_i;
  logic [23:0] in_q;
  logic [11:0] in_header;
  logic [10:0] in_config;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
    end else begin
      take <= smp_valid & smp_ready;
      in_first <= smp_first;
      in_last <= smp_last;
    end
  end

  always_ff @(posedge clk) begin
    in_i <= smp_i;
    in_q <= smp_q;
    in_header <= {smp_itsc, smp_tsc, smp_mod, smp_slot, smp_carrier};
    in_config <= config_copy;
  end

  // Framing of the sample in hand
  mode_t      mode;
  mode_t      mode_next;
  logic [7:0] count;
  logic [7:0] count_next;
  logic [1:0] phase;
  logic [1:0] phase_next;
  logic       reserved;
  logic       open_new;
  logic       commit_now;
  logic       drop_old;
  logic       drop_new;
  logic       push_even;
  logic       push_odd;

  assign reserved = in_header[11:9] == in_header[8:6];

  always_comb begin
    mode_next = mode;
    count_next = count;
    open_new = 1'b0;
    commit_now = 1'b0;
    drop_old = 1'b0;
    drop_new = 1'b0;
    push_even = 1'b0;
    push_odd = 1'b0;
    if (take) begin
      if (in_first) begin
        drop_old = mode == OPEN;
        if (in_last) begin
          drop_new = 1'b1;
          mode_next = IDLE;
        end else if (reserved) begin
          drop_new = 1'b1;
          mode_next = DISCARD;
        end else begin
          mode_next = OPEN;
          count_next = 8'd1;
          open_new = 1'b1;
          push_even = 1'b1;
        end
      end else begin
        case (mode)
          OPEN: begin
            if (count == 8'd147) begin
              if (in_last) begin
                commit_now = 1'b1;
                push_odd = 1'b1;
                mode_next = IDLE;
              end else begin
                drop_old = 1'b1;
                mode_next = DISCARD;
              end
            end else if (in_last) begin
              drop_old = 1'b1;
              mode_next = IDLE;
            end else begin
              count_next = count + 8'd1;
              push_even = !count[0];
              push_odd = count[0];
            end
          end
          IDLE: begin
            if (in_last) begin
              drop_new = 1'b1;
            end else begin
              mode_next = ORPHAN;
            end
          end
          ORPHAN: begin
            if (in_last) begin
              drop_new = 1'b1;
              mode_next = IDLE;
            end
          end
          default: begin
            if (in_last) begin
              mode_next = IDLE;
            end
          end
        endcase
      end
    end
  end

  // Phase of the next cycle in the one-in-three pattern, counted from the first sample
  always_comb begin
    if (open_new) begin
      phase_next = 2'd2;
    end else if (phase == 2'd2) begin
      phase_next = 2'd0;
    end else begin
      phase_next = phase + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= IDLE;
      count <= 8'd0;
      phase <= 2'd0;
      commit <= 1'b0;
      open_load <= 1'b0;
      dropped <= 2'd0;
    end else begin
      mode <= mode_next;
      count <= count_next;
      phase <= phase_next;
      commit <= commit_now;
      open_load <= open_new;
      dropped <= {1'b0, drop_old} + {1'b0, drop_new};
    end
  end

  always_ff @(posedge clk) begin
    if (open_new) begin
      open_header <= in_header;
      open_config <= in_config;
    end
  end

  assign burst_open = mode == OPEN;

  // Ready for the next cycle
  logic available;
  logic grid_open;
  logic ready_none;
  logic ready_more;
  logic ready_more_last;
  logic port_reserved;
  logic ready_next;

  // A committed burst reaches the descriptor count two cycles after its handshake.
  assign available = (commit_now | commit) ? start_ok_next : start_ok;
  assign grid_open = phase_next != 2'd0;

  always_comb begin
    if (mode_next == OPEN) begin
      ready_none = grid_open & !(count_next == 8'd147 & hold_last);
      if (count_next == 8'd147) begin
        ready_more = available;
        ready_more_last = start_ok_next;
      end else begin
        ready_more = grid_open & !(count_next == 8'd146 & hold_last);
        ready_more_last = available;
      end
    end else begin
      ready_none = available;
      ready_more = available;
      ready_more_last = available;
    end
  end

  assign port_reserved = smp_itsc == smp_tsc;

  always_comb begin
    if (!(smp_valid & smp_ready)) begin
      ready_next = ready_none;
    end else if (smp_first) begin
      ready_next = (smp_last | port_reserved) ? available : 1'b1;
    end else if (smp_last) begin
      ready_next = ready_more_last;
    end else begin
      ready_next = ready_more;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= ready_next;
    end
  end

  // Buffer words
  logic [15:0] q_high;
  logic [7:0]  word_addr;
  logic [31:0] word_even;
  logic [31:0] word_odd_low;
  logic [31:0] word_odd_high;

  assign word_even = {in_q[7:0], in_i};
  assign word_odd_low = {in_i[15:0], q_high};
  assign word_odd_high = {in_q, in_i[23:16]};

  always_ff @(posedge clk) begin
    if (push_even) begin
      q_high <= in_q[23:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_addr <= 8'd0;
    end else if (open_new) begin
      word_addr <= 8'd1;
    end else if (push_even) begin
      word_addr <= word_addr + 8'd1;
    end else if (push_odd) begin
      word_addr <= word_addr + 8'd2;
    end
  end

  // Write queue, head in entry 0: {final, select, address, word}. A new burst flushes the
  // words of a dropped one, which sit behind any words of the committed burst before it.
  localparam int DEPTH = 4;

  logic [41:0] queue [DEPTH];
  logic [41:0] shifted [DEPTH];
  logic [41:0] queue_next [DEPTH];
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic        pop;
  logic [2:0]  base;
  logic [2:0]  keep;
  logic [7:0]  push_addr;
  logic        push_select;

  assign pop = queue_count != 3'd0;
  assign base = queue_count - {2'd0, pop};
  assign push_addr = open_new ? 8'd0 : word_addr;

  // The buffer select turns over one cycle after a commit, and a new burst may start in that cycle.
  assign push_select = commit ? !buffer_select : buffer_select;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      if (pop && e + 1 < DEPTH) begin
        shifted[e] = queue[e + 1];
      end else begin
        shifted[e] = queue[e];
      end
    end
  end

  always_comb begin
    keep = base;
    if (open_new) begin
      for (int e = DEPTH - 1; e >= 0; e--) begin
        if (3'(e) < base && shifted[e][40] == push_select) begin
          keep = 3'(e);
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      queue_next[e] = shifted[e];
    end
    if (push_even) begin
      queue_next[keep[1:0]] = {1'b0, push_select, push_addr, word_even};
    end
    if (push_odd) begin
      queue_next[keep[1:0]] = {1'b0, push_select, push_addr, word_odd_low};
      queue_next[keep[1:0] + 2'd1] = {commit_now, push_select, push_addr + 8'd1, word_odd_high};
    end
  end

  always_comb begin
    queue_count_next = keep;
    if (push_even) begin
      queue_count_next = keep + 3'd1;
    end
    if (push_odd) begin
      queue_count_next = keep + 3'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      queue[e] <= queue_next[e];
    end
  end

  assign bb_we = pop;
  assign bb_select = queue[0][40];
  assign bb_addr = queue[0][39:32];
  assign bb_wdata = queue[0][31:0];
  assign filled = pop & queue[0][41];

endmodule
