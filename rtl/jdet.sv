// JDET two-user joint detector, top level
module jdet #(
  parameter int LANES = 8
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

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

  output logic        res_valid,
  output logic        res_last,
  output logic [31:0] res_data,
  input  logic        res_ready,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic clk;
  logic rst_n;

  assign clk = clk_core;

  jdet_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  // Chains are stitched in the layout
  assign scan_out = 8'd0;

  // Register slave and configuration copy
  logic        enable;
  logic [10:0] config_copy;
  logic [4:0]  status;
  logic [15:0] frames;
  logic [15:0] drops;
  logic [15:0] lates;
  logic [31:0] proc_cycles;
  logic [15:0] accepted;

  jdet_ahb u_ahb (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (enable),
    .config_copy (config_copy),
    .status      (status),
    .frames      (frames),
    .drops       (drops),
    .lates       (lates),
    .proc_cycles (proc_cycles),
    .accepted    (accepted)
  );

  // Sample intake
  logic        open_load;
  logic [11:0] open_header;
  logic [10:0] open_config;
  logic        commit;
  logic        filled;
  logic [1:0]  dropped;
  logic        burst_open;
  logic        start_ok;
  logic        start_ok_next;
  logic        hold_last;
  logic        buffer_select;
  logic        wr_we;
  logic        wr_select;
  logic [7:0]  wr_addr;
  logic [31:0] wr_data;

  jdet_intake u_intake (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .smp_last      (smp_last),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_carrier   (smp_carrier),
    .smp_slot      (smp_slot),
    .smp_mod       (smp_mod),
    .smp_tsc       (smp_tsc),
    .smp_itsc      (smp_itsc),
    .smp_ready     (smp_ready),
    .config_copy   (config_copy),
    .start_ok      (start_ok),
    .start_ok_next (start_ok_next),
    .hold_last     (hold_last),
    .buffer_select (buffer_select),
    .open_load     (open_load),
    .open_header   (open_header),
    .open_config   (open_config),
    .commit        (commit),
    .filled        (filled),
    .dropped       (dropped),
    .burst_open    (burst_open),
    .bb_we         (wr_we),
    .bb_select     (wr_select),
    .bb_addr       (wr_addr),
    .bb_wdata      (wr_data)
  );

  // Sequencing and descriptors
  logic [1:0]   bb_ce;
  logic [1:0]   bb_we;
  logic [15:0]  bb_addr;
  logic [63:0]  bb_rdata;
  logic [31:0]  proc_rdata;
  logic         est_start;
  logic         est_done;
  logic         est_rd_en;
  logic [7:0]   est_rd_addr;
  logic [255:0] taps;
  logic         tab_load;
  logic         tab_loaded;
  logic         acs_start;
  logic         acs_done;
  logic         acs_rd_en;
  logic [7:0]   acs_rd_addr;
  logic         proc_mod;
  logic [2:0]   proc_tsc;
  logic [2:0]   proc_itsc;
  logic [3:0]   proc_in_shift;
  logic [3:0]   proc_bm_shift;
  logic [2:0]   proc_so_shift;
  logic         proc_parity;
  logic         tb_start;
  logic         tb_done;
  logic         tb_mod;
  logic         tb_parity;
  logic [2:0]   tb_tsc;
  logic [2:0]   tb_itsc;
  logic         out_ready;
  logic [7:0]   out_header;
  logic         out_mod;
  logic         out_overdue;
  logic         ob_released;
  logic         frame_sent;
  logic         frame_late;

  jdet_ctrl u_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (enable),
    .open_load     (open_load),
    .open_header   (open_header),
    .open_config   (open_config),
    .commit        (commit),
    .filled        (filled),
    .dropped       (dropped),
    .burst_open    (burst_open),
    .start_ok      (start_ok),
    .start_ok_next (start_ok_next),
    .hold_last     (hold_last),
    .buffer_select (buffer_select),
    .wr_we         (wr_we),
    .wr_select     (wr_select),
    .wr_addr       (wr_addr),
    .bb_ce         (bb_ce),
    .bb_we         (bb_we),
    .bb_addr       (bb_addr),
    .bb_rdata      (bb_rdata),
    .proc_rdata    (proc_rdata),
    .est_start     (est_start),
    .est_done      (est_done),
    .est_rd_en     (est_rd_en),
    .est_rd_addr   (est_rd_addr),
    .tab_load      (tab_load),
    .tab_loaded    (tab_loaded),
    .acs_start     (acs_start),
    .acs_done      (acs_done),
    .acs_rd_en     (acs_rd_en),
    .acs_rd_addr   (acs_rd_addr),
    .proc_mod      (proc_mod),
    .proc_tsc      (proc_tsc),
    .proc_itsc     (proc_itsc),
    .proc_in_shift (proc_in_shift),
    .proc_bm_shift (proc_bm_shift),
    .proc_so_shift (proc_so_shift),
    .proc_parity   (proc_parity),
    .tb_start      (tb_start),
    .tb_done       (tb_done),
    .tb_mod        (tb_mod),
    .tb_parity     (tb_parity),
    .tb_tsc        (tb_tsc),
    .tb_itsc       (tb_itsc),
    .out_ready     (out_ready),
    .out_header    (out_header),
    .out_mod       (out_mod),
    .out_overdue   (out_overdue),
    .ob_released   (ob_released),
    .frame_sent    (frame_sent),
    .frame_late    (frame_late),
    .status        (status),
    .frames        (frames),
    .drops         (drops),
    .lates         (lates),
    .proc_cycles   (proc_cycles),
    .accepted      (accepted)
  );

  // Burst buffers
  jdet_sram u_bb0 (
    .clk   (clk),
    .ce    (bb_ce[0]),
    .we    (bb_we[0]),
    .wmask (4'hF),
    .addr  (bb_addr[7:0]),
    .wdata (wr_data),
    .rdata (bb_rdata[31:0])
  );

  jdet_sram u_bb1 (
    .clk   (clk),
    .ce    (bb_ce[1]),
    .we    (bb_we[1]),
    .wmask (4'hF),
    .addr  (bb_addr[15:8]),
    .wdata (wr_data),
    .rdata (bb_rdata[63:32])
  );

  // Channel estimator
  jdet_estimator u_estimator (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (est_start),
    .tsc      (proc_tsc),
    .itsc     (proc_itsc),
    .mod      (proc_mod),
    .in_shift (proc_in_shift),
    .bb_rd_en (est_rd_en),
    .bb_addr  (est_rd_addr),
    .bb_rdata (proc_rdata),
    .done     (est_done),
    .taps     (taps)
  );

  // Hypothesis tables, lanes and add-compare-select
  logic         trellis_enable;
  logic [7:0]   older_index;
  logic [27:0]  older_term;
  logic [5:0]   inter_index;
  logic [27:0]  inter_term;
  logic [2:0]   new_member;
  logic [111:0] lane_tnew;
  logic [3:0]   lane_shift;
  logic [67:0]  lane_base;
  logic [12*LANES-1:0] lane_bm;

  jdet_tables u_tables (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .load          (tab_load),
    .mod           (proc_mod),
    .taps          (taps),
    .loaded        (tab_loaded),
    .lookup_enable (trellis_enable),
    .older_index   (older_index),
    .older_term    (older_term),
    .inter_index   (inter_index),
    .inter_term    (inter_term),
    .new_member    (new_member),
    .lane_tnew     (lane_tnew)
  );

  for (genvar sigma = 0; sigma < LANES; sigma++) begin : g_lane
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

  logic        dec_we;
  logic [7:0]  dec_addr;
  logic [63:0] sv_wdata;
  logic [63:0] md_wdata;

  jdet_acs u_acs (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (acs_start),
    .mod            (proc_mod),
    .in_shift       (proc_in_shift),
    .bm_shift       (proc_bm_shift),
    .so_shift       (proc_so_shift),
    .parity         (proc_parity),
    .tsc            (proc_tsc),
    .itsc           (proc_itsc),
    .bb_rd_en       (acs_rd_en),
    .bb_addr        (acs_rd_addr),
    .bb_rdata       (proc_rdata),
    .done           (acs_done),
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
    .lane_bm        (lane_bm)
  );

  // Traceback and the survivor and metric-difference banks
  logic        mem_ce;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [63:0] sv_din;
  logic [63:0] md_din;
  logic [63:0] sv_dout;
  logic [63:0] md_dout;
  logic        ob_we;
  logic [7:0]  ob_wr_addr;
  logic [3:0]  ob_wmask;
  logic [31:0] ob_wdata;

  jdet_traceback u_traceback (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (tb_start),
    .mod      (tb_mod),
    .parity   (tb_parity),
    .tsc      (tb_tsc),
    .itsc     (tb_itsc),
    .done     (tb_done),
    .dec_we   (dec_we),
    .dec_addr (dec_addr),
    .sv_wdata (sv_wdata),
    .md_wdata (md_wdata),
    .mem_ce   (mem_ce),
    .mem_we   (mem_we),
    .mem_addr (mem_addr),
    .sv_din   (sv_din),
    .md_din   (md_din),
    .sv_dout  (sv_dout),
    .md_dout  (md_dout),
    .ob_we    (ob_we),
    .ob_addr  (ob_wr_addr),
    .ob_wmask (ob_wmask),
    .ob_wdata (ob_wdata)
  );

  jdet_sram u_sv0 (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .wmask (4'hF),
    .addr  (mem_addr),
    .wdata (sv_din[31:0]),
    .rdata (sv_dout[31:0])
  );

  jdet_sram u_sv1 (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .wmask (4'hF),
    .addr  (mem_addr),
    .wdata (sv_din[63:32]),
    .rdata (sv_dout[63:32])
  );

  jdet_sram u_md0 (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .wmask (4'hF),
    .addr  (mem_addr),
    .wdata (md_din[31:0]),
    .rdata (md_dout[31:0])
  );

  jdet_sram u_md1 (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .wmask (4'hF),
    .addr  (mem_addr),
    .wdata (md_din[63:32]),
    .rdata (md_dout[63:32])
  );

  // Output buffer and result port
  logic        ob_rd_en;
  logic [7:0]  ob_rd_addr;
  logic [31:0] ob_rdata;

  jdet_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .res_ready     (res_ready),
    .res_valid     (res_valid),
    .res_last      (res_last),
    .res_data      (res_data),
    .frame_ready   (out_ready),
    .frame_header  (out_header),
    .frame_mod     (out_mod),
    .frame_overdue (out_overdue),
    .ob_released   (ob_released),
    .frame_sent    (frame_sent),
    .frame_late    (frame_late),
    .ob_rd_en      (ob_rd_en),
    .ob_addr       (ob_rd_addr),
    .ob_rdata      (ob_rdata)
  );

  // The traceback and the output stage never use the output buffer at once
  jdet_sram u_ob (
    .clk   (clk),
    .ce    (ob_we | ob_rd_en),
    .we    (ob_we),
    .wmask (ob_wmask),
    .addr  (ob_we ? ob_wr_addr : ob_rd_addr),
    .wdata (ob_wdata),
    .rdata (ob_rdata)
  );

endmodule
