// Result port: releases the frame in the output buffer and streams it with back-pressure.
// A frame starts when its descriptor is due and traced, with the header word first and then
// one buffer read a cycle. Read data lands in a three-word queue at the end of the cycle after
// the read, and the port registers load from that queue when they are empty or the decoder
// takes a word. Reads are issued only while the queue has room for all in flight, so res_ready
// reaches nothing but the port registers and the queue pointers.
module jdet_output (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        res_ready,
  output logic        res_valid,
  output logic        res_last,
  output logic [31:0] res_data,

  input  logic        frame_ready,
  input  logic [7:0]  frame_header,
  input  logic        frame_mod,
  input  logic        frame_overdue,
  output logic        ob_released,
  output logic        frame_sent,
  output logic        frame_late,

  output logic        ob_rd_en,
  output logic [7:0]  ob_addr,
  input  logic [31:0] ob_rdata
);

  // Issue
  logic       active;
  logic [7:0] word_index;
  logic       pending;
  logic       pending_header;
  logic       pending_last;
  logic [1:0] queue_count;
  logic       room;
  logic       issue_header;
  logic       read_last;

  assign room = {1'b0, queue_count} + {2'b00, pending} <= 3'd2;
  assign issue_header = !active && frame_ready && room;
  assign ob_rd_en = active && room;
  assign ob_addr = word_index;
  assign read_last = word_index == (frame_mod ? 8'd144 : 8'd115);
  assign ob_released = ob_rd_en && read_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      word_index <= 8'd0;
      pending <= 1'b0;
      pending_header <= 1'b0;
      pending_last <= 1'b0;
    end else begin
      pending <= issue_header | ob_rd_en;
      pending_header <= issue_header;
      pending_last <= ob_released;
      if (issue_header) begin
        active <= 1'b1;
        word_index <= 8'd0;
      end else if (ob_rd_en) begin
        word_index <= word_index + 8'd1;
        if (read_last) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Capture queue: {header, last, word}
  logic [33:0] queue [3];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [33:0] queue_head;
  logic        load;
  logic        pop;

  assign queue_head = queue[read_pointer];
  assign load = !res_valid || res_ready;
  assign pop = load && queue_count != 2'd0;

  always_ff @(posedge clk) begin
    if (pending) begin
      queue[write_pointer] <= {pending_header, pending_last, pending_header ? {24'd0, frame_header} : ob_rdata};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (pending) begin
        write_pointer <= write_pointer == 2'd2 ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 2'd2 ? 2'd0 : read_pointer + 2'd1;
      end
      queue_count <= queue_count + {1'b0, pending} - {1'b0, pop};
    end
  end

  // Port registers. The late bit is set when a header reaches the port after its release cycle.
  logic header_late;

  assign header_late = queue_head[33] & frame_overdue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_data <= 32'd0;
    end else if (load) begin
      res_valid <= queue_count != 2'd0;
      if (pop) begin
        res_last <= queue_head[32];
        res_data <= {queue_head[31:7], queue_head[6] | header_late, queue_head[5:0]};
      end
    end
  end

  // Lateness of the frame on the port
  logic late_flag;
  logic sent_last;

  assign sent_last = res_valid & res_ready & res_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_flag <= 1'b0;
      frame_sent <= 1'b0;
      frame_late <= 1'b0;
    end else begin
      late_flag <= ((late_flag | (res_valid & !res_ready)) & !sent_last) | (pop & header_late);
      frame_sent <= sent_last;
      frame_late <= late_flag;
    end
  end

endmodule
