// One read-write port of a 256 x 32 sky130 SRAM macro
module jdet_sram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [3:0]  wmask,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // Port 1 is unused and held deselected
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (!ce),
    .web0   (!we),
    .wmask0 (wmask),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (rdata),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
