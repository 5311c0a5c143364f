// ============================================================================
// extractor_state.sv   Property of the overhead extractor's registered state
// ============================================================================
// Bound into overhead_extractor by extractor_state.sby. Stage 1 selects the
// member's lock flag, MFI valid flag, MFI and position and registers them for
// stage 2, with the update that stage 2 makes in the same cycle bypassed in.
// In every cycle after the first clock edge or a reset, the registered state
// must equal the state registers of the member in stage 2, so that stage 2
// computes exactly what a select of those registers by s2_member would give.

module extractor_state
  import vcat_pkg::*;
(
  input logic                         clk,
  input logic                         rst_n,
  input logic [MEMBER_W-1:0]          s2_member,
  input logic                         s2_locked,
  input logic                         s2_mfi_valid,
  input logic [4:0]                   s2_mfi,
  input logic [4:0]                   s2_position,
  input logic [MEMBERS-1:0]           locked,
  input logic [MEMBERS-1:0]           mfi_valid,
  input logic [MEMBERS-1:0][4:0]      mfi,
  input logic [MEMBERS-1:0][4:0]      position
);

  // The first state of a proof is arbitrary until a clock edge has passed.
  logic stepped = 1'b0;

  always_ff @(posedge clk) begin
    stepped <= 1'b1;
  end

  always_comb begin
    if (stepped && rst_n) begin
      assert (s2_locked    == locked[s2_member]);
      assert (s2_mfi_valid == mfi_valid[s2_member]);
      assert (s2_mfi       == mfi[s2_member]);
      assert (s2_position  == position[s2_member]);
    end
  end

endmodule

bind overhead_extractor extractor_state u_extractor_state (
  .clk          (clk),
  .rst_n        (rst_n),
  .s2_member    (s2_member),
  .s2_locked    (s2_locked),
  .s2_mfi_valid (s2_mfi_valid),
  .s2_mfi       (s2_mfi),
  .s2_position  (s2_position),
  .locked       (locked),
  .mfi_valid    (mfi_valid),
  .mfi          (mfi),
  .position     (position)
);
