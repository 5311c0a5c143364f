// ============================================================================
// sram_bank.sv   Delay bank wrapper around the 512x32 SRAM macro
// ============================================================================

module sram_bank (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic chip_select_n;
  logic write_enable_n;

  // Port 1 is unused. Its clock is held low rather than tied to clk, so the
  // clock tree does not reach the pin on the macro's far edge, which faces
  // the core edge in rows N and S.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] port1_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign chip_select_n  = ~en;
  assign write_enable_n = ~we;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (chip_select_n),
    .web0   (write_enable_n),
    .wmask0 (4'hF),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (rdata),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (port1_data)
  );

endmodule
