// ============================================================================
// sram_context.sv   Context memory wrapper around the 256x32 SRAM macro
// ============================================================================

module sram_context (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data
);

  logic write_select_n;
  logic read_select_n;

  // Port 0 only writes, so its data pins are left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] port0_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_select_n = ~wr_en;
  assign read_select_n  = ~rd_en;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (port0_data),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (rd_addr),
    .dout1  (rd_data)
  );

endmodule
