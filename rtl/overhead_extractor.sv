// ============================================================================
// overhead_extractor.sv   Member framing, K4 multiframe and bit-2 word decode
// ============================================================================

module overhead_extractor
  import vcat_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              mbr_valid,
  input  logic [MEMBER_W-1:0]               mbr_member,
  input  logic [7:0]                        mbr_data,
  input  logic                              mbr_frame,
  input  logic                              mbr_mframe,

  output logic                              ctx_rd_en,
  output logic [CTX_ADDR_W-1:0]             ctx_rd_addr,
  input  logic [31:0]                       ctx_rd_data,
  output logic                              ctx_wr_en,
  output logic [CTX_ADDR_W-1:0]             ctx_wr_addr,
  output logic [31:0]                       ctx_wr_data,

  output logic                              gather_valid,
  output logic [MEMBER_W-1:0]               gather_member,
  output logic [6:0]                        gather_frame,
  output logic [5:0]                        gather_index,
  output logic [7:0]                        gather_data,
  output logic [23:0]                       gather_partial,
  input  logic [23:0]                       gather_partial_new,

  output logic [MEMBER_W-1:0]               byte_lookup_member,
  output logic                              byte_valid,
  output logic [MEMBER_W-1:0]               byte_member,
  output logic [FRAME_COUNT_W-1:0]          byte_frame,
  output logic [5:0]                        byte_index,

  output logic                              word_valid,
  output logic [MEMBER_W-1:0]               word_member,
  output logic [5:0]                        word_sq,
  output logic [3:0]                        word_ctrl,

  output logic                              event_crc_error,
  output logic [MEMBER_W-1:0]               event_crc_member,

  output logic [MEMBERS-1:0]                member_locked,
  output logic [MEMBERS-1:0]                member_mfi_valid,

  input  logic [MEMBER_W-1:0]               status_index,
  output logic                              status_locked,
  output logic                              status_mfi_valid,
  output logic [4:0]                        status_mfi
);

  localparam logic [10:0] ALIGNMENT_SIGNAL = 11'b01111111110;
  localparam logic [4:0]  LOCK_POSITION    = 5'd10;
  localparam logic [4:0]  LAST_SQ_POSITION = 5'd14;
  localparam logic [4:0]  WORD_POSITION    = 5'd31;

  // CRC-3, x^3 + x + 1, one bit
  function automatic logic [2:0] crc_step(input logic [2:0] crc, input logic bit_in);
    logic feedback;
    feedback = crc[2] ^ bit_in;
    crc_step = {crc[1], crc[0] ^ feedback, feedback};
  endfunction

  // CRC-3 of the first eleven bit-2 positions, oldest in bit 10
  function automatic logic [2:0] crc_eleven(input logic [10:0] bits);
    logic [2:0] crc;
    crc = 3'b000;
    for (int i = 10; i >= 0; i--) begin
      crc = crc_step(crc, bits[i]);
    end
    crc_eleven = crc;
  endfunction

  // ==========================================================================
  // Input registers
  // ==========================================================================
  logic                in_valid;
  logic [MEMBER_W-1:0] in_member;
  logic [7:0]          in_data;
  logic                in_frame;
  logic                in_mframe;

  // mbr_mframe counts only on a byte with mbr_frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      in_member <= '0;
      in_data   <= '0;
      in_frame  <= 1'b0;
      in_mframe <= 1'b0;
    end
    else begin
      in_valid  <= mbr_valid;
      in_member <= mbr_member;
      in_data   <= mbr_data;
      in_frame  <= mbr_frame;
      in_mframe <= mbr_mframe && mbr_frame;
    end
  end

  // ==========================================================================
  // Stage 0: framing and context read
  // ==========================================================================
  // The frame index lives in flip-flops, so a K4 byte is known before its
  // context is read and fetches word 1 instead of word 0.
  //
  // Each context word in use has its own valid flag, cleared by rst_n and
  // set by the byte that writes the word: started for word 0 and
  // history_valid for word 1. A word whose flag is clear reads as zero, so
  // no row left over from before a reset is ever trusted.
  logic [MEMBERS-1:0]      started;
  logic [MEMBERS-1:0][1:0] frame_index;
  logic [MEMBERS-1:0]      index_restart;
  logic [MEMBERS-1:0]      history_valid;

  logic                    s0_accept;
  logic                    s0_marker;
  logic [1:0]              s0_frame_index;
  logic                    s0_k4;
  logic                    s0_fresh;

  assign s0_marker      = in_frame || in_mframe;
  assign s0_accept      = in_valid && (in_mframe || started[in_member]);
  assign s0_frame_index = in_mframe ? 2'd0 : (in_frame ? frame_index[in_member] + 1'b1 : frame_index[in_member]);
  assign s0_k4          = s0_marker && !in_mframe && (s0_frame_index == 2'd3);
  assign s0_fresh       = s0_k4 ? !history_valid[in_member] : !started[in_member];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started       <= '0;
      frame_index   <= '0;
      index_restart <= '0;
      history_valid <= '0;
    end
    else if (s0_accept) begin
      started[in_member]       <= 1'b1;
      frame_index[in_member]   <= s0_frame_index;
      index_restart[in_member] <= s0_k4;
      if (s0_k4) begin
        history_valid[in_member] <= 1'b1;
      end
    end
  end

  assign ctx_rd_en   = s0_accept;
  assign ctx_rd_addr = {in_member, 1'b0, s0_k4};

  // ==========================================================================
  // Stage 1: context data and bypass
  // ==========================================================================
  logic                  s1_valid;
  logic [MEMBER_W-1:0]   s1_member;
  logic [7:0]            s1_data;
  logic                  s1_marker;
  logic                  s1_mframe;
  logic                  s1_k4;
  logic [1:0]            s1_frame_index;
  logic                  s1_fresh;
  logic                  s1_restart;
  logic [31:0]           s1_context;

  logic                  s2_valid;
  logic [MEMBER_W-1:0]   s2_member;
  logic [7:0]            s2_data;
  logic                  s2_marker;
  logic                  s2_mframe;
  logic                  s2_k4;
  logic [1:0]            s2_frame_index;
  logic                  s2_restart;
  logic [31:0]           s2_context;
  logic [31:0]           s2_context_new;

  logic                  last_write_valid;
  logic [CTX_ADDR_W-1:0] last_write_addr;
  logic [31:0]           last_write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid       <= 1'b0;
      s1_member      <= '0;
      s1_data        <= '0;
      s1_marker      <= 1'b0;
      s1_mframe      <= 1'b0;
      s1_k4          <= 1'b0;
      s1_frame_index <= '0;
      s1_fresh       <= 1'b0;
      s1_restart     <= 1'b0;
    end
    else begin
      s1_valid       <= s0_accept;
      s1_member      <= in_member;
      s1_data        <= in_data;
      s1_marker      <= s0_marker;
      s1_mframe      <= in_mframe;
      s1_k4          <= s0_k4;
      s1_frame_index <= s0_frame_index;
      s1_fresh       <= s0_fresh;
      s1_restart     <= index_restart[in_member] && !s0_marker;
    end
  end

  // The update in stage 2 is not yet written, and the one written last
  // cycle is not yet readable, so both are taken from the pipeline.
  always_comb begin
    if (s2_valid && (s2_member == s1_member) && (s2_k4 == s1_k4)) begin
      s1_context = s2_context_new;
    end
    else if (last_write_valid && (last_write_addr == {s1_member, 1'b0, s1_k4})) begin
      s1_context = last_write_data;
    end
    else if (s1_fresh) begin
      s1_context = '0;
    end
    else begin
      s1_context = ctx_rd_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid       <= 1'b0;
      s2_member      <= '0;
      s2_data        <= '0;
      s2_marker      <= 1'b0;
      s2_mframe      <= 1'b0;
      s2_k4          <= 1'b0;
      s2_frame_index <= '0;
      s2_restart     <= 1'b0;
      s2_context     <= '0;
    end
    else begin
      s2_valid       <= s1_valid;
      s2_member      <= s1_member;
      s2_data        <= s1_data;
      s2_marker      <= s1_marker;
      s2_mframe      <= s1_mframe;
      s2_k4          <= s1_k4;
      s2_frame_index <= s1_frame_index;
      s2_restart     <= s1_restart;
      s2_context     <= s1_context;
    end
  end

  // ==========================================================================
  // Stage 2: member state update and context write
  // ==========================================================================
  logic [MEMBERS-1:0]      locked;
  logic [MEMBERS-1:0]      mfi_valid;
  logic [MEMBERS-1:0][4:0] mfi;
  logic [MEMBERS-1:0][4:0] position;

  logic                    s2_locked;
  logic                    s2_mfi_valid;
  logic [4:0]              s2_mfi;
  logic [4:0]              s2_position;

  assign s2_locked    = locked[s2_member];
  assign s2_mfi_valid = mfi_valid[s2_member];
  assign s2_mfi       = mfi[s2_member];
  assign s2_position  = position[s2_member];

  // payload byte
  logic [5:0]  byte_number;
  logic        payload_taken;
  logic [31:0] payload_context;

  assign byte_number   = s2_restart ? 6'd0 : s2_context[5:0];
  assign payload_taken = s2_valid && !s2_k4 && !s2_marker && (byte_number < 6'(PAYLOAD_BYTES));

  assign gather_valid   = payload_taken && s2_mfi_valid;
  assign gather_member  = s2_member;
  assign gather_frame   = {s2_position, s2_frame_index};
  assign gather_index   = byte_number;
  assign gather_data    = s2_data;
  assign gather_partial = s2_context[31:8];

  always_comb begin
    payload_context = s2_context;
    if (s2_marker) begin
      payload_context[5:0] = '0;
    end
    else if (byte_number < 6'(PAYLOAD_BYTES)) begin
      payload_context[31:8] = gather_partial_new;
      payload_context[5:0]  = byte_number + 1'b1;
    end
    else begin
      payload_context[5:0] = byte_number;
    end
  end

  // K4 byte
  logic        k4_bit1;
  logic        k4_bit2;
  logic [10:0] history;
  logic        signal_found;
  logic [14:0] bits_old;
  logic [14:0] bits_new;
  logic [2:0]  crc_old;
  logic [2:0]  crc_next;
  logic        bad_old;
  logic        word_good;
  logic [31:0] k4_context;

  logic        next_locked;
  logic        next_mfi_valid;
  logic [4:0]  next_mfi;
  logic [4:0]  next_position;
  logic        next_bad;
  logic [2:0]  next_crc;
  logic        word_event;
  logic        crc_event;

  assign k4_bit1      = s2_data[7];
  assign k4_bit2      = s2_data[6];
  assign history      = {s2_context[9:0], k4_bit1};
  assign signal_found = (history == ALIGNMENT_SIGNAL);
  assign bits_old     = s2_context[25:11];
  assign crc_old      = s2_context[28:26];
  assign bad_old      = s2_context[29];
  assign crc_next     = crc_step(crc_old, k4_bit2);
  assign word_good    = (crc_next == 3'b000);

  // The SQ and CTRL bits stop shifting after position 14, so the word's
  // first fifteen positions are still in place at position 31.
  assign bits_new = (!s2_locked || (s2_position <= LAST_SQ_POSITION)) ? {bits_old[13:0], k4_bit2} : bits_old;

  always_comb begin
    next_locked    = s2_locked;
    next_mfi_valid = s2_mfi_valid;
    next_mfi       = s2_mfi;
    next_position  = s2_position;
    next_bad       = bad_old;
    next_crc       = crc_old;
    word_event     = 1'b0;
    crc_event      = 1'b0;

    if (s2_valid && s2_k4) begin
      if (!s2_locked) begin
        if (signal_found) begin
          next_locked   = 1'b1;
          next_position = LOCK_POSITION;
          next_bad      = 1'b0;
          next_crc      = crc_eleven(bits_new[10:0]);
        end
      end
      else if (s2_position == LOCK_POSITION) begin
        next_crc = crc_eleven(bits_new[10:0]);
        if (signal_found) begin
          next_bad = 1'b0;
        end
        else if (bad_old) begin
          next_locked    = 1'b0;
          next_mfi_valid = 1'b0;
          next_bad       = 1'b0;
        end
        else begin
          next_bad = 1'b1;
        end
      end
      else if (s2_position > LOCK_POSITION) begin
        next_crc = crc_next;
        if (s2_position == WORD_POSITION) begin
          if (word_good) begin
            next_mfi       = bits_old[14:10];
            next_mfi_valid = 1'b1;
            word_event     = 1'b1;
          end
          else begin
            crc_event = 1'b1;
          end
        end
      end
    end
    else if (s2_valid && s2_mframe && s2_locked) begin
      next_position = s2_position + 1'b1;
      if (s2_position == WORD_POSITION) begin
        next_mfi = s2_mfi + 1'b1;
      end
    end
  end

  assign k4_context = {2'b00, next_bad, next_crc, bits_new, history};

  assign s2_context_new = s2_k4 ? k4_context : payload_context;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked    <= '0;
      mfi_valid <= '0;
      mfi       <= '0;
      position  <= '0;
    end
    else if (s2_valid) begin
      locked[s2_member]    <= next_locked;
      mfi_valid[s2_member] <= next_mfi_valid;
      mfi[s2_member]       <= next_mfi;
      position[s2_member]  <= next_position;
    end
  end

  assign ctx_wr_en   = s2_valid;
  assign ctx_wr_addr = {s2_member, 1'b0, s2_k4};
  assign ctx_wr_data = s2_context_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_write_valid <= 1'b0;
      last_write_addr  <= '0;
      last_write_data  <= '0;
    end
    else begin
      last_write_valid <= ctx_wr_en;
      last_write_addr  <= ctx_wr_addr;
      last_write_data  <= ctx_wr_data;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid       <= 1'b0;
      byte_member      <= '0;
      byte_frame       <= '0;
      byte_index       <= '0;
      word_valid       <= 1'b0;
      word_member      <= '0;
      word_sq          <= '0;
      word_ctrl        <= '0;
      event_crc_error  <= 1'b0;
      event_crc_member <= '0;
    end
    else begin
      byte_valid       <= gather_valid;
      byte_member      <= s2_member;
      byte_frame       <= {s2_mfi, s2_position, s2_frame_index};
      byte_index       <= byte_number;
      word_valid       <= word_event;
      word_member      <= s2_member;
      word_sq          <= bits_old[9:4];
      word_ctrl        <= bits_old[3:0];
      event_crc_error  <= crc_event;
      event_crc_member <= s2_member;
    end
  end

  // The register bank returns the member's group and enable for the byte
  // event from its own tables, registered alongside byte_member.
  assign byte_lookup_member = s2_member;

  assign member_locked    = locked;
  assign member_mfi_valid = mfi_valid;

  // ==========================================================================
  // Status read port
  // ==========================================================================
  always_ff @(posedge clk) begin
    status_locked    <= locked[status_index];
    status_mfi_valid <= mfi_valid[status_index];
    status_mfi       <= mfi[status_index];
  end

endmodule
