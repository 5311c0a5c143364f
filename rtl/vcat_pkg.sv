// ============================================================================
// vcat_pkg.sv   Sizes and codes shared by the vcat_rx units
// ============================================================================

package vcat_pkg;

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------
  localparam int MEMBERS      = 64;
  localparam int GROUPS       = 12;
  localparam int CHANNELS     = 8;
  localparam int GFP_STREAMS  = 3;
  localparam int BANKS        = 8;

  localparam int MEMBER_W     = 6;
  localparam int GROUP_W      = 5;
  localparam int CHANNEL_W    = 3;

  localparam int BANK_ADDR_W  = 9;
  localparam int CTX_ADDR_W   = 8;
  localparam int REG_ADDR_W   = 16;

  // ------------------------------------------------------------------------
  // VC-12 frame and multiframe
  // ------------------------------------------------------------------------
  localparam int FRAME_BYTES    = 35;
  localparam int PAYLOAD_BYTES  = 34;
  localparam int FRAME_COUNT_W  = 12;

  // ------------------------------------------------------------------------
  // Delay window, in payload byte positions
  // ------------------------------------------------------------------------
  localparam int WINDOW_BYTES     = 204;
  localparam int READ_LAG_BYTES   = 224;
  localparam int READ_READY_BYTES = 228;
  localparam int READ_LIMIT_BYTES = 252;

  localparam int CHANNEL_FIFO_DEPTH = 8;
  localparam int WRITE_BUFFER_DEPTH = 8;

  // ------------------------------------------------------------------------
  // LCAS control codes
  // ------------------------------------------------------------------------
  localparam logic [3:0] CTRL_FIXED = 4'b0000;
  localparam logic [3:0] CTRL_ADD   = 4'b0001;
  localparam logic [3:0] CTRL_NORM  = 4'b0010;
  localparam logic [3:0] CTRL_EOS   = 4'b0011;
  localparam logic [3:0] CTRL_IDLE  = 4'b0101;
  localparam logic [3:0] CTRL_DNU   = 4'b1111;

endpackage
