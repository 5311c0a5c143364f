// ============================================================================
// group_aligner.sv   Group references, delay window and sequence-order reads
// ============================================================================

module group_aligner
  import vcat_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [GROUPS-1:0]                 cfg_group_enable,

  input  logic                              byte_valid,
  input  logic [MEMBER_W-1:0]               byte_member,
  input  logic [GROUP_W-1:0]                byte_group,
  input  logic                              byte_enable,
  input  logic [FRAME_COUNT_W-1:0]          byte_frame,
  input  logic [5:0]                        byte_index,

  input  logic                              line_valid,
  input  logic [2:0]                        line_bank,
  input  logic [BANK_ADDR_W-1:0]            line_row,
  input  logic [31:0]                       line_data,

  output logic [BANKS-1:0]                  bank_en,
  output logic [BANKS-1:0]                  bank_we,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0] bank_addr,
  output logic [BANKS-1:0][31:0]            bank_wdata,
  input  logic [BANKS-1:0][31:0]            bank_rdata,

  input  logic [MEMBERS-1:0]                current_carrying,
  input  logic [MEMBERS-1:0][GROUP_W-1:0]   current_group,
  input  logic [MEMBERS-1:0][MEMBER_W-1:0]  current_rank,
  input  logic [GROUPS-1:0][6:0]            current_count,
  input  logic [GROUPS-1:0][6:0]            next_count,
  input  logic [MEMBERS-1:0]                next_carrying,
  input  logic [MEMBERS-1:0][GROUP_W-1:0]   next_group,
  input  logic [MEMBERS-1:0]                next_rank_zero,
  input  logic [MEMBERS-1:0]                next_rank_one,
  input  logic [MEMBERS-1:0]                member_live,
  input  logic [GROUPS-1:0]                 next_stale,
  input  logic [GROUPS-1:0]                 group_vacant,
  output logic                              table_change,
  output logic [GROUP_W-1:0]                table_change_group,

  input  logic [GROUPS-1:0]                 group_ready,
  output logic                              aligner_word_valid,
  output logic [GROUP_W-1:0]                aligner_word_group,
  output logic [31:0]                       aligner_word_data,
  output logic                              aligner_word_drop,

  output logic [MEMBERS-1:0]                member_delay_alarm,

  input  logic [MEMBER_W-1:0]               status_index,
  output logic                              status_delay_alarm,
  output logic                              status_running,
  output logic                              event_overrun,
  output logic [GROUP_W-1:0]                event_overrun_group,

  output logic                              burst_first_read,
  output logic [GROUP_W-1:0]                burst_group
);

  localparam int SELECT_W      = (GROUPS > 1) ? $clog2(GROUPS) : 1;
  localparam int FRAME_W       = FRAME_COUNT_W;
  localparam int LAG_FRAMES    = READ_LAG_BYTES / PAYLOAD_BYTES;
  localparam int LAG_REST      = READ_LAG_BYTES % PAYLOAD_BYTES;

  localparam logic signed [FRAME_W-1:0] FRAMES_AHEAD  = FRAME_W'(7);
  localparam logic signed [FRAME_W-1:0] FRAMES_BEHIND = -FRAME_W'(7);
  localparam logic signed [10:0]        READY_LEAD    = 11'(READ_READY_BYTES);
  localparam logic signed [10:0]        LIMIT_LEAD    = 11'(READ_LIMIT_BYTES);

  typedef enum logic [2:0] {
    ACTION_BURST,
    ACTION_START,
    ACTION_OVERRUN,
    ACTION_CHANGE,
    ACTION_SKIP
  } action_t;

  // ==========================================================================
  // Group table
  // ==========================================================================
  logic [GROUPS-1:0]                ref_valid;
  logic [GROUPS-1:0][FRAME_W-1:0]   ref_frame;
  logic [GROUPS-1:0][5:0]           ref_index;
  logic [GROUPS-1:0]                running;
  logic [GROUPS-1:0][FRAME_W-1:0]   read_frame;
  logic [GROUPS-1:0][FRAME_W-8:0]   read_multiframe;
  logic [GROUPS-1:0][5:0]           read_index;
  logic [GROUPS-1:0][MEMBER_W-1:0]  read_rank;
  logic [GROUPS-1:0]                change_pending;
  logic [GROUPS-1:0][MEMBER_W-1:0]  ref_member;
  logic [GROUPS-1:0]                early_valid;
  logic [GROUPS-1:0][FRAME_W-1:0]   early_frame;
  logic [GROUPS-1:0][5:0]           early_index;
  logic [GROUPS-1:0][MEMBER_W-1:0]  early_member;

  logic [GROUPS-1:0]                ref_write;
  logic [GROUPS-1:0]                early_write;
  logic [GROUPS-1:0]                early_drop;
  logic [GROUPS-1:0]                cursor_write;
  logic [GROUPS-1:0]                group_clear;
  logic [GROUPS-1:0]                group_update;
  logic [GROUPS-1:0]                realign_due;

  logic                             window_write;
  logic                             window_early_write;
  logic [FRAME_W-1:0]               window_frame;
  logic [5:0]                       window_index;
  logic [MEMBER_W-1:0]              window_member;

  logic                             engine_write;
  logic [GROUPS-1:0]                lookup_select;
  logic                             engine_running;
  logic [FRAME_W-1:0]               engine_frame;
  logic [5:0]                       engine_index;
  logic [MEMBER_W-1:0]              engine_rank;
  logic                             engine_pending;

  logic [SELECT_W-1:0]              check_group;

  // The gates are held open from the first clock edge in reset to the first
  // edge after it, so that the gated registers are reset in simulation even
  // when rst_n is low from time zero. A flip-flop keeps the reset tree off
  // the gate enables.
  logic gate_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_reset <= 1'b1;
    end
    else begin
      gate_reset <= 1'b0;
    end
  end

  // The member that set E may move to another group and stay live there.
  // Its first byte in the new group clears E in the old one.
  logic [GROUPS-1:0] early_moved;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      early_moved[g] = byte_valid && (byte_member == early_member[g]) && (byte_group != GROUP_W'(g));
    end
  end

  // A group that the LCAS sink finds without an accepted member for a whole
  // sweep is cleared as if disabled, because no member could reach its kept
  // R again, and the next byte of a member that takes part sets R afresh.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      ref_write[g]    = window_write && (check_group == SELECT_W'(g));
      early_write[g]  = window_early_write && (check_group == SELECT_W'(g));
      early_drop[g]   = early_valid[g] && (!member_live[early_member[g]] || early_moved[g]);
      cursor_write[g] = engine_write && lookup_select[g];
      group_clear[g]  = (!cfg_group_enable[g] || group_vacant[g]) && (ref_valid[g] || running[g] || change_pending[g]);
      group_update[g] = ref_write[g] || early_write[g] || early_drop[g] || cursor_write[g] || group_clear[g] || gate_reset;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_entry
    logic                group_clock;
    logic                ref_valid_q;
    logic [FRAME_W-1:0]  ref_frame_q;
    logic [5:0]          ref_index_q;
    logic                running_q;
    logic [FRAME_W-1:0]  read_frame_q;
    logic [5:0]          read_index_q;
    logic [MEMBER_W-1:0] read_rank_q;
    logic                change_pending_q;
    logic [MEMBER_W-1:0] ref_member_q;
    logic                early_valid_q;
    logic [FRAME_W-1:0]  early_frame_q;
    logic [5:0]          early_index_q;
    logic [MEMBER_W-1:0] early_member_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (group_update[g]),
      .test_enable (scan_en),
      .gclk        (group_clock)
    );

    always_ff @(posedge group_clock or negedge rst_n) begin
      if (!rst_n) begin
        ref_valid_q      <= 1'b0;
        ref_frame_q      <= '0;
        ref_index_q      <= '0;
        running_q        <= 1'b0;
        read_frame_q     <= '0;
        read_index_q     <= '0;
        read_rank_q      <= '0;
        change_pending_q <= 1'b0;
        ref_member_q     <= '0;
        early_valid_q    <= 1'b0;
        early_frame_q    <= '0;
        early_index_q    <= '0;
        early_member_q   <= '0;
      end
      else if (group_clear[g]) begin
        ref_valid_q      <= 1'b0;
        running_q        <= 1'b0;
        change_pending_q <= 1'b0;
        early_valid_q    <= 1'b0;
      end
      else begin
        if (ref_write[g]) begin
          ref_valid_q  <= 1'b1;
          ref_frame_q  <= window_frame;
          ref_index_q  <= window_index;
          ref_member_q <= window_member;
        end
        if (early_write[g]) begin
          early_valid_q  <= 1'b1;
          early_frame_q  <= window_frame;
          early_index_q  <= window_index;
          early_member_q <= window_member;
        end
        else if (early_drop[g]) begin
          early_valid_q <= 1'b0;
        end
        if (cursor_write[g]) begin
          running_q        <= engine_running;
          read_frame_q     <= engine_frame;
          read_index_q     <= engine_index;
          read_rank_q      <= engine_rank;
          change_pending_q <= engine_pending;
        end
      end
    end

    assign ref_valid[g]       = ref_valid_q;
    assign ref_frame[g]       = ref_frame_q;
    assign ref_index[g]       = ref_index_q;
    assign running[g]         = running_q;
    assign read_frame[g]      = read_frame_q;
    assign read_multiframe[g] = read_frame_q[FRAME_W-1:7];
    assign read_index[g]      = read_index_q;
    assign read_rank[g]       = read_rank_q;
    assign change_pending[g]  = change_pending_q;
    assign ref_member[g]      = ref_member_q;
    assign early_valid[g]     = early_valid_q;
    assign early_frame[g]     = early_frame_q;
    assign early_index[g]     = early_index_q;
    assign early_member[g]    = early_member_q;
  end

  // A cursor that waits for its table change stands at rank 0, since the
  // member search reads the next table only at ranks 0 and 1. This flip-flop
  // feeds only the assertion, so synthesis removes it.
  logic pending_checked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_checked <= 1'b0;
    end
    else begin
      pending_checked <= 1'b1;
      for (int g = 0; g < GROUPS; g++) begin
        if (pending_checked && change_pending[g]) begin
          assert (read_rank[g] == '0)
            else $error("group %0d waits for its table change at rank %0d", g, read_rank[g]);
        end
      end
    end
  end

  // ==========================================================================
  // Window check
  // ==========================================================================
  // Stage A compares the byte with the table and, in parallel, with the byte
  // in stage B. Stage B picks the second result when that byte moves the
  // same group's reference, so a byte always sees the update of the byte
  // just before it.

  // The window test is decoded from the frame and index differences, with
  // no multiplication, to keep the group table update within one cycle.
  // D = 34 * dF + db, with |db| <= 33. A byte ahead of its base is inside
  // when D - 1 <= WINDOW_BYTES, because the member that set the base lies
  // between its latest byte and the next position.
  localparam int WINDOW_FRAMES = WINDOW_BYTES / PAYLOAD_BYTES;
  localparam int WINDOW_REST   = WINDOW_BYTES % PAYLOAD_BYTES;

  localparam logic signed [FRAME_W-1:0] FRAME_ZERO   = '0;
  localparam logic signed [FRAME_W-1:0] EDGE_AHEAD   = FRAME_W'(WINDOW_FRAMES);
  localparam logic signed [FRAME_W-1:0] EDGE_BEHIND  = -FRAME_W'(WINDOW_FRAMES);
  localparam logic signed [FRAME_W-1:0] BEYOND_AHEAD = FRAME_W'(WINDOW_FRAMES + 1);
  localparam logic signed [FRAME_W-1:0] BEYOND_BEHIND = -FRAME_W'(WINDOW_FRAMES + 1);
  localparam logic signed [6:0]         REST_HIGH    = 7'(WINDOW_REST + 1);
  localparam logic signed [6:0]         REST_LOW     = -7'(WINDOW_REST);
  localparam logic signed [6:0]         BEYOND_HIGH  = 7'(WINDOW_REST + 1 - PAYLOAD_BYTES);
  localparam logic signed [6:0]         BEYOND_LOW   = 7'(PAYLOAD_BYTES - WINDOW_REST);

  function automatic logic [2:0] window_class(
    input logic [FRAME_W-1:0] frame,
    input logic [5:0]         index,
    input logic [FRAME_W-1:0] base_frame,
    input logic [5:0]         base_index
  );
    logic signed [FRAME_W-1:0] frame_difference;
    logic signed [6:0]         index_difference;
    logic                      near;
    logic                      in_window;
    frame_difference = $signed(frame - base_frame);
    index_difference = $signed({1'b0, index}) - $signed({1'b0, base_index});
    near      = (frame_difference <= FRAMES_AHEAD) && (frame_difference >= FRAMES_BEHIND);
    in_window = ((frame_difference < EDGE_AHEAD) && (frame_difference > EDGE_BEHIND))
             || ((frame_difference == EDGE_AHEAD) && (index_difference <= REST_HIGH))
             || ((frame_difference == EDGE_BEHIND) && (index_difference >= REST_LOW))
             || ((frame_difference == BEYOND_AHEAD) && (index_difference <= BEYOND_HIGH))
             || ((frame_difference == BEYOND_BEHIND) && (index_difference >= BEYOND_LOW));
    window_class[2] = near && ((frame_difference < FRAME_ZERO) || ((frame_difference == FRAME_ZERO) && (index_difference < 7'sd0)));
    window_class[1] = near && in_window;
    window_class[0] = near && ((frame_difference > FRAME_ZERO) || ((frame_difference == FRAME_ZERO) && (index_difference > 7'sd0)));
  endfunction

  logic                 a_take_part;
  logic                 a_group_exists;
  logic [SELECT_W-1:0]  a_group;
  logic [2:0]           a_table_class;
  logic [2:0]           a_early_class;
  logic [2:0]           a_previous_class;

  logic                 b_valid;
  logic                 b_idle;
  logic [MEMBER_W-1:0]  b_member;
  logic [SELECT_W-1:0]  b_group;
  logic [FRAME_W-1:0]   b_frame;
  logic [5:0]           b_index;
  logic                 b_ref_valid;
  logic [2:0]           b_previous_class;
  logic                 b_same_group;
  logic                 b_previous_wrote;
  logic                 b_ref_owner;
  logic                 b_early_valid;

  // R is never checked for a byte behind it, nor E for a byte ahead of it.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]           b_table_class;
  logic [2:0]           b_early_class;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                 b_early_owner;
  logic                 b_same_member;
  logic                 b_previous_early;

  logic                 b_use_previous;
  logic                 b_use_previous_early;
  logic                 b_has_ref;
  logic                 b_inside;
  logic                 b_ahead;
  logic                 b_owns_ref;
  logic                 b_has_early;
  logic                 b_spread_inside;
  logic                 b_below_early;
  logic                 b_owns_early;
  logic                 b_spread_ok;
  logic                 b_accept;

  logic [MEMBERS-1:0]   delay_alarm;

  assign a_group        = byte_group[SELECT_W-1:0];
  assign a_group_exists = (byte_group < GROUP_W'(GROUPS));
  assign a_take_part    = byte_valid && a_group_exists && byte_enable && cfg_group_enable[a_group];

  assign a_table_class    = window_class(byte_frame, byte_index, ref_frame[a_group], ref_index[a_group]);
  assign a_early_class    = window_class(byte_frame, byte_index, early_frame[a_group], early_index[a_group]);
  assign a_previous_class = window_class(byte_frame, byte_index, b_frame, b_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid          <= 1'b0;
      b_idle           <= 1'b0;
      b_member         <= '0;
      b_group          <= '0;
      b_frame          <= '0;
      b_index          <= '0;
      b_ref_valid      <= 1'b0;
      b_table_class    <= '0;
      b_previous_class <= '0;
      b_same_group     <= 1'b0;
      b_previous_wrote <= 1'b0;
      b_ref_owner      <= 1'b0;
      b_early_valid    <= 1'b0;
      b_early_class    <= '0;
      b_early_owner    <= 1'b0;
      b_same_member    <= 1'b0;
      b_previous_early <= 1'b0;
    end
    else begin
      b_valid          <= a_take_part;
      b_idle           <= byte_valid && !a_take_part;
      b_member         <= byte_member;
      b_group          <= a_group;
      b_frame          <= byte_frame;
      b_index          <= byte_index;
      b_ref_valid      <= ref_valid[a_group];
      b_table_class    <= a_table_class;
      b_previous_class <= a_previous_class;
      b_same_group     <= b_valid && (b_group == a_group);
      b_previous_wrote <= window_write;
      b_ref_owner      <= (ref_member[a_group] == byte_member);
      b_early_valid    <= early_valid[a_group];
      b_early_class    <= a_early_class;
      b_early_owner    <= (early_member[a_group] == byte_member);
      b_same_member    <= (b_member == byte_member);
      b_previous_early <= window_early_write;
    end
  end

  // A byte that lands in the same cycle as the previous byte's write uses
  // the comparison with that byte, because the table still holds the old R.
  assign b_use_previous = b_same_group && b_previous_wrote;
  assign b_has_ref      = b_use_previous || b_ref_valid;
  assign b_inside       = b_use_previous ? b_previous_class[1] : b_table_class[1];
  assign b_ahead        = b_use_previous ? b_previous_class[0] : b_table_class[0];
  assign b_owns_ref     = b_use_previous ? b_same_member : b_ref_owner;

  // Spread: the earliest accepted position E and its member sit beside R.
  // A byte that passes R is accepted only when its own member set R or it
  // stays within the window of E, so the most-delayed member is never
  // pushed out by a new lead.
  assign b_use_previous_early = b_same_group && b_previous_early;
  assign b_has_early          = b_use_previous_early || b_early_valid;
  assign b_spread_inside      = b_use_previous_early ? b_previous_class[1] : b_early_class[1];
  assign b_below_early        = b_use_previous_early ? b_previous_class[2] : b_early_class[2];
  assign b_owns_early         = b_use_previous_early ? b_same_member : b_early_owner;

  assign b_spread_ok = !b_ahead || b_owns_ref || !b_has_early || b_spread_inside;
  assign b_accept    = !b_has_ref || (b_inside && b_spread_ok);

  assign check_group        = b_group;
  assign window_write       = b_valid && cfg_group_enable[b_group] && b_accept && (!b_has_ref || b_ahead);
  assign window_early_write = b_valid && cfg_group_enable[b_group] && b_accept && (!b_has_ref || !b_has_early || b_owns_early || b_below_early);
  assign window_frame       = b_frame;
  assign window_index       = b_index;
  assign window_member      = b_member;

  logic                refuse_valid;
  logic [MEMBER_W-1:0] refuse_member;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_alarm <= '0;
    end
    else begin
      if (b_valid) begin
        delay_alarm[b_member] <= !b_accept;
      end
      else if (b_idle) begin
        delay_alarm[b_member] <= 1'b0;
      end
      if (refuse_valid) begin
        delay_alarm[refuse_member] <= 1'b1;
      end
    end
  end

  // Blocks completed by each member
  // A member's count of completed 16-byte blocks is kept modulo 32, over
  // 512 byte positions, so that a reader at most 256 positions behind the
  // member and one ahead of it fall in separate halves of the range. Each
  // byte that loads the count loads the block of the member's next
  // position, and a class that tells which reads that count may pass:
  //
  // - BLOCKS_BEHIND: an accepted byte, or a byte of a member that takes
  //   part in no group inside the window at or behind R of its configured
  //   group. Reads 1 to 16 blocks behind the count are written.
  // - BLOCKS_AHEAD: a byte of a member that takes part in no group inside
  //   the window ahead of R. Its writes may already have reused the bank
  //   addresses of reads 256 positions behind its next one, so only reads 1
  //   to 15 blocks behind the count are written.
  // - BLOCKS_NONE: a byte of a member that takes part in no group outside
  //   the window, or while that group has no R. No read is written.
  //
  // A refused byte of a member that takes part leaves count and class as
  // they are, so the count of a member that takes part never lies ahead of
  // R. An accepted member lies at least 18 positions ahead of every read, so
  // the block containing the read is always complete for it.
  //
  // The count stays fixed while the member sends nothing, and the reads
  // reach the same block number again 512 positions on, so the class also
  // follows R of the group that the member's current table entry places it
  // in, at every write of that R. A write moves R on by at most 205
  // positions, so by at most 13 blocks:
  //
  // - When R lies 16 to 28 blocks past a BLOCKS_BEHIND count, every read
  //   within the limit lies at or past the member's next position, and the
  //   class becomes BLOCKS_NONE. A count 15 or fewer blocks behind R before
  //   a write lies in that band after it, before the reads, which lie at
  //   least 13 blocks behind R, could take it as written again at 29.
  // - When R lies 1 to 15 blocks past a BLOCKS_AHEAD count, R has passed the
  //   member's next position, no read within the limit reaches a reused
  //   address, and the class becomes BLOCKS_BEHIND. An ahead count lies at
  //   most 13 blocks ahead of R, so it reaches that band first. From 16 to
  //   31 and 0 blocks the member may still lie ahead of R, and the class
  //   is kept.
  // - When R is set afresh after the group had none, every class becomes
  //   BLOCKS_NONE, since the new R bears no relation to the counts. The
  //   member whose byte set it loads its count again with its next byte,
  //   long before its group reads.
  //
  // A byte of the member that loads the count in the same cycle wins.
  localparam logic [1:0] BLOCKS_BEHIND = 2'd0;
  localparam logic [1:0] BLOCKS_NONE   = 2'd1;
  localparam logic [1:0] BLOCKS_AHEAD  = 2'd2;

  logic [MEMBERS-1:0][4:0] member_blocks;
  logic [MEMBERS-1:0][1:0] member_class;
  logic [8:0]              b_position;
  logic [8:0]              b_position_next;
  logic [1:0]              b_class_next;

  assign b_position      = {b_frame[3:0], 5'b0} + {b_frame[7:0], 1'b0} + {3'b0, b_index};
  assign b_position_next = b_position + 1'b1;

  always_comb begin
    b_class_next = BLOCKS_BEHIND;
    if (b_idle) begin
      if (!b_ref_valid || !b_table_class[1]) begin
        b_class_next = BLOCKS_NONE;
      end
      else if (b_table_class[0]) begin
        b_class_next = BLOCKS_AHEAD;
      end
    end
  end

  // Writes of R, one cycle later. age_base is R's block less 28, so that a
  // count's offset from it is 28 less its distance behind R.
  logic               age_valid;
  logic               age_first;
  logic [GROUPS-1:0]  age_groups;
  logic [4:0]         age_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_valid  <= 1'b0;
      age_first  <= 1'b0;
      age_groups <= '0;
      age_base   <= '0;
    end
    else begin
      age_valid  <= window_write;
      age_first  <= !b_has_ref;
      age_groups <= GROUPS'(1) << b_group;
      age_base   <= b_position[8:4] - 5'd28;
    end
  end

  for (genvar m = 0; m < MEMBERS; m++) begin : g_blocks
    logic              blocks_clock;
    logic              class_clock;
    logic              load;
    logic [GROUPS-1:0] in_group;
    logic              age_hit;
    logic [4:0]        age_offset;
    logic              age_expire;
    logic              age_pass;
    logic              age_change;
    logic [4:0]        blocks_q;
    logic [1:0]        class_q;

    for (genvar g = 0; g < GROUPS; g++) begin : g_in_group
      assign in_group[g] = (current_group[m] == GROUP_W'(g));
    end

    assign load       = ((b_valid && b_accept) || b_idle) && (b_member == MEMBER_W'(m));
    assign age_hit    = age_valid && ((age_groups & in_group) != '0);
    assign age_offset = blocks_q - age_base;
    assign age_expire = (class_q == BLOCKS_BEHIND) && (age_offset <= 5'd12);
    assign age_pass   = (class_q == BLOCKS_AHEAD) && (age_offset >= 5'd13) && (age_offset <= 5'd27);
    assign age_change = age_hit && (age_first ? (class_q != BLOCKS_NONE) : (age_expire || age_pass));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (blocks_clock)
    );

    always_ff @(posedge blocks_clock) begin
      blocks_q <= b_position_next[8:4];
    end

    clock_gate u_class_gate (
      .clk         (clk),
      .enable      (load || age_change || gate_reset),
      .test_enable (scan_en),
      .gclk        (class_clock)
    );

    always_ff @(posedge class_clock or negedge rst_n) begin
      if (!rst_n) begin
        class_q <= BLOCKS_NONE;
      end
      else if (load) begin
        class_q <= b_class_next;
      end
      else if (age_pass && !age_first) begin
        class_q <= BLOCKS_BEHIND;
      end
      else begin
        class_q <= BLOCKS_NONE;
      end
    end

    assign member_blocks[m] = blocks_q;
    assign member_class[m]  = class_q;
  end

  assign member_delay_alarm = delay_alarm;

  // status read port
  logic group_running;

  always_comb begin
    group_running = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      if (status_index[GROUP_W-1:0] == GROUP_W'(g)) begin
        group_running = running[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    status_delay_alarm <= delay_alarm[status_index];
    status_running     <= group_running;
  end

  // ==========================================================================
  // Read lag of each group
  // ==========================================================================
  logic [GROUPS-1:0] lag_ready;
  logic [GROUPS-1:0] lag_over;
  logic [GROUPS-1:0] lead_ready;
  logic [GROUPS-1:0] lead_over;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [FRAME_W-1:0] frame_lead;
      logic signed [6:0]  index_lead;
      logic signed [10:0] lead;
      logic               far;
      frame_lead    = ref_frame[g] - read_frame[g];
      index_lead    = $signed({1'b0, ref_index[g]}) - $signed({1'b0, read_index[g]});
      far           = !frame_lead[FRAME_W-1] && (frame_lead[FRAME_W-2:4] != '0);
      lead          = $signed({1'b0, frame_lead[3:0]}) * 11'sd34 + 11'(index_lead);
      lead_ready[g] = running[g] && ref_valid[g] && !frame_lead[FRAME_W-1] && (far || (lead >= READY_LEAD));
      lead_over[g]  = running[g] && ref_valid[g] && !frame_lead[FRAME_W-1] && (far || (lead > LIMIT_LEAD));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_ready <= '0;
      lag_over  <= '0;
    end
    else begin
      lag_ready <= lead_ready;
      lag_over  <= lead_over;
    end
  end

  // ==========================================================================
  // Live carrying members of each group
  // ==========================================================================
  // A member that stops qualifying leaves the read order at once, and a group
  // whose current table holds no live carrying member is skipped, not read.
  logic [MEMBERS-1:0] current_live;
  logic [MEMBERS-1:0] next_live;
  logic [GROUPS-1:0]  group_live;
  logic [GROUPS-1:0]  group_live_any;

  assign current_live = current_carrying & member_live;
  assign next_live    = next_carrying & member_live;

  always_comb begin
    group_live_any = '0;
    for (int m = 0; m < MEMBERS; m++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (current_live[m] && (current_group[m] == GROUP_W'(g))) begin
          group_live_any[g] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_live <= '0;
    end
    else begin
      group_live <= group_live_any;
    end
  end

  // ==========================================================================
  // Requests and round robin
  // ==========================================================================
  logic [GROUPS-1:0]   request_start;
  logic [GROUPS-1:0]   request_overrun;
  logic [GROUPS-1:0]   request_change;
  logic [GROUPS-1:0]   request_skip;
  logic [GROUPS-1:0]   request_burst;
  logic [GROUPS-1:0]   request_any;
  logic [GROUPS-1:0]   recent;
  logic [GROUPS-1:0]   request_masked;

  logic                pick_valid;
  logic [SELECT_W-1:0] pick_group;
  action_t             pick_action;
  logic                pick_load;
  logic                pick_drop;
  logic                pick_found;
  logic [SELECT_W-1:0] pick_next_group;
  action_t             pick_next_action;
  logic [SELECT_W-1:0] last_served;

  logic                engine_busy;
  logic [1:0]          engine_slot;
  logic [SELECT_W-1:0] lookup_group_held;
  logic                lookup_hit;
  logic                writes_idle;
  logic                burst_begin;
  logic                burst_continues;
  logic                lookup_live;
  logic                burst_stuck;
  logic                lookup_valid;
  logic [SELECT_W-1:0] lookup_group;

  logic                do_action;
  logic                pick_fresh;
  logic                action_last_valid;
  logic [SELECT_W-1:0] action_last_group;

  // An action changes the group's read position, and the lag flags follow
  // two cycles later, so the group sits out the arbitration for that time.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      recent[g] = (do_action && (pick_group == SELECT_W'(g))) || (action_last_valid && (action_last_group == SELECT_W'(g)));
    end
  end

  // A table change waits while a word of the group is still on its way
  // into the next table. A burst passes at most six position wraps, so one
  // that starts in the last six positions of a 16 ms multiframe can make
  // the change.
  localparam logic [5:0] CHANGE_REACH = 6'(PAYLOAD_BYTES - 6);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic                active;
      logic                settled;
      logic                table_wait;
      logic [FRAME_W-1:0]  frame;
      frame      = read_frame[g];
      active     = cfg_group_enable[g] && !recent[g];
      settled    = running[g] && lag_ready[g] && !lag_over[g] && !realign_due[g];
      table_wait = next_stale[g] && (change_pending[g] || ((frame[6:0] == 7'h7F) && (read_index[g] >= CHANGE_REACH)));
      request_start[g]   = active && ref_valid[g] && !running[g];
      request_overrun[g] = active && running[g] && (lag_over[g] || realign_due[g]);
      request_change[g]  = active && settled && change_pending[g] && !table_wait;
      request_skip[g]    = active && settled && !change_pending[g] && ((current_count[g] == '0) || !group_live[g]);
      request_burst[g]   = active && settled && !change_pending[g] && (current_count[g] != '0) && group_live[g] && group_ready[g] && !table_wait;
      request_any[g]     = request_start[g] || request_overrun[g] || request_change[g] || request_skip[g] || request_burst[g];
    end
  end

  // first requester after the group served last, else the first of all
  always_comb begin
    pick_found      = 1'b0;
    pick_next_group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      request_masked[g] = request_any[g] && (SELECT_W'(g) > last_served);
    end
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (request_any[g]) begin
        pick_found      = 1'b1;
        pick_next_group = SELECT_W'(g);
      end
    end
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (request_masked[g]) begin
        pick_next_group = SELECT_W'(g);
      end
    end
  end

  always_comb begin
    if (request_start[pick_next_group]) begin
      pick_next_action = ACTION_START;
    end
    else if (request_overrun[pick_next_group]) begin
      pick_next_action = ACTION_OVERRUN;
    end
    else if (request_change[pick_next_group]) begin
      pick_next_action = ACTION_CHANGE;
    end
    else if (request_skip[pick_next_group]) begin
      pick_next_action = ACTION_SKIP;
    end
    else begin
      pick_next_action = ACTION_BURST;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid        <= 1'b0;
      pick_fresh        <= 1'b0;
      pick_group        <= '0;
      lookup_group_held <= '0;
      lookup_select     <= GROUPS'(1);
      pick_action       <= ACTION_BURST;
      last_served       <= '0;
      action_last_valid <= 1'b0;
      action_last_group <= '0;
    end
    else begin
      if (burst_begin) begin
        pick_valid <= 1'b0;
        pick_fresh <= 1'b0;
      end
      else if (pick_load) begin
        pick_valid  <= pick_found;
        pick_fresh  <= 1'b1;
        pick_group  <= pick_next_group;
        pick_action <= pick_next_action;
      end
      else begin
        pick_fresh <= 1'b0;
      end

      // The lookup group is kept in its own register, equal to the burst's
      // group while a burst runs and to pick_group otherwise, so that the
      // cursor select does not start behind a multiplexer.
      if (burst_continues) begin
        lookup_group_held <= lookup_group;
        lookup_select     <= lookup_select;
      end
      else if (pick_load && !burst_begin) begin
        lookup_group_held <= pick_next_group;
        lookup_select     <= GROUPS'(1) << pick_next_group;
      end
      else begin
        lookup_group_held <= pick_group;
        lookup_select     <= GROUPS'(1) << pick_group;
      end
      if (do_action || burst_begin) begin
        last_served <= pick_group;
      end
      action_last_valid <= do_action;
      action_last_group <= pick_group;
    end
  end

  // ==========================================================================
  // Lookup stage
  // ==========================================================================
  // One byte of a burst is stepped each cycle. The cursor gives the byte's
  // position and its rank in the group's sequence order, and it advances by
  // the group's carrying count, taken from the next table when the cursor
  // has just entered a new 16 ms multiframe. That table change is made at
  // the end of the cycle, so the member search one cycle later always reads
  // the current table. A rank below the count always has its member, which
  // keeps the search off the cursor's own update.

  logic [FRAME_W-1:0]  cursor_frame;
  logic [5:0]          cursor_index;
  logic [MEMBER_W-1:0] cursor_rank;
  logic                cursor_pending;
  logic [GROUP_W-1:0]  lookup_group_id;


  logic                rank_wrap;
  logic                index_wrap;
  logic [FRAME_W-1:0]  step_frame;
  logic [5:0]          step_index;
  logic [MEMBER_W-1:0] step_rank;
  logic                step_enters;

  logic [FRAME_W-1:0]  action_ref_frame;
  logic [5:0]          action_ref_index;
  logic [FRAME_W-1:7]  pick_multiframe;
  logic [FRAME_W-1:0]  lag_target_frame;
  logic [5:0]          lag_target_index;
  logic [FRAME_W-1:0]  lag_frame;
  logic [5:0]          lag_index;
  logic                lag_enters;

  assign burst_begin  = !engine_busy && pick_valid && (pick_action == ACTION_BURST) && writes_idle && running[pick_group];
  assign do_action    = !engine_busy && pick_valid && !pick_fresh && (pick_action != ACTION_BURST);
  assign lookup_valid = engine_busy || burst_begin;
  assign lookup_group = lookup_group_held;
  assign pick_drop    = pick_valid && (pick_action == ACTION_BURST) && !running[pick_group];

  // The next pick is taken in the last lookup of a burst, so that the word
  // in flight has been counted by group_ready when a second burst follows.
  assign pick_load    = (!pick_valid || do_action || pick_drop) && (!engine_busy || (engine_slot == 2'd3));

  // Every group's next cursor is formed ahead of the group select, so the
  // lookup path holds one multiplexer and no carry chain.
  logic [GROUPS-1:0]                group_count_zero;
  logic [GROUPS-1:0]                group_rank_wrap;
  logic [GROUPS-1:0]                group_index_wrap;
  logic [GROUPS-1:0][MEMBER_W-1:0]  group_rank_step;
  logic [GROUPS-1:0][5:0]           group_index_step;
  logic [GROUPS-1:0][FRAME_W-1:0]   group_frame_step;
  logic [GROUPS-1:0]                group_frame_enters;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [6:0]         count;
      logic [FRAME_W-1:0] frame;
      count                  = change_pending[g] ? next_count[g] : current_count[g];
      frame                  = read_frame[g];
      group_count_zero[g]    = (count == '0);
      group_rank_wrap[g]     = ({1'b0, read_rank[g]} + 7'd1) >= count;
      group_index_wrap[g]    = (read_index[g] == 6'(PAYLOAD_BYTES - 1));
      group_rank_step[g]     = read_rank[g] + 1'b1;
      group_index_step[g]    = group_index_wrap[g] ? '0 : read_index[g] + 1'b1;
      group_frame_step[g]    = frame + 1'b1;
      group_frame_enters[g]  = (frame[6:0] == 7'h7F);
    end
  end

  // The cursor values are picked with the one-hot copy of the lookup group,
  // an AND-OR per bit, because the binary select fanned out to every group
  // multiplexer was the slowest path into the group registers.
  logic                lookup_count_zero;
  logic [MEMBER_W-1:0] lookup_rank_step;
  logic [5:0]          lookup_index_step;
  logic [FRAME_W-1:0]  lookup_frame_step;
  logic                lookup_frame_enters;

  always_comb begin
    cursor_frame        = '0;
    cursor_index        = '0;
    cursor_rank         = '0;
    cursor_pending      = 1'b0;
    lookup_count_zero   = 1'b0;
    rank_wrap           = 1'b0;
    index_wrap          = 1'b0;
    lookup_rank_step    = '0;
    lookup_index_step   = '0;
    lookup_frame_step   = '0;
    lookup_frame_enters = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      if (lookup_select[g]) begin
        cursor_frame        = cursor_frame | read_frame[g];
        cursor_index        = cursor_index | read_index[g];
        cursor_rank         = cursor_rank | read_rank[g];
        cursor_pending      = cursor_pending | change_pending[g];
        lookup_count_zero   = lookup_count_zero | group_count_zero[g];
        rank_wrap           = rank_wrap | group_rank_wrap[g];
        index_wrap          = index_wrap | group_index_wrap[g];
        lookup_rank_step    = lookup_rank_step | group_rank_step[g];
        lookup_index_step   = lookup_index_step | group_index_step[g];
        lookup_frame_step   = lookup_frame_step | group_frame_step[g];
        lookup_frame_enters = lookup_frame_enters | group_frame_enters[g];
      end
    end
  end

  assign lookup_group_id = GROUP_W'(lookup_group);
  assign lookup_hit      = !lookup_count_zero;

  // cursor step
  assign step_rank   = rank_wrap ? '0 : lookup_rank_step;
  assign step_index  = rank_wrap ? lookup_index_step : cursor_index;
  assign step_frame  = (rank_wrap && index_wrap) ? lookup_frame_step : cursor_frame;
  assign step_enters = rank_wrap && index_wrap && lookup_frame_enters;


  // positions for the actions, from the group's reference
  assign action_ref_frame = ref_frame[pick_group];
  assign action_ref_index = ref_index[pick_group];
  assign pick_multiframe  = read_multiframe[pick_group];

  always_comb begin
    if (action_ref_index >= 6'(LAG_REST)) begin
      lag_target_index = action_ref_index - 6'(LAG_REST);
      lag_target_frame = action_ref_frame - FRAME_W'(LAG_FRAMES);
    end
    else begin
      lag_target_index = action_ref_index + 6'(PAYLOAD_BYTES - LAG_REST);
      lag_target_frame = action_ref_frame - FRAME_W'(LAG_FRAMES + 1);
    end
  end

  // The target R - 224 of the picked group is registered, and an action
  // waits one cycle after its pick, to keep the subtraction off the group
  // table update. R may move on in that cycle, which leaves the new lag a
  // little above 224.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_frame  <= '0;
      lag_index  <= '0;
      lag_enters <= 1'b0;
    end
    else begin
      lag_frame  <= lag_target_frame;
      lag_index  <= lag_target_index;
      lag_enters <= (lag_target_frame[FRAME_W-1:7] != pick_multiframe);
    end
  end

  // cursor write-back
  always_comb begin
    engine_write   = 1'b0;
    engine_running = 1'b1;
    engine_frame   = cursor_frame;
    engine_index   = cursor_index;
    engine_rank    = cursor_rank;
    engine_pending = cursor_pending;
    table_change   = 1'b0;

    if (lookup_valid) begin
      if (lookup_hit) begin
        engine_write   = 1'b1;
        engine_frame   = step_frame;
        engine_index   = step_index;
        engine_rank    = step_rank;
        engine_pending = step_enters;
        table_change   = cursor_pending;
      end
      else if (cursor_pending) begin
        engine_write   = 1'b1;
        engine_pending = 1'b0;
        table_change   = 1'b1;
      end
    end
    else if (do_action) begin
      engine_write = 1'b1;
      case (pick_action)
        ACTION_START: begin
          engine_frame   = {action_ref_frame[FRAME_W-1:7] + 1'b1, 7'b0};
          engine_index   = '0;
          engine_rank    = '0;
          engine_pending = 1'b1;
        end
        ACTION_OVERRUN: begin
          engine_frame   = lag_frame;
          engine_index   = lag_index;
          engine_rank    = '0;
          engine_pending = cursor_pending || lag_enters;
        end
        ACTION_SKIP: begin
          engine_rank = '0;
          if (lag_enters) begin
            engine_frame   = {cursor_frame[FRAME_W-1:7] + 1'b1, 7'b0};
            engine_index   = '0;
            engine_pending = 1'b1;
          end
          else begin
            engine_frame = lag_frame;
            engine_index = lag_index;
          end
        end
        default: begin
          engine_pending = 1'b0;
          table_change   = 1'b1;
        end
      endcase
    end
  end

  assign table_change_group = lookup_group_id;

  // burst sequencing
  // The slot counts the bytes found, so a rank whose member no longer
  // qualifies costs one lookup cycle and no byte. A burst that passes six
  // position wraps without its four bytes has lost its last live member and
  // is dropped, to keep the cursor from running ahead of the reference.
  // The member of every lookup after the first was searched one cycle ahead
  // (ahead_live), so the end of a burst is decided from registered hits. The
  // first lookup cannot end a burst, and its own search only reaches
  // registers.
  logic [2:0] burst_wraps;
  logic [1:0] slot_base;
  logic       prior_live;
  logic       ahead_live;
  logic       lookup_first;

  assign lookup_first    = !engine_busy;
  assign engine_slot     = slot_base + 2'(prior_live);
  assign burst_stuck     = lookup_hit && rank_wrap && !ahead_live && (burst_wraps == 3'd5);
  assign burst_continues = lookup_valid && lookup_hit && !burst_stuck && !(ahead_live && (engine_slot == 2'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      slot_base   <= '0;
      prior_live  <= 1'b0;
      burst_wraps <= '0;
    end
    else if (lookup_valid) begin
      engine_busy <= burst_continues;
      if (!burst_continues) begin
        slot_base   <= '0;
        prior_live  <= 1'b0;
        burst_wraps <= '0;
      end
      else begin
        slot_base   <= engine_slot;
        prior_live  <= lookup_live;
        burst_wraps <= burst_wraps + 3'(rank_wrap);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_overrun       <= 1'b0;
      event_overrun_group <= '0;
    end
    else begin
      event_overrun       <= do_action && (pick_action == ACTION_OVERRUN);
      event_overrun_group <= GROUP_W'(pick_group);
    end
  end

  // ==========================================================================
  // Member search and match stage
  // ==========================================================================
  // Two searches run in the lookup cycle and reach only registers. The first
  // finds the member of the cursor's rank and serves the first lookup of a
  // burst. The second finds the member of the rank that the cursor steps to,
  // in the table that the next lookup will read, and serves every later
  // lookup from registered hits. A table is read in its next form when the
  // cursor has just entered a new multiframe (its table change is made at
  // the end of that lookup). A member that stops qualifying is therefore
  // seen one lookup later than the search itself.
  //
  // A cursor that reads the next table has just entered a multiframe, and
  // every cursor write that sets change_pending also sets rank 0 (asserted
  // below). The next table is therefore searched only for rank 0 (the
  // cursor's own rank, and the wrap) and rank 1 (the step), and the LCAS
  // sink sends the two flags rank_at_next of each member in place of its
  // next rank.
  function automatic logic [MEMBERS-1:0] member_hits(
    input logic                             use_next,
    input logic [GROUP_W-1:0]               group,
    input logic [MEMBER_W-1:0]              rank,
    input logic [MEMBERS-1:0]               live_now,
    input logic [MEMBERS-1:0][GROUP_W-1:0]  group_now,
    input logic [MEMBERS-1:0][MEMBER_W-1:0] rank_now,
    input logic [MEMBERS-1:0]               live_next,
    input logic [MEMBERS-1:0][GROUP_W-1:0]  group_next,
    input logic [MEMBERS-1:0]               rank_at_next
  );
    for (int m = 0; m < MEMBERS; m++) begin
      logic now_hit;
      logic next_hit;
      now_hit        = live_now[m] && (group_now[m] == group) && (rank_now[m] == rank);
      next_hit       = live_next[m] && (group_next[m] == group) && rank_at_next[m];
      member_hits[m] = use_next ? next_hit : now_hit;
    end
  endfunction

  function automatic logic [MEMBER_W-1:3] member_row(input logic [MEMBERS-1:0] hits);
    member_row = '0;
    for (int m = 0; m < MEMBERS; m++) begin
      if (hits[m]) begin
        member_row = member_row | (MEMBER_W-3)'(m >> 3);
      end
    end
  endfunction

  function automatic logic [BANKS-1:0] member_bank(input logic [MEMBERS-1:0] hits);
    member_bank = '0;
    for (int m = 0; m < MEMBERS; m++) begin
      member_bank[m % BANKS] = member_bank[m % BANKS] | hits[m];
    end
  endfunction

  logic [MEMBERS-1:0]     search_hit;
  logic [MEMBERS-1:0]     wrap_hit;
  logic [MEMBERS-1:0]     step_hit;
  logic [MEMBERS-1:0]     ahead_hit;
  logic [MEMBERS-1:0]     ahead_hit_held;
  logic                   search_live;
  logic                   wrap_use_next;
  logic                   ahead_found;
  logic [MEMBER_W-1:3]    ahead_member;
  logic [BANKS-1:0]       ahead_bank;
  logic [MEMBER_W-1:3]    lookup_member;
  logic [BANKS-1:0]       lookup_bank;

  assign search_hit = member_hits(cursor_pending, lookup_group_id, cursor_rank,
                                  current_live, current_group, current_rank,
                                  next_live, next_group, next_rank_zero);

  assign search_live = |search_hit;

  // The second search is made for both outcomes of the rank wrap, rank 0
  // and the rank after the cursor's, and rank_wrap only selects the result.
  // The wrap comes late through the carrying count, while the OR of the
  // hits must still start the bank reads in this cycle.
  assign wrap_use_next = cursor_pending || (index_wrap && lookup_frame_enters);

  assign wrap_hit = member_hits(wrap_use_next, lookup_group_id, '0,
                                current_live, current_group, current_rank,
                                next_live, next_group, next_rank_zero);
  assign step_hit = member_hits(cursor_pending, lookup_group_id, lookup_rank_step,
                                current_live, current_group, current_rank,
                                next_live, next_group, next_rank_one);

  assign ahead_hit   = rank_wrap ? wrap_hit : step_hit;
  assign ahead_found = rank_wrap ? (|wrap_hit) : (|step_hit);

  // The second search keeps its raw hits, so its OR and encoding fall in
  // the next cycle, ahead of the burst control.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_hit_held <= '0;
    end
    else begin
      ahead_hit_held <= ahead_hit;
    end
  end

  assign ahead_live   = |ahead_hit_held;
  assign ahead_member = member_row(ahead_hit_held);
  assign ahead_bank   = member_bank(ahead_hit_held);

  assign lookup_live   = lookup_first ? search_live : ahead_live;
  assign lookup_member = lookup_first ? member_row(search_hit) : ahead_member;
  assign lookup_bank   = lookup_first ? member_bank(search_hit) : ahead_bank;

  logic                   match_valid;
  logic [7:0]             match_frame;
  logic [5:0]             match_index;
  logic [1:0]             match_slot;
  logic [MEMBER_W-1:3]    match_member;
  logic [BANKS-1:0]       match_bank;
  logic [7:0]             match_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid  <= 1'b0;
      match_frame  <= '0;
      match_index  <= '0;
      match_slot   <= '0;
      match_member <= '0;
      match_bank   <= '0;
    end
    else begin
      match_valid  <= lookup_valid && lookup_hit && lookup_live && !burst_stuck;
      match_frame  <= cursor_frame[7:0];
      match_index  <= cursor_index;
      match_slot   <= engine_slot;
      match_member <= lookup_member;
      match_bank   <= lookup_bank;
    end
  end

  // A = F[6:0] * 34 + b, modulo 256
  assign match_address = {match_frame[6:0], 1'b0} + {match_frame[2:0], 5'b0} + {2'b0, match_index};

  // Bytes not yet written
  // A member whose block at the read position is not complete has fallen
  // behind R without sending. It is refused, and the word that needs its
  // byte is dropped. The member's count is selected here and compared in
  // the read stage, because the select and the compare do not fit one
  // cycle together.
  function automatic logic [2:0] bank_number(input logic [BANKS-1:0] banks);
    bank_number = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (banks[b]) begin
        bank_number = bank_number | 3'(b);
      end
    end
  endfunction

  logic [4:0] match_blocks;
  logic [1:0] match_class;
  logic [8:0] match_position;

  always_comb begin
    match_blocks = '0;
    match_class  = '0;
    for (int m = 0; m < MEMBERS; m++) begin
      if (match_bank[m % BANKS] && (match_member == (MEMBER_W-3)'(m >> 3))) begin
        match_blocks = match_blocks | member_blocks[m];
        match_class  = match_class | member_class[m];
      end
    end
  end

  assign match_position = {match_frame[3:0], 5'b0} + {match_frame[7:0], 1'b0} + {3'b0, match_index};

  // ==========================================================================
  // Read stage: bank ports and write buffers
  // ==========================================================================
  logic                   read_valid;
  logic [BANKS-1:0]       read_bank;
  logic [BANK_ADDR_W-1:0] read_row;
  logic [1:0]             read_lane;
  logic [1:0]             read_slot;
  logic [SELECT_W-1:0]    read_group;

  // The bank reads of a burst start once the look-ahead search shows that
  // the next lookup finds the fourth byte, and then run in four consecutive
  // cycles, so the word reaches its channel in cycle 5 also when the
  // lookups passed empty ranks. Each found byte waits in the hold entry of
  // its slot. The first lookup of a burst never starts the reads, so the
  // found count is taken from the registered hits alone.
  logic [3:0][BANKS-1:0]       hold_bank;
  logic [3:0][BANK_ADDR_W-1:0] hold_row;
  logic [3:0][1:0]             hold_lane;
  logic [3:0][4:0]             hold_blocks;
  logic [3:0][1:0]             hold_class;
  logic [3:0][4:0]             hold_target;
  logic [4:0]                  read_blocks;
  logic [1:0]                  read_class;
  logic [4:0]                  read_target;
  logic [4:0]                  read_lead;
  logic                        read_unwritten;
  logic                        issue_start;
  logic                        issue_busy;
  logic [1:0]                  issue_slot;

  assign issue_start = engine_busy && burst_continues && ((engine_slot + 2'(ahead_live)) == 2'd3) && ahead_found;

  always_ff @(posedge clk) begin
    if (match_valid) begin
      hold_bank[match_slot] <= match_bank;
      hold_row[match_slot]  <= {match_member[5:3], match_address[7:2]};
      hold_lane[match_slot] <= match_address[1:0];
      hold_blocks[match_slot] <= match_blocks;
      hold_class[match_slot]  <= match_class;
      hold_target[match_slot] <= match_position[8:4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_busy <= 1'b0;
      issue_slot <= '0;
      read_valid <= 1'b0;
      read_bank  <= '0;
      read_row   <= '0;
      read_lane  <= '0;
      read_slot  <= '0;
      read_group <= '0;
      read_blocks <= '0;
      read_class  <= '0;
      read_target <= '0;
    end
    else begin
      issue_busy <= (issue_start || issue_busy) && (issue_slot != 2'd3);
      issue_slot <= (issue_start || issue_busy) ? issue_slot + 1'b1 : '0;
      read_valid <= issue_start || issue_busy;
      read_bank  <= hold_bank[issue_slot];
      read_row   <= hold_row[issue_slot];
      read_lane  <= hold_lane[issue_slot];
      read_slot  <= issue_slot;
      read_blocks <= hold_blocks[issue_slot];
      read_class  <= hold_class[issue_slot];
      read_target <= hold_target[issue_slot];
      if (issue_start) begin
        read_group <= lookup_group;
      end
    end
  end

  assign burst_first_read = read_valid && (read_slot == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refuse_valid  <= 1'b0;
      refuse_member <= '0;
    end
    else begin
      refuse_valid  <= read_unwritten;
      refuse_member <= {read_row[BANK_ADDR_W-1:6], bank_number(read_bank)};
    end
  end

  // Read limit at the first read
  // R moves on while a burst waits for the write buffers and steps through
  // its lookups, so the limit is checked again at the first read, with the
  // R of that cycle, from the position where the burst began.
  logic [FRAME_W-1:0] burst_frame;
  logic [5:0]         burst_index;
  logic               read_late;

  always_ff @(posedge clk) begin
    if (burst_begin) begin
      burst_frame <= cursor_frame;
      burst_index <= cursor_index;
    end
  end

  always_comb begin
    logic [FRAME_W-1:0] frame_lead;
    logic signed [6:0]  index_lead;
    logic signed [10:0] lead;
    frame_lead = ref_frame[read_group] - burst_frame;
    index_lead = $signed({1'b0, ref_index[read_group]}) - $signed({1'b0, burst_index});
    lead       = $signed({1'b0, frame_lead[3:0]}) * 11'sd34 + 11'(index_lead);
    read_late  = !frame_lead[FRAME_W-1] && ((frame_lead[FRAME_W-2:4] != '0) || (lead > LIMIT_LEAD));
  end
  assign burst_group      = GROUP_W'(read_group);

  // A burst whose first read lies beyond the read limit delivers no word,
  // and its reads may lie more than 256 positions behind a member, where
  // the block count cannot tell behind from ahead, so they judge no member.
  logic read_judged;
  logic burst_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_late <= 1'b0;
    end
    else if (burst_first_read) begin
      burst_late <= read_late;
    end
  end

  assign read_judged    = read_valid && ((read_slot == 2'd0) ? !read_late : !burst_late);
  assign read_lead      = read_blocks - read_target;
  assign read_unwritten = read_judged && ((read_class == BLOCKS_NONE) || (read_lead == 5'd0) || (read_lead > 5'd16)
                                        || ((read_class == BLOCKS_AHEAD) && (read_lead == 5'd16)));

  logic [BANKS-1:0]                  bank_read;
  logic [BANKS-1:0]                  buffer_push;
  logic [BANKS-1:0]                  buffer_pop;
  logic [BANKS-1:0]                  buffer_empty;
  logic [BANKS-1:0]                  write_direct;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] buffer_row;
  logic [BANKS-1:0][31:0]            buffer_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic incoming;

    assign bank_read[b]    = read_valid && read_bank[b];
    assign incoming        = line_valid && (line_bank == 3'(b));
    assign write_direct[b] = incoming && !bank_read[b] && buffer_empty[b];
    assign buffer_pop[b]   = !bank_read[b] && !buffer_empty[b];
    assign buffer_push[b]  = incoming && !write_direct[b];

    write_buffer u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (buffer_push[b]),
      .push_row  (line_row),
      .push_data (line_data),
      .pop       (buffer_pop[b]),
      .empty     (buffer_empty[b]),
      .head_row  (buffer_row[b]),
      .head_data (buffer_data[b])
    );

    assign bank_en[b]    = bank_read[b] || write_direct[b] || buffer_pop[b];
    assign bank_we[b]    = !bank_read[b] && (write_direct[b] || buffer_pop[b]);
    assign bank_addr[b]  = bank_read[b] ? read_row : (buffer_pop[b] ? buffer_row[b] : line_row);
    assign bank_wdata[b] = buffer_pop[b] ? buffer_data[b] : line_data;
  end

  // A burst starts only with every buffer empty and no write about to queue.
  assign writes_idle = (&buffer_empty) && !(|buffer_push);

  // ==========================================================================
  // Data stage: bank pins into the pack register
  // ==========================================================================
  // The byte is taken from the bank pins in the second half of the cycle, so
  // the bank and lane select is one-hot from flip-flops, each bank's lane
  // select stays a separate net beside its pins, and the banks are joined by
  // a balanced tree of two-input ORs paired by channel. The kept nets stop
  // synthesis from merging the tree into wide gates at the end of long wires.
  logic                      data_valid;
  logic [BANKS*4-1:0]        data_select;
  logic [1:0]                data_slot;
  logic [SELECT_W-1:0]       data_group;
  logic                      data_unwritten;
  logic                      data_late;
  logic                      data_spoil;
  logic                      word_spoiled;
  logic [7:0]                data_byte;
  logic [3:0][7:0]           pack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid  <= 1'b0;
      data_select <= '0;
      data_slot   <= '0;
      data_group  <= '0;
      data_unwritten <= 1'b0;
      data_late      <= 1'b0;
    end
    else begin
      data_valid <= read_valid;
      data_unwritten <= read_unwritten;
      data_late      <= read_valid && (read_slot == 2'd0) && read_late;
      for (int b = 0; b < BANKS; b++) begin
        for (int l = 0; l < 4; l++) begin
          data_select[4*b+l] <= read_valid && read_bank[b] && (read_lane == 2'(l));
        end
      end
      data_slot  <= read_slot;
      data_group <= read_group;
    end
  end

  // lane select at each bank
  (* keep *) logic [BANKS-1:0][7:0]   bank_byte;
  (* keep *) logic [BANKS/2-1:0][7:0] pair_byte;
  (* keep *) logic [1:0][7:0]         channel_byte;

  logic [BANKS*4-1:0][7:0] data_candidate;

  for (genvar b = 0; b < BANKS; b++) begin : g_data
    for (genvar l = 0; l < 4; l++) begin : g_lane
      assign data_candidate[4*b+l] = bank_rdata[b][31-8*l -: 8] & {8{data_select[4*b+l]}};
    end

    assign bank_byte[b] = data_candidate[4*b] | data_candidate[4*b+1] | data_candidate[4*b+2] | data_candidate[4*b+3];
  end

  // banks 0 to 3 face channel A, banks 4 to 7 channel B
  always_comb begin
    for (int p = 0; p < BANKS / 2; p++) begin
      pair_byte[p] = bank_byte[2*p] | bank_byte[2*p+1];
    end
    channel_byte[0] = pair_byte[0] | pair_byte[1];
    channel_byte[1] = pair_byte[2] | pair_byte[3];
  end

  assign data_byte = channel_byte[0] | channel_byte[1];

  // The pack register holds data only and is overwritten by every burst.
  // The fourth byte is packed too, so the word leaves from flip-flops in the
  // next cycle, which is the cycle it must reach the channel.
  always_ff @(posedge clk) begin
    if (data_valid) begin
      pack[data_slot] <= data_byte;
    end
  end

  // A word with a byte not yet written, or whose burst began beyond the
  // read limit, is not delivered.
  assign data_spoil = data_unwritten || data_late || ((data_slot != 2'd0) && word_spoiled);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_spoiled <= 1'b0;
    end
    else if (data_valid) begin
      word_spoiled <= data_spoil;
    end
  end

  // A burst that began beyond the read limit realigns its group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      realign_due <= '0;
    end
    else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (group_clear[g] || !running[g] || (do_action && (pick_action == ACTION_OVERRUN) && (pick_group == SELECT_W'(g)))) begin
          realign_due[g] <= 1'b0;
        end
        else if (data_late && (data_group == SELECT_W'(g))) begin
          realign_due[g] <= 1'b1;
        end
      end
    end
  end

  assign aligner_word_valid = data_valid && (data_slot == 2'd3) && !data_spoil;
  assign aligner_word_drop  = data_valid && (data_slot == 2'd3) && data_spoil;
  assign aligner_word_group = GROUP_W'(data_group);
  assign aligner_word_data  = {pack[0], pack[1], pack[2], pack[3]};

endmodule
