// Four-state reset check of the gate-level netlist: no control output is unknown
`timescale 1ns / 1ps
`default_nettype none

module xcheck_tb;

  localparam real CORE_HALF_NS = 6.25;
  localparam real HCLK_HALF_NS = 12.509;
  localparam real HCLK_START_NS = 3.3;
  localparam real RESET_EDGE_NS = 3.7;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_FROM = 2;
  localparam int IDLE_CYCLES = 500;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_first = 1'b0;
  logic        smp_last = 1'b0;
  logic [23:0] smp_i = '0;
  logic [23:0] smp_q = '0;
  logic [1:0]  smp_carrier = '0;
  logic [2:0]  smp_slot = '0;
  logic        smp_mod = 1'b0;
  logic [2:0]  smp_tsc = '0;
  logic [2:0]  smp_itsc = '0;
  logic        smp_ready;
  logic        res_valid;
  logic        res_last;
  logic [31:0] res_data;
  logic        res_ready = 1'b1;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  `include "jdet_instance.vh"

  always #(CORE_HALF_NS) clk_core = !clk_core;

  initial begin
    #(HCLK_START_NS);
    forever #(HCLK_HALF_NS) hclk = !hclk;
  end

  // Control outputs, sampled at every falling edge of either clock
  localparam int CONTROLS = 5;
  wire [CONTROLS-1:0] control = {smp_ready, res_valid, res_last, hreadyout, hresp};
  string control_name [CONTROLS];

  logic checking = 1'b0;
  int core_cycle = 0;
  int samples = 0;
  int unknown [CONTROLS];
  realtime first_unknown [CONTROLS];

  initial begin
    control_name[0] = "hresp";
    control_name[1] = "hreadyout";
    control_name[2] = "res_last";
    control_name[3] = "res_valid";
    control_name[4] = "smp_ready";
    foreach (unknown[i]) begin
      unknown[i] = 0;
      first_unknown[i] = 0.0;
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  task automatic sample_controls;
    if (checking) begin
      samples = samples + 1;
      for (int i = 0; i < CONTROLS; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          if (unknown[i] == 0) begin
            first_unknown[i] = $realtime;
          end
          unknown[i] = unknown[i] + 1;
        end
      end
    end
  endtask

  always @(negedge clk_core) sample_controls();
  always @(negedge hclk) sample_controls();

  // Data outputs, counted as information only
  function automatic int unknown_bits(input logic [31:0] value);
    int count = 0;
    for (int i = 0; i < 32; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  int core_release;

  initial begin
    // Both resets from time 0 while the clocks run, then checks from the second core edge
    repeat (CHECK_FROM) @(posedge clk_core);
    checking = 1'b1;
    repeat (RESET_CYCLES - CHECK_FROM) @(posedge clk_core);

    // hresetn rises after an hclk edge, as the bus releases it
    @(posedge hclk);
    #1.0 hresetn = 1'b1;

    // rst_core_n is released between core edges and leaves through the synchronizer
    @(posedge clk_core);
    #(RESET_EDGE_NS) rst_core_n = 1'b1;
    core_release = core_cycle;

    repeat (IDLE_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    #1.0;

    $display("xcheck: core reset released after core edge %0d, checked from edge %0d to edge %0d",
             core_release, CHECK_FROM, core_cycle);
    $display("xcheck: samples %0d", samples);
    for (int i = CONTROLS - 1; i >= 0; i--) begin
      if (unknown[i] == 0) begin
        $display("control %-10s unknown 0", control_name[i]);
      end else begin
        $display("control %-10s unknown %0d first %.3f ns", control_name[i], unknown[i], first_unknown[i]);
      end
    end
    $display("data res_data unknown bits %0d", unknown_bits(res_data));
    $display("data hrdata unknown bits %0d", unknown_bits(hrdata));
    $display("data scan_out unknown bits %0d", unknown_bits({24'd0, scan_out}));
    $finish;
  end

endmodule

`default_nettype wire
