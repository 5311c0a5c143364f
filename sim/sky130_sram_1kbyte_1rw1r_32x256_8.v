// ============================================================================
// sky130_sram_1kbyte_1rw1r_32x256_8.v   Quiet model of the 256x32 SRAM
// ============================================================================

`timescale 1ns/1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 #(
  parameter NUM_WMASKS = 4,
  parameter DATA_WIDTH = 32,
  parameter ADDR_WIDTH = 8,
  parameter RAM_DEPTH  = 1 << ADDR_WIDTH,
  parameter DELAY      = 3,
  parameter T_HOLD     = 1
) (
  input  wire                  clk0,
  input  wire                  csb0,
  input  wire                  web0,
  input  wire [NUM_WMASKS-1:0] wmask0,
  input  wire [ADDR_WIDTH-1:0] addr0,
  input  wire [DATA_WIDTH-1:0] din0,
  output reg  [DATA_WIDTH-1:0] dout0,
  input  wire                  clk1,
  input  wire                  csb1,
  input  wire [ADDR_WIDTH-1:0] addr1,
  output reg  [DATA_WIDTH-1:0] dout1
);

  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

  reg                  csb0_reg;
  reg                  web0_reg;
  reg [NUM_WMASKS-1:0] wmask0_reg;
  reg [ADDR_WIDTH-1:0] addr0_reg;
  reg [DATA_WIDTH-1:0] din0_reg;

  reg                  csb1_reg;
  reg [ADDR_WIDTH-1:0] addr1_reg;

  wire [DATA_WIDTH-1:0] write_bits;

  genvar lane;
  generate
    for (lane = 0; lane < NUM_WMASKS; lane = lane + 1) begin : g_lane
      assign write_bits[8*lane +: 8] = {8{wmask0_reg[lane]}};
    end
  endgenerate

  // Port 0: inputs on the rising edge, write or read on the falling edge.
  // The array is written with a nonblocking assignment, so a port 1 read on
  // the same falling edge returns the old word on every simulator.
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      csb0_reg   <= csb0;
      web0_reg   <= web0;
      wmask0_reg <= wmask0;
      addr0_reg  <= addr0;
      din0_reg   <= din0;
      dout0      <= #(T_HOLD) {DATA_WIDTH{1'bx}};
    end
    else begin
      if (!csb0_reg && !web0_reg) begin
        mem[addr0_reg] <= (mem[addr0_reg] & ~write_bits) | (din0_reg & write_bits);
      end
      if (!csb0_reg && web0_reg) begin
        dout0 <= #(DELAY) mem[addr0_reg];
      end
    end
  end

  // Port 1: read only
  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      csb1_reg  <= csb1;
      addr1_reg <= addr1;
      dout1     <= #(T_HOLD) {DATA_WIDTH{1'bx}};
    end
    else begin
      if (!csb1_reg) begin
        dout1 <= #(DELAY) mem[addr1_reg];
      end
    end
  end

endmodule
