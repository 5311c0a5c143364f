// ============================================================================
// channel_fifo.sv   Eight-word output FIFO of one channel
// ============================================================================

module channel_fifo
  import vcat_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        pop_ready,
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic        full,
  output logic        room
);

  // The head word sits in its own register, which drives the channel pins
  // directly. The remaining entries form a ring behind it.
  localparam int DEPTH         = CHANNEL_FIFO_DEPTH;
  localparam int STORAGE_DEPTH = DEPTH - 1;
  localparam int POINTER_W     = $clog2(STORAGE_DEPTH);
  localparam int COUNT_W       = $clog2(DEPTH + 1);

  localparam logic [POINTER_W-1:0] LAST_ENTRY = POINTER_W'(STORAGE_DEPTH - 1);

  logic [STORAGE_DEPTH-1:0][31:0] storage;
  logic [POINTER_W-1:0]           write_pointer;
  logic [POINTER_W-1:0]           read_pointer;
  logic [COUNT_W-1:0]             count;
  logic [COUNT_W-1:0]             count_next;
  logic                           storage_empty;
  logic                           write;
  logic                           read;
  logic                           head_takes_push;
  logic                           head_load;
  logic                           storage_write;
  logic                           gate_enable;
  logic                           fifo_clk;

  assign write         = push && !full;
  assign read          = head_valid && pop_ready;
  assign storage_empty = (count <= COUNT_W'(1));

  // A word goes straight to the head when nothing is queued before it.
  assign head_takes_push = write && (!head_valid || (read && storage_empty));
  assign head_load       = head_takes_push || (read && !storage_empty);
  assign storage_write   = write && !head_takes_push;
  assign gate_enable     = write || read;

  // ------------------------------------------------------------------------
  // Clock gate, open for any write or read
  // ------------------------------------------------------------------------
  clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (fifo_clk)
  );

  // ------------------------------------------------------------------------
  // Storage ring and head register
  // ------------------------------------------------------------------------
  always_ff @(posedge fifo_clk) begin
    for (int k = 0; k < STORAGE_DEPTH; k++) begin
      if (storage_write && (write_pointer == POINTER_W'(k))) begin
        storage[k] <= push_data;
      end
    end
  end

  always_ff @(posedge fifo_clk) begin
    if (head_load) begin
      head_data <= head_takes_push ? push_data : storage[read_pointer];
    end
  end

  // ------------------------------------------------------------------------
  // Pointers and fill level
  // ------------------------------------------------------------------------
  always_comb begin
    count_next = count;
    if (write && !read) begin
      count_next = count + 1'b1;
    end
    else if (read && !write) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      head_valid    <= 1'b0;
      full          <= 1'b0;
      room          <= 1'b1;
    end
    else begin
      if (storage_write) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (read && !storage_empty) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      count      <= count_next;
      head_valid <= (count_next != '0);
      full       <= (count_next == COUNT_W'(DEPTH));
      room       <= (count_next <= COUNT_W'(DEPTH - 2));
    end
  end

endmodule
