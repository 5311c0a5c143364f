// ============================================================================
// write_gather.sv   Payload byte packing and bank line writes
// ============================================================================

module write_gather
  import vcat_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   gather_valid,
  input  logic [MEMBER_W-1:0]    gather_member,
  input  logic [6:0]             gather_frame,
  input  logic [5:0]             gather_index,
  input  logic [7:0]             gather_data,
  input  logic [23:0]            partial_in,
  output logic [23:0]            partial_out,

  output logic                   line_valid,
  output logic [2:0]             line_bank,
  output logic [BANK_ADDR_W-1:0] line_row,
  output logic [31:0]            line_data
);

  logic [1:0] lane;
  logic [7:0] address;

  // A = F[6:0] * 34 + b. The lane of the partial word comes from F[0] and
  // b[1:0] alone, to keep the adder off the context write path.
  assign lane    = gather_index[1:0] + {gather_frame[0], 1'b0};
  assign address = {gather_frame, 1'b0} + {gather_frame[2:0], 5'b0} + {2'b0, gather_index};

  // ------------------------------------------------------------------------
  // Partial word, lanes 0 to 2
  // ------------------------------------------------------------------------
  always_comb begin
    partial_out = partial_in;
    if (gather_valid) begin
      case (lane)
        2'd0:    partial_out[23:16] = gather_data;
        2'd1:    partial_out[15:8]  = gather_data;
        2'd2:    partial_out[7:0]   = gather_data;
        default: partial_out        = partial_in;
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Line write on the lane-3 byte
  // ------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end
    else begin
      line_valid <= gather_valid && (address[1:0] == 2'd3);
    end
  end

  // The address and data travel with line_valid and need no reset.
  always_ff @(posedge clk) begin
    if (gather_valid && (lane == 2'd3)) begin
      line_bank <= gather_member[2:0];
      line_row  <= {gather_member[5:3], address[7:2]};
      line_data <= {partial_in, gather_data};
    end
  end

endmodule
