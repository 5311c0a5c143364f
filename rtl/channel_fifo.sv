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
  input  logic [31:0] arrive_data,
  input  logic        pop_ready,
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic        full,
  output logic        room
);

  // A word is counted in the cycle of its push and its data arrives in the
  // next cycle. An arriving word that finds the FIFO empty is shown on the
  // channel at once and stored only if it is not taken.
  localparam int DEPTH         = CHANNEL_FIFO_DEPTH;
  localparam int STORAGE_DEPTH = DEPTH - 1;
  localparam int POINTER_W     = $clog2(STORAGE_DEPTH);
  localparam int COUNT_W       = $clog2(DEPTH + 1);

  localparam logic [POINTER_W-1:0] LAST_ENTRY = POINTER_W'(STORAGE_DEPTH - 1);

  logic [STORAGE_DEPTH-1:0][31:0] storage;
  logic [31:0]                    head_word;
  logic [POINTER_W-1:0]           write_pointer;
  logic [POINTER_W-1:0]           read_pointer;
  logic [POINTER_W:0]             queued;
  logic [COUNT_W-1:0]             count;
  logic [COUNT_W-1:0]             count_next;
  logic                           arriving;
  logic                           arriving_head;

  logic                           write;
  logic                           read;
  logic                           queue_empty;
  logic                           arrive_to_head;
  logic                           arrive_to_queue;
  logic                           queue_to_head;
  logic                           gate_reset;
  logic                           gate_enable;
  logic                           fifo_clk;

  assign write       = push && !full;
  assign read        = head_valid && pop_ready;
  assign queue_empty = (queued == '0);

  // ------------------------------------------------------------------------
  // Where the arriving word goes
  // ------------------------------------------------------------------------
  assign arrive_to_head  = arriving && (arriving_head ? !read : (read && queue_empty));
  assign arrive_to_queue = arriving && !arriving_head && !(read && queue_empty);
  assign queue_to_head   = read && !arriving_head && !queue_empty;

  assign head_data = arriving_head ? arrive_data : head_word;

  // ------------------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------------------
  // The gate is held open from the first clock edge in reset to the first
  // edge after it, so that the gated registers see a clock in simulation
  // even when rst_n is low from time zero. It opens for a waiting head word
  // rather than for a read, so that ch_ready reaches no gate enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_reset <= 1'b1;
    end
    else begin
      gate_reset <= 1'b0;
    end
  end

  assign gate_enable = arriving || head_valid || gate_reset;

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
      if (arrive_to_queue && (write_pointer == POINTER_W'(k))) begin
        storage[k] <= arrive_data;
      end
    end
  end

  always_ff @(posedge fifo_clk) begin
    if (arrive_to_head) begin
      head_word <= arrive_data;
    end
    else if (queue_to_head) begin
      head_word <= storage[read_pointer];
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
      queued        <= '0;
      count         <= '0;
      arriving      <= 1'b0;
      arriving_head <= 1'b0;
      head_valid    <= 1'b0;
      full          <= 1'b0;
      room          <= 1'b1;
    end
    else begin
      if (arrive_to_queue) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (queue_to_head) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      if (arrive_to_queue && !queue_to_head) begin
        queued <= queued + 1'b1;
      end
      else if (queue_to_head && !arrive_to_queue) begin
        queued <= queued - 1'b1;
      end

      // The pushed word is the head next cycle when nothing else stays.
      arriving      <= write;
      arriving_head <= write && (count_next == COUNT_W'(1));
      count         <= count_next;
      head_valid    <= (count_next != '0);
      full          <= (count_next == COUNT_W'(DEPTH));
      room          <= (count_next <= COUNT_W'(DEPTH - 3));
    end
  end

endmodule
