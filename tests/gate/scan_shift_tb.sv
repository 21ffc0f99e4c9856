// Scan shift of the gate-level netlist through all eight chains
`timescale 1ns / 1ps
`default_nettype none

module scan_shift_tb;

  localparam real HALF_PERIOD_NS = 25.0;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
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
  logic        res_ready = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = '0;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  `include "jdet_instance.vh"

  // Both chains' clocks in phase at the tester's period
  always #(HALF_PERIOD_NS) begin
    clk_core = !clk_core;
    hclk = !hclk;
  end

  // One line per cycle in each file, scan_in[7] first. The output of a cycle is sampled at the
  // falling edge before that cycle's input is applied.
  integer cycles;
  integer stimulus;
  integer response;
  integer cycle;
  string stimulus_file;
  string response_file;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_file)
        || !$value$plusargs("response=%s", response_file)) begin
      $fatal(1, "usage: +cycles=N +stimulus=FILE +response=FILE");
    end
    stimulus = $fopen(stimulus_file, "r");
    response = $fopen(response_file, "w");
    if (stimulus == 0 || response == 0) begin
      $fatal(1, "cannot open %s or %s", stimulus_file, response_file);
    end

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk_core);
      $fwrite(response, "%b\n", scan_out);
      if ($fscanf(stimulus, "%b\n", scan_in) != 1) begin
        $fatal(1, "stimulus ends at cycle %0d", cycle);
      end
    end

    $fclose(response);
    $display("scan_shift_tb: %0d cycles done", cycles);
    $finish;
  end

endmodule

`default_nettype wire
