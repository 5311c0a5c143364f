// ============================================================================
// gfp_ingress.sv   GFP stream input registers and word packing
// ============================================================================

module gfp_ingress
  import vcat_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [GFP_STREAMS-1:0]         gfp_valid,
  input  logic [8*GFP_STREAMS-1:0]       gfp_data,
  output logic [GFP_STREAMS-1:0]         word_valid,
  output logic [GFP_STREAMS-1:0][31:0]   word_data
);

  logic [GFP_STREAMS-1:0]       byte_valid;
  logic [GFP_STREAMS-1:0][7:0]  byte_data;
  logic [GFP_STREAMS-1:0][1:0]  lane;
  logic [GFP_STREAMS-1:0][31:0] pack;

  // ------------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= '0;
    end
    else begin
      byte_valid <= gfp_valid;
    end
  end

  // ------------------------------------------------------------------------
  // Packing, first byte in lane 0 (bits 31:24)
  // ------------------------------------------------------------------------
  for (genvar s = 0; s < GFP_STREAMS; s++) begin : g_stream
    always_ff @(posedge clk) begin
      byte_data[s] <= gfp_data[8*s +: 8];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane[s]       <= '0;
        word_valid[s] <= 1'b0;
      end
      else begin
        word_valid[s] <= byte_valid[s] && (lane[s] == 2'd3);
        if (byte_valid[s]) begin
          lane[s] <= lane[s] + 2'd1;
        end
      end
    end

    // The pack register doubles as the word output. The word stays whole
    // for the one cycle in which word_valid is high, because the next byte
    // of the stream can only reach lane 0 at the end of that cycle.
    always_ff @(posedge clk) begin
      if (byte_valid[s]) begin
        case (lane[s])
          2'd0:    pack[s][31:24] <= byte_data[s];
          2'd1:    pack[s][23:16] <= byte_data[s];
          2'd2:    pack[s][15:8]  <= byte_data[s];
          default: pack[s][7:0]   <= byte_data[s];
        endcase
      end
    end
  end

  assign word_data = pack;

endmodule
