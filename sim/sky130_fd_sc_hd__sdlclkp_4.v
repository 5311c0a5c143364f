// ============================================================================
// sky130_fd_sc_hd__sdlclkp_4.v   Behavioural model of the scan clock gate
// ============================================================================

`timescale 1ns/1ps

module sky130_fd_sc_hd__sdlclkp_4 (
  output wire GCLK,
  input  wire SCE,
  input  wire GATE,
  input  wire CLK
);

  reg enable_latched;

  // latch open while CLK is low
  /* verilator lint_off LATCH */
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule
