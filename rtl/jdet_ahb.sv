// AHB-Lite register slave on hclk and both crossings into the core.
// CTRL and SCALE reach the core's copy by a four-phase refresh whose data waits in a holding
// register on the hclk side. Core registers are read by a second four-phase handshake, with
// the data in a holding register on the core side and the transfer in wait states meanwhile.
// A synchronized copy of the core's reset state ends a read that the core cannot answer and
// starts a refresh when the core leaves reset.
module jdet_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  // Byte address bits, SEQ versus NONSEQ and unused write bits are not needed by a register slave
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        clk,
  input  logic        rst_n,
  output logic        enable,
  output logic [10:0] config_copy,
  input  logic [4:0]  status,
  input  logic [15:0] frames,
  input  logic [15:0] drops,
  input  logic [15:0] lates,
  input  logic [31:0] proc_cycles,
  input  logic [15:0] accepted
);

  localparam logic [9:0]  CTRL_INDEX = 10'h000;
  localparam logic [9:0]  SCALE_INDEX = 10'h001;
  localparam logic [9:0]  BUS_STATUS_INDEX = 10'h002;
  localparam logic [9:0]  ID_INDEX = 10'h003;
  localparam logic [31:0] ID_VALUE = 32'h4A444554;

  // Crossing signals
  logic        config_request;
  logic        config_ack;
  logic        config_ack_sync;
  logic [11:0] config_hold;
  logic        status_request;
  logic [2:0]  status_select;
  logic        status_ack;
  logic        status_ack_sync;
  logic [31:0] status_hold;
  logic        core_reset_state;
  logic        core_in_reset;

  jdet_sync u_config_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (config_ack),
    .q     (config_ack_sync)
  );

  jdet_sync u_status_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  jdet_sync u_core_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_reset_state),
    .q     (core_in_reset)
  );

  // Address phase
  logic       transfer;
  logic [9:0] index;
  logic       core_space;
  logic       write_pending;
  logic [9:0] write_index;

  assign transfer = hsel & hready & htrans[1];
  assign index = haddr[11:2];
  assign core_space = index[9:3] == 7'h02 && index[2:0] <= 3'd5;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_pending <= 1'b0;
      write_index <= 10'd0;
    end else begin
      write_pending <= transfer & hwrite & (hsize == 3'd2);
      write_index <= index;
    end
  end

  // Registers
  logic        ctrl_enable;
  logic [3:0]  in_shift;
  logic [3:0]  bm_shift;
  logic [2:0]  so_shift;
  logic        abandoned;
  logic        ctrl_enable_next;
  logic [3:0]  in_shift_next;
  logic [3:0]  bm_shift_next;
  logic [2:0]  so_shift_next;
  logic        abandoned_next;
  logic        config_write;
  logic        abandon;

  always_comb begin
    ctrl_enable_next = ctrl_enable;
    in_shift_next = in_shift;
    bm_shift_next = bm_shift;
    so_shift_next = so_shift;
    abandoned_next = abandoned | abandon;
    config_write = 1'b0;
    if (write_pending) begin
      case (write_index)
        CTRL_INDEX: begin
          ctrl_enable_next = hwdata[0];
          config_write = 1'b1;
        end
        SCALE_INDEX: begin
          in_shift_next = hwdata[3:0];
          bm_shift_next = hwdata[11:8];
          so_shift_next = hwdata[18:16];
          config_write = 1'b1;
        end
        BUS_STATUS_INDEX: begin
          abandoned_next = (abandoned & !hwdata[0]) | abandon;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl_enable <= 1'b0;
      in_shift <= 4'd8;
      bm_shift <= 4'd8;
      so_shift <= 3'd2;
      abandoned <= 1'b0;
    end else begin
      ctrl_enable <= ctrl_enable_next;
      in_shift <= in_shift_next;
      bm_shift <= bm_shift_next;
      so_shift <= so_shift_next;
      abandoned <= abandoned_next;
    end
  end

  // Hold off new requests for a few cycles after hresetn, until both acknowledge
  // synchronizers show the core's real state again.
  logic [1:0] settle;
  logic       settled;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settle <= 2'd0;
    end else if (!settled) begin
      settle <= settle + 2'd1;
    end
  end

  assign settled = settle == 2'd3;

  // Configuration refresh, hclk side
  logic config_dirty;
  logic config_dirty_next;
  logic config_start;

  assign config_dirty_next = config_dirty | config_write | core_in_reset;
  assign config_start = config_dirty_next && !config_request && !config_ack_sync && settled && !core_in_reset;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      config_dirty <= 1'b0;
      config_request <= 1'b0;
    end else begin
      if (config_start) begin
        config_dirty <= 1'b0;
        config_request <= 1'b1;
      end else begin
        config_dirty <= config_dirty_next;
        if (config_request && config_ack_sync) begin
          config_request <= 1'b0;
        end
      end
    end
  end

  // The holding register has no reset, so an hresetn during a refresh cannot change it.
  always_ff @(posedge hclk) begin
    if (config_start) begin
      config_hold <= {so_shift_next, bm_shift_next, in_shift_next, ctrl_enable_next};
    end
  end

  // Status read, hclk side
  logic       status_wait;
  logic [2:0] read_select;
  logic       status_stale;
  logic       status_read;
  logic       status_answer;
  logic       status_issue;

  assign status_read = transfer & !hwrite & core_space;
  assign status_answer = status_wait && status_request && status_ack_sync && !status_stale;
  assign abandon = status_wait && !status_answer && core_in_reset;
  assign status_issue = (status_read || (status_wait && !abandon)) && !status_request
                        && !status_ack_sync && settled && !core_in_reset;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_wait <= 1'b0;
      read_select <= 3'd0;
      status_request <= 1'b0;
      status_select <= 3'd0;
      status_stale <= 1'b0;
    end else begin
      if (status_read) begin
        status_wait <= 1'b1;
        read_select <= index[2:0];
      end else if (status_answer || abandon) begin
        status_wait <= 1'b0;
      end

      if (status_issue) begin
        status_request <= 1'b1;
        status_select <= status_read ? index[2:0] : read_select;
        status_stale <= 1'b0;
      end else if (status_request && status_ack_sync) begin
        status_request <= 1'b0;
        status_stale <= 1'b0;
      end else if (abandon && status_request) begin
        status_stale <= 1'b1;
      end
    end
  end

  // Read data and wait states
  logic [31:0] register_value;

  always_comb begin
    case (index)
      CTRL_INDEX: register_value = {31'd0, ctrl_enable_next};
      SCALE_INDEX: register_value = {13'd0, so_shift_next, 4'd0, bm_shift_next, 4'd0, in_shift_next};
      BUS_STATUS_INDEX: register_value = {29'd0, config_dirty_next | config_request, core_in_reset, abandoned_next};
      ID_INDEX: register_value = ID_VALUE;
      default: register_value = 32'd0;
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hrdata <= 32'd0;
    end else begin
      if (status_read) begin
        hreadyout <= 1'b0;
      end else if (status_answer || abandon) begin
        hreadyout <= 1'b1;
      end

      if (transfer && !hwrite && !core_space) begin
        hrdata <= register_value;
      end else if (status_answer) begin
        hrdata <= status_hold;
      end else if (abandon) begin
        hrdata <= 32'd0;
      end
    end
  end

  assign hresp = 1'b0;

  // Core side
  logic config_request_sync;
  logic status_request_sync;

  jdet_sync u_config_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_request),
    .q     (config_request_sync)
  );

  jdet_sync u_status_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_request),
    .q     (status_request_sync)
  );

  // The reset state is held for four cycles after release, so hclk sees even the
  // shortest core reset and refreshes the copy afterwards.
  logic [1:0] reset_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold <= 2'd0;
      core_reset_state <= 1'b1;
    end else begin
      if (reset_hold != 2'd3) begin
        reset_hold <= reset_hold + 2'd1;
      end
      core_reset_state <= reset_hold != 2'd3;
    end
  end

  // Configuration copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
      enable <= 1'b0;
      config_copy <= {3'd2, 4'd6, 4'd8};
    end else begin
      if (config_request_sync && !config_ack) begin
        config_ack <= 1'b1;
        enable <= config_hold[0];
        config_copy <= config_hold[11:1];
      end else if (!config_request_sync && config_ack) begin
        config_ack <= 1'b0;
      end
    end
  end

  // Status snapshot
  logic [31:0] status_value;

  always_comb begin
    case (status_select)
      3'd0: status_value = {27'd0, status};
      3'd1: status_value = {16'd0, frames};
      3'd2: status_value = {16'd0, drops};
      3'd3: status_value = {16'd0, lates};
      3'd4: status_value = proc_cycles;
      3'd5: status_value = {16'd0, accepted};
      default: status_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ack <= 1'b0;
    end else if (status_request_sync && !status_ack) begin
      status_ack <= 1'b1;
    end else if (!status_request_sync && status_ack) begin
      status_ack <= 1'b0;
    end
  end

  // The snapshot holding register has no reset, so a core reset cannot change a value being read.
  always_ff @(posedge clk) begin
    if (status_request_sync && !status_ack) begin
      status_hold <= status_value;
    end
  end

endmodule
