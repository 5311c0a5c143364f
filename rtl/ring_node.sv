// ============================================================================
// ring_node.sv   Register ring frame node on ring_clk
// ============================================================================

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        request_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        core_ready,
  input  logic        access_ack,
  output logic        access_request,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_data,
  input  logic        response_mapped,
  input  logic [31:0] response_data
);

  localparam logic [1:0] STATUS_REQUEST   = 2'b00;
  localparam logic [1:0] STATUS_DONE      = 2'b01;
  localparam logic [1:0] STATUS_NOT_READY = 2'b10;
  localparam logic [1:0] STATUS_ADDRESS   = 2'b11;

  typedef enum logic [2:0] {
    RECEIVE,
    DECIDE,
    REQUEST,
    WAIT_ACK,
    SEND
  } state_t;

  state_t          state;
  logic [7:0][7:0] frame;
  logic [2:0]      rx_position;
  logic            rx_capture;
  logic            rx_store;
  logic [2:0]      tx_position;
  logic            for_node;
  logic            frame_write;
  logic [31:0]     not_ready_data;

  // ------------------------------------------------------------------------
  // Frame buffer, also the holding register of the crossing
  // ------------------------------------------------------------------------
  // Input bytes are followed through every frame, kept or not, so that the
  // node picks up only at a frame boundary after it was busy. The reset term
  // keeps the buffer still while the clk side may still sample a request
  // that the ring reset has just withdrawn.
  assign rx_store = ring_rst_n && ring_in_valid && ((rx_position == 3'd0) ? (state == RECEIVE) : rx_capture);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      rx_position <= '0;
      rx_capture  <= 1'b0;
    end
    else if (!ring_in_valid) begin
      rx_position <= '0;
      rx_capture  <= 1'b0;
    end
    else begin
      rx_position <= rx_position + 3'd1;
      rx_capture  <= rx_store;
    end
  end

  assign frame_write    = frame[0][7];
  assign for_node       = (frame[1] == 8'd0) && (frame[0][6:5] == STATUS_REQUEST);
  assign not_ready_data = frame_write ? {frame[4], frame[5], frame[6], frame[7]} : 32'd0;

  // The buffer is not reset, so a ring reset never changes what the clk
  // side may be sampling.
  always_ff @(posedge ring_clk) begin
    if (rx_store) begin
      frame[rx_position] <= ring_in_data;
    end
    else begin
      case (state)
        DECIDE: begin
          if (!for_node) begin
            if (frame[1] != 8'd0) begin
              frame[1] <= frame[1] - 8'd1;
            end
          end
          else if (!core_ready) begin
            frame[0] <= {frame_write, STATUS_NOT_READY, 5'd0};
            {frame[4], frame[5], frame[6], frame[7]} <= not_ready_data;
          end
        end
        REQUEST: begin
          if (!core_ready) begin
            frame[0] <= {frame_write, STATUS_NOT_READY, 5'd0};
            {frame[4], frame[5], frame[6], frame[7]} <= not_ready_data;
          end
        end
        WAIT_ACK: begin
          if (access_ack) begin
            frame[0] <= {frame_write, (response_mapped ? STATUS_DONE : STATUS_ADDRESS), 5'd0};
            {frame[4], frame[5], frame[6], frame[7]} <= response_data;
          end
          else if (!core_ready) begin
            frame[0] <= {frame_write, STATUS_NOT_READY, 5'd0};
            {frame[4], frame[5], frame[6], frame[7]} <= not_ready_data;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign access_write   = frame_write;
  assign access_address = {frame[2], frame[3]};
  assign access_data    = {frame[4], frame[5], frame[6], frame[7]};

  // ------------------------------------------------------------------------
  // Node control
  // ------------------------------------------------------------------------
  // A request is raised without looking at the acknowledge. At least nine
  // ring_clk cycles lie between a request falling, or a ring reset, and the
  // next request, while the acknowledge falls within five clk cycles of a
  // low request and passes its synchronizer in three ring_clk cycles, so
  // it is always low here.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state       <= RECEIVE;
      tx_position <= '0;
    end
    else begin
      case (state)
        RECEIVE: begin
          if (rx_store && (rx_position == 3'd7)) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (!for_node || !core_ready) begin
            state <= SEND;
          end
          else begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (!core_ready) begin
            state <= SEND;
          end
          else begin
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (access_ack || !core_ready) begin
            state <= SEND;
          end
        end
        default: begin
          tx_position <= tx_position + 3'd1;
          if (tx_position == 3'd7) begin
            state <= RECEIVE;
          end
        end
      endcase
    end
  end

  // A core reset clears the request at once and holds it low until two
  // ring_clk edges after rst_n rises. By then core_ready has been seen low,
  // so the access is answered not-ready and a request raised on a stale
  // core_ready never reaches the core.
  always_ff @(posedge ring_clk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      access_request <= 1'b0;
    end
    else if ((state == REQUEST) && core_ready) begin
      access_request <= 1'b1;
    end
    else if ((state == WAIT_ACK) && (access_ack || !core_ready)) begin
      access_request <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Output registers
  // ------------------------------------------------------------------------
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end
    else if (state == SEND) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= frame[tx_position];
    end
    else begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end
  end

endmodule
