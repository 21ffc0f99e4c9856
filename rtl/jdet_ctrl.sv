// Burst sequencing, descriptor queue, burst buffer ownership and status counters.
// Each burst owns one of three descriptors from its first sample until its frame's last word
// has left, and the descriptor moves through the stages waiting, processed, traced and sent.
// One sequencer runs estimation, table loading and the trellis on the oldest waiting burst,
// and a second runs traceback into the output buffer. Every descriptor carries its release
// stamp and its own due flags, so the output stage knows a late frame even behind another.
module jdet_ctrl (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         enable,

  // Intake
  input  logic         open_load,
  input  logic [11:0]  open_header,
  input  logic [10:0]  open_config,
  input  logic         commit,
  input  logic         filled,
  input  logic [1:0]   dropped,
  input  logic         burst_open,
  output logic         start_ok,
  output logic         start_ok_next,
  output logic         hold_last,
  output logic         buffer_select,
  input  logic         wr_we,
  input  logic         wr_select,
  input  logic [7:0]   wr_addr,

  // Burst buffers
  output logic [1:0]   bb_ce,
  output logic [1:0]   bb_we,
  output logic [15:0]  bb_addr,
  input  logic [63:0]  bb_rdata,
  output logic [31:0]  proc_rdata,

  // Estimator, tables and trellis
  output logic         est_start,
  input  logic         est_done,
  input  logic         est_rd_en,
  input  logic [7:0]   est_rd_addr,
  output logic         tab_load,
  input  logic         tab_loaded,
  output logic         acs_start,
  input  logic         acs_done,
  input  logic         acs_rd_en,
  input  logic [7:0]   acs_rd_addr,
  output logic         proc_mod,
  output logic [2:0]   proc_tsc,
  output logic [2:0]   proc_itsc,
  output logic [3:0]   proc_in_shift,
  output logic [3:0]   proc_bm_shift,
  output logic [2:0]   proc_so_shift,
  output logic         proc_parity,

  // Traceback
  output logic         tb_start,
  input  logic         tb_done,
  output logic         tb_mod,
  output logic         tb_parity,
  output logic [2:0]   tb_tsc,
  output logic [2:0]   tb_itsc,

  // Output stage
  output logic         out_ready,
  output logic [7:0]   out_header,
  output logic         out_mod,
  output logic         out_overdue,
  input  logic         ob_released,
  input  logic         frame_sent,
  input  logic         frame_late,

  // Status
  output logic [4:0]   status,
  output logic [15:0]  frames,
  output logic [15:0]  drops,
  output logic [15:0]  lates,
  output logic [31:0]  proc_cycles,
  output logic [15:0]  accepted
);

  typedef enum logic [2:0] {
    FREE,
    WAITING,
    PROCESSED,
    TRACED,
    SENT
  } stage_t;

  typedef enum logic [2:0] {
    P_IDLE,
    P_EST,
    P_TABLES,
    P_WAIT,
    P_TRELLIS
  } proc_state_t;

  // The header leaves 11,000 cycles after the last sample's handshake at edge k. The stamp is
  // the count in cycle k + 2, the due flag rises in cycle k + 10,997 and the output stage
  // needs three cycles from its decision to the port.
  localparam logic [15:0] RELEASE_LEAD = 16'd10994;

  function automatic logic [1:0] ring_next(input logic [1:0] pointer);
    return pointer == 2'd2 ? 2'd0 : pointer + 2'd1;
  endfunction

  // Descriptors
  stage_t      stage [3];
  logic [11:0] header [3];
  logic [10:0] settings [3];
  logic [15:0] stamp [3];
  logic        parity [3];
  logic        buffer [3];
  logic [3:0]  due [3];

  logic [1:0]  head;
  logic [1:0]  tail;
  logic [1:0]  proc_pointer;
  logic [1:0]  trace_pointer;
  logic [1:0]  out_pointer;
  logic [1:0]  used;
  logic        sequence_bit;
  logic [1:0]  buffer_busy;
  logic        fill_pending;
  logic        ob_free;
  logic        proc_buffer;

  proc_state_t proc_state;
  logic        trace_running;

  logic [15:0] cycle_count;
  logic [15:0] due_count;

  logic        proc_start;
  logic        trellis_start;
  logic        trace_start;
  logic [1:0]  backlog;

  // Free-running counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 16'd0;
      due_count <= 16'd0 - RELEASE_LEAD;
    end else begin
      cycle_count <= cycle_count + 16'd1;
      due_count <= due_count + 16'd1;
    end
  end

  // Sequencing conditions
  always_comb begin
    backlog = 2'd0;
    for (int e = 0; e < 3; e++) begin
      if (stage[e] == PROCESSED) begin
        backlog = backlog + 2'd1;
      end
    end
  end

  assign proc_start = proc_state == P_IDLE && stage[proc_pointer] == WAITING && !fill_pending;
  assign trellis_start = proc_state == P_WAIT && backlog < 2'd2;
  assign trace_start = !trace_running && stage[trace_pointer] == PROCESSED && ob_free;

  // Descriptor contents
  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      if (open_load && tail == 2'(e)) begin
        header[e] <= open_header;
        settings[e] <= open_config;
      end
      if (commit && tail == 2'(e)) begin
        stamp[e] <= cycle_count;
        parity[e] <= sequence_bit;
        buffer[e] <= buffer_select;
      end
    end
  end

  // Descriptor stages and due flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 3; e++) begin
        stage[e] <= FREE;
        due[e] <= 4'd0;
      end
    end else begin
      for (int e = 0; e < 3; e++) begin
        if (commit && tail == 2'(e)) begin
          stage[e] <= WAITING;
        end
        if (proc_state == P_TRELLIS && acs_done && proc_pointer == 2'(e)) begin
          stage[e] <= PROCESSED;
        end
        if (trace_running && tb_done && trace_pointer == 2'(e)) begin
          stage[e] <= TRACED;
        end
        if (ob_released && out_pointer == 2'(e)) begin
          stage[e] <= SENT;
        end
        if (frame_sent && head == 2'(e)) begin
          stage[e] <= FREE;
        end

        if (commit && tail == 2'(e)) begin
          due[e] <= 4'd0;
        end else if (stage[e] != FREE) begin
          due[e] <= {due[e][2:0], due[e][0] | (due_count == stamp[e])};
        end
      end
    end
  end

  // Pointers and ownership
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      proc_pointer <= 2'd0;
      trace_pointer <= 2'd0;
      out_pointer <= 2'd0;
      used <= 2'd0;
      sequence_bit <= 1'b0;
      buffer_select <= 1'b0;
      buffer_busy <= 2'b00;
      fill_pending <= 1'b0;
      ob_free <= 1'b1;
    end else begin
      if (commit) begin
        tail <= ring_next(tail);
        sequence_bit <= !sequence_bit;
        buffer_select <= !buffer_select;
        buffer_busy[buffer_select] <= 1'b1;
        fill_pending <= 1'b1;
      end else if (filled) begin
        fill_pending <= 1'b0;
      end
      used <= used + {1'b0, commit} - {1'b0, frame_sent};
      if (frame_sent) begin
        head <= ring_next(head);
      end
      if (proc_state == P_TRELLIS && acs_done) begin
        proc_pointer <= ring_next(proc_pointer);
        buffer_busy[proc_buffer] <= 1'b0;
      end
      if (trace_running && tb_done) begin
        trace_pointer <= ring_next(trace_pointer);
      end
      if (trace_start) begin
        ob_free <= 1'b0;
      end else if (ob_released) begin
        ob_free <= 1'b1;
      end
      if (ob_released) begin
        out_pointer <= ring_next(out_pointer);
      end
    end
  end

  assign start_ok = enable && used != 2'd3 && !buffer_busy[buffer_select];
  assign start_ok_next = enable && used < 2'd2 && !buffer_busy[!buffer_select];
  assign hold_last = |buffer_busy;

  // Processing sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proc_state <= P_IDLE;
      proc_buffer <= 1'b0;
      est_start <= 1'b0;
      tab_load <= 1'b0;
      acs_start <= 1'b0;
    end else begin
      est_start <= proc_start;
      tab_load <= proc_state == P_EST && est_done;
      acs_start <= trellis_start;
      case (proc_state)
        P_IDLE: begin
          if (proc_start) begin
            proc_state <= P_EST;
            proc_buffer <= buffer[proc_pointer];
          end
        end
        P_EST: begin
          if (est_done) begin
            proc_state <= P_TABLES;
          end
        end
        P_TABLES: begin
          if (tab_loaded) begin
            proc_state <= P_WAIT;
          end
        end
        P_WAIT: begin
          if (trellis_start) begin
            proc_state <= P_TRELLIS;
          end
        end
        default: begin
          if (acs_done) begin
            proc_state <= P_IDLE;
          end
        end
      endcase
    end
  end

  assign proc_mod = header[proc_pointer][5];
  assign proc_tsc = header[proc_pointer][8:6];
  assign proc_itsc = header[proc_pointer][11:9];
  assign proc_in_shift = settings[proc_pointer][3:0];
  assign proc_bm_shift = settings[proc_pointer][7:4];
  assign proc_so_shift = settings[proc_pointer][10:8];
  assign proc_parity = parity[proc_pointer];

  // Traceback sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_running <= 1'b0;
      tb_start <= 1'b0;
    end else begin
      tb_start <= trace_start;
      if (trace_start) begin
        trace_running <= 1'b1;
      end else if (tb_done) begin
        trace_running <= 1'b0;
      end
    end
  end

  assign tb_mod = header[trace_pointer][5];
  assign tb_parity = parity[trace_pointer];
  assign tb_tsc = header[trace_pointer][8:6];
  assign tb_itsc = header[trace_pointer][11:9];

  // Output stage view of the frame in the output buffer
  assign out_ready = stage[out_pointer] == TRACED && due[out_pointer][0];
  assign out_header = {2'b00, header[out_pointer][5:0]};
  assign out_mod = header[out_pointer][5];
  assign out_overdue = due[out_pointer][3];

  // Burst buffer ports: the intake writes its own buffer, the estimator or trellis reads the other
  logic       rd_en;
  logic [7:0] rd_addr;

  assign rd_en = est_rd_en | acs_rd_en;
  assign rd_addr = est_rd_en ? est_rd_addr : acs_rd_addr;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bb_we[b] = wr_we && wr_select == 1'(b);
      bb_ce[b] = bb_we[b] || (rd_en && proc_buffer == 1'(b));
      bb_addr[8 * b +: 8] = bb_we[b] ? wr_addr : rd_addr;
    end
  end

  assign proc_rdata = proc_buffer ? bb_rdata[63:32] : bb_rdata[31:0];

  // Processing time, measured two cycles late on both ends
  logic [1:0]  done_delay;
  logic [1:0]  done_entry [2];
  logic        proc_compare;
  logic [15:0] proc_latest;
  logic [15:0] proc_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_delay <= 2'b00;
      proc_compare <= 1'b0;
      proc_latest <= 16'd0;
      proc_max <= 16'd0;
    end else begin
      done_delay <= {done_delay[0], trace_running & tb_done};
      proc_compare <= done_delay[1];
      if (done_delay[1]) begin
        proc_latest <= cycle_count - stamp[done_entry[1]];
      end
      if (proc_compare && proc_latest > proc_max) begin
        proc_max <= proc_latest;
      end
    end
  end

  always_ff @(posedge clk) begin
    done_entry[0] <= trace_pointer;
    done_entry[1] <= done_entry[0];
  end

  assign proc_cycles = {proc_max, proc_latest};

  // Status counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= 16'd0;
      drops <= 16'd0;
      lates <= 16'd0;
      accepted <= 16'd0;
    end else begin
      if (frame_sent) begin
        frames <= frames + 16'd1;
      end
      if (dropped != 2'd0) begin
        drops <= drops + {14'd0, dropped};
      end
      if (frame_sent && frame_late) begin
        lates <= lates + 16'd1;
      end
      if (commit) begin
        accepted <= accepted + 16'd1;
      end
    end
  end

  logic [1:0] in_use;

  assign in_use = used + {1'b0, burst_open};
  assign status = {burst_open, in_use, proc_state != P_IDLE || trace_running, enable};

endmodule
