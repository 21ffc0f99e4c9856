// Sequencer and the copy of the tables whose loaded ignores load, wired as in jdet
module table_load_proof #(
  parameter bit SPOIL = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         open_load,
  input  logic [11:0]  open_header,
  input  logic [10:0]  open_config,
  input  logic         commit,
  input  logic         filled,
  input  logic [1:0]   dropped,
  input  logic         burst_open,
  input  logic         wr_we,
  input  logic         wr_select,
  input  logic [7:0]   wr_addr,
  input  logic [63:0]  bb_rdata,
  input  logic         est_done,
  input  logic         est_rd_en,
  input  logic [7:0]   est_rd_addr,
  input  logic         acs_done,
  input  logic         acs_rd_en,
  input  logic [7:0]   acs_rd_addr,
  input  logic         tb_done,
  input  logic         ob_released,
  input  logic         frame_sent,
  input  logic         frame_late,
  input  logic [255:0] taps,
  input  logic         lookup_enable,
  input  logic [7:0]   older_index,
  input  logic [5:0]   inter_index,
  input  logic [2:0]   new_member,
  input  logic         free_load
);

  logic sequenced_load;
  logic load;
  logic mod;
  logic loaded;
  logic difference;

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
    .start_ok      (),
    .start_ok_next (),
    .hold_last     (),
    .buffer_select (),
    .wr_we         (wr_we),
    .wr_select     (wr_select),
    .wr_addr       (wr_addr),
    .bb_ce         (),
    .bb_we         (),
    .bb_addr       (),
    .bb_rdata      (bb_rdata),
    .proc_rdata    (),
    .est_start     (),
    .est_done      (est_done),
    .est_rd_en     (est_rd_en),
    .est_rd_addr   (est_rd_addr),
    .tab_load      (sequenced_load),
    .tab_loaded    (loaded),
    .acs_start     (),
    .acs_done      (acs_done),
    .acs_rd_en     (acs_rd_en),
    .acs_rd_addr   (acs_rd_addr),
    .proc_mod      (mod),
    .proc_tsc      (),
    .proc_itsc     (),
    .proc_in_shift (),
    .proc_bm_shift (),
    .proc_so_shift (),
    .proc_parity   (),
    .tb_start      (),
    .tb_done       (tb_done),
    .tb_mod        (),
    .tb_parity     (),
    .tb_tsc        (),
    .tb_itsc       (),
    .out_ready     (),
    .out_header    (),
    .out_mod       (),
    .out_overdue   (),
    .ob_released   (ob_released),
    .frame_sent    (frame_sent),
    .frame_late    (frame_late),
    .status        (),
    .frames        (),
    .drops         (),
    .lates         (),
    .proc_cycles   (),
    .accepted      ()
  );

  // SPOIL takes the load from outside the sequencer
  assign load = SPOIL ? free_load : sequenced_load;

  jdet_tables_copy u_tables (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .load          (load),
    .mod           (mod),
    .taps          (taps),
    .loaded        (loaded),
    .lookup_enable (lookup_enable),
    .older_index   (older_index),
    .older_term    (),
    .inter_index   (inter_index),
    .inter_term    (),
    .new_member    (new_member),
    .lane_tnew     (),
    .difference    (difference)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The run starts in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The copy can leave the design's behaviour only in a state where this holds
  always_comb begin
    assert (!difference);
  end

endmodule

// Clock gates left open. Every register that loading, loaded and difference depend on is
// reloaded by load, and the control gate is open from load until loaded has fallen, so an open
// gate changes none of them.
module jdet_clock_gate (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic enable,
  input  logic scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic gclk
);

  assign gclk = clk;

endmodule
