// ============================================================================
// write_buffer.sv   Line write queue in front of one bank
// ============================================================================

module write_buffer
  import vcat_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [BANK_ADDR_W-1:0] push_row,
  input  logic [31:0]            push_data,
  input  logic                   pop,
  output logic                   empty,
  output logic [BANK_ADDR_W-1:0] head_row,
  output logic [31:0]            head_data
);

  localparam int POINTER_W = $clog2(WRITE_BUFFER_DEPTH);

  logic [WRITE_BUFFER_DEPTH-1:0][BANK_ADDR_W-1:0] entry_row;
  logic [WRITE_BUFFER_DEPTH-1:0][31:0]            entry_data;
  logic [POINTER_W-1:0]                           head;
  logic [POINTER_W-1:0]                           tail;
  logic [POINTER_W:0]                             fill;

  // ------------------------------------------------------------------------
  // Pointers
  // ------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      fill <= '0;
    end
    else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      if (push && !pop) begin
        fill <= fill + 1'b1;
      end
      else if (pop && !push) begin
        fill <= fill - 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Storage
  // ------------------------------------------------------------------------
  // The entries hold data only, so they are left out of reset.
  for (genvar k = 0; k < WRITE_BUFFER_DEPTH; k++) begin : g_entry
    logic                   entry_clock;
    logic                   entry_write;
    logic [BANK_ADDR_W-1:0] row_q;
    logic [31:0]            data_q;

    assign entry_write = push && (tail == POINTER_W'(k));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      row_q  <= push_row;
      data_q <= push_data;
    end

    assign entry_row[k]  = row_q;
    assign entry_data[k] = data_q;
  end

  assign empty     = (fill == '0);
  assign head_row  = entry_row[head];
  assign head_data = entry_data[head];

endmodule
