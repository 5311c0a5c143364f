// ============================================================================
// vcat_rx_tb.sv   Self-checking top-level testbench of vcat_rx
// ============================================================================

`timescale 1ns/1ps

module vcat_rx_tb;
  import vcat_pkg::*;

  // ==========================================================================
  // Bench constants
  // ==========================================================================
  localparam int  KMAX             = 12;
  localparam int  MF_POSITIONS     = 128 * PAYLOAD_BYTES;
  localparam int  GFP_SOURCE       = 32;
  localparam int  FILLER_SOURCE    = 64;
  localparam int  SEARCH_BYTES     = 16000;
  localparam int  RING_WAIT        = 40;
  localparam real RING_HALF_NS     = 25.0;

  localparam int  STATUS_REQUEST   = 0;
  localparam int  STATUS_DONE      = 1;
  localparam int  STATUS_NOT_READY = 2;
  localparam int  STATUS_ADDRESS   = 3;

  localparam int  KIND_IDLE        = 0;
  localparam int  KIND_GROUP       = 1;
  localparam int  KIND_GFP         = 2;
  localparam int  KIND_UNCHECKED   = 3;

  // how a channel may pick up its stream again after a gap
  localparam int  RULE_EXACT       = 0;
  localparam int  RULE_MULTIFRAME  = 1;
  localparam int  RULE_POSITION    = 2;
  localparam int  RULE_WORD        = 3;
  localparam int  RULE_ANY         = 4;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_SIZES       = 16'h0001;
  localparam logic [15:0] ADDR_CH_MAP      = 16'h0010;
  localparam logic [15:0] ADDR_MBR_CFG     = 16'h0040;
  localparam logic [15:0] ADDR_GRP_CFG     = 16'h0080;
  localparam logic [15:0] ADDR_MBR_STAT    = 16'h0100;
  localparam logic [15:0] ADDR_GRP_STAT    = 16'h0180;
  localparam logic [15:0] ADDR_GRP_DISCARD = 16'h01C0;
  localparam logic [15:0] ADDR_GRP_OVERRUN = 16'h01E0;
  localparam logic [15:0] ADDR_GFP_DROP    = 16'h0200;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================
  logic                 clk            = 1'b0;
  logic                 rst_n          = 1'b1;
  logic                 ring_clk       = 1'b0;
  logic                 ring_rst_n     = 1'b1;
  logic                 mbr_valid      = 1'b0;
  logic [5:0]           mbr_member     = '0;
  logic [7:0]           mbr_data       = '0;
  logic                 mbr_frame      = 1'b0;
  logic                 mbr_mframe     = 1'b0;
  logic [2:0]           gfp_valid      = '0;
  logic [23:0]          gfp_data       = '0;
  logic [7:0]           ch_valid;
  logic [255:0]         ch_data;
  logic [7:0]           ch_ready       = '0;
  logic [63:0]          lcas_mst;
  logic [GROUPS-1:0]    lcas_rs_ack;
  logic                 ring_in_valid  = 1'b0;
  logic [7:0]           ring_in_data   = '0;
  logic                 ring_out_valid;
  logic [7:0]           ring_out_data;
  logic                 scan_en        = 1'b0;
  logic                 scan_mode      = 1'b0;
  logic [8:0]           scan_in        = '0;
  logic [8:0]           scan_out;

  vcat_rx dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .mbr_valid      (mbr_valid),
    .mbr_member     (mbr_member),
    .mbr_data       (mbr_data),
    .mbr_frame      (mbr_frame),
    .mbr_mframe     (mbr_mframe),
    .gfp_valid      (gfp_valid),
    .gfp_data       (gfp_data),
    .ch_valid       (ch_valid),
    .ch_data        (ch_data),
    .ch_ready       (ch_ready),
    .lcas_mst       (lcas_mst),
    .lcas_rs_ack    (lcas_rs_ack),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real clk_period_ns = 12.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 12.0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock starts 7.3 ns late, so no ring edge meets a clk edge.
  initial begin
    #7.3;
    forever begin
      #(RING_HALF_NS);
      ring_clk = ~ring_clk;
    end
  end

  // ==========================================================================
  // Errors
  // ==========================================================================
  int    errors       = 0;
  int    cycle_count  = 0;
  int    release_cycle = 0;
  string test_name    = "";

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) $display("BENCH ERROR at %0t, cycle %0d: %s", $time, cycle_count, text);
  endfunction

  // ==========================================================================
  // Stream contents
  // ==========================================================================
  function automatic logic [7:0] stream_byte(input int source, input int index);
    logic [31:0] h;
    h = 32'(index) * 32'h9E37_79B1 + 32'(source) * 32'h85EB_CA77 + 32'h1656_67B1;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 13);
    return h[23:16];
  endfunction

  function automatic logic [31:0] stream_word(input int source, input int index);
    return {stream_byte(source, index), stream_byte(source, index + 1),
            stream_byte(source, index + 2), stream_byte(source, index + 3)};
  endfunction

  // ==========================================================================
  // K4 words
  // ==========================================================================
  function automatic logic [2:0] crc3(input logic [28:0] bits);
    logic [2:0] remainder;
    logic       feedback;
    remainder = 3'b000;
    for (int i = 28; i >= 0; i--) begin
      feedback  = remainder[2] ^ bits[i];
      remainder = {remainder[1:0], 1'b0} ^ (feedback ? 3'b011 : 3'b000);
    end
    return remainder;
  endfunction

  // Position 0 of the word is bit 31. GID, RS-Ack and MST are set to show
  // that the sink ignores them.
  function automatic logic [31:0] k4_word(input int mfi, input int sq, input int ctrl, input bit bad_crc);
    logic [28:0] body;
    body = {5'(mfi), 6'(sq), 4'(ctrl), 1'b1, 4'b0000, 1'b1, 8'hA5};
    return {body, crc3(body) ^ (bad_crc ? 3'b010 : 3'b000)};
  endfunction

  function automatic bit carries(input int ctrl, input bit lcas);
    if (lcas) return ctrl == int'(CTRL_NORM) || ctrl == int'(CTRL_EOS);
    return ctrl == int'(CTRL_FIXED);
  endfunction

  // ==========================================================================
  // Member plan and sequence tables
  // ==========================================================================
  int  member_group_of [MEMBERS];
  bit  member_used     [MEMBERS];
  bit  member_refused  [MEMBERS];
  int  word_ctrl       [MEMBERS][KMAX];
  int  word_sq         [MEMBERS][KMAX];
  bit  word_bad_crc    [MEMBERS][KMAX];
  bit  word_missing    [MEMBERS][KMAX];
  bit  align_bad       [MEMBERS][KMAX];
  int  word_mfi_step   [MEMBERS][KMAX];
  bit  stray_mframe    [MEMBERS];
  bit  group_lcas      [GROUPS];
  int  table_count     [GROUPS][KMAX];
  int  table_cum       [GROUPS][KMAX];
  int  table_rank      [MEMBERS][KMAX];
  int  mfi_base = 20;
  int  align_bad_position = 5;

  // member orders of one group with some members left out, by multiframe
  int          masked_group = -1;
  logic [63:0] masked_exclude;
  int          masked_count   [KMAX];
  int          masked_members [KMAX][MEMBERS];

  // Loops carry unroll_disable because Verilator otherwise unrolls them into
  // every inlined call, and the bench then takes minutes to compile.
  function automatic void clear_plan();
    /*verilator unroll_disable*/
    for (int m = 0; m < MEMBERS; m++) begin
      member_group_of[m] = -1;
      member_used[m]     = 1'b0;
      member_refused[m]  = 1'b0;
      stray_mframe[m]    = 1'b0;
      /*verilator unroll_disable*/
      for (int k = 0; k < KMAX; k++) begin
        word_ctrl[m][k]    = int'(CTRL_FIXED);
        word_sq[m][k]      = 0;
        word_bad_crc[m][k] = 1'b0;
        word_missing[m][k] = 1'b0;
        align_bad[m][k]    = 1'b0;
        word_mfi_step[m][k] = 0;
        table_rank[m][k]   = -1;
      end
    end
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      group_lcas[g] = 1'b0;
      /*verilator unroll_disable*/
      for (int k = 0; k < KMAX; k++) begin
        table_count[g][k] = 0;
        table_cum[g][k]   = 0;
      end
    end
  endfunction

  // The table of multiframe k comes from each member's latest good word
  // before k, ordered by SQ and then by member number.
  function automatic void build_tables();
    int keys [MEMBERS];
    int count;
    int cum;
    int latest;
    int key;
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      cum = 0;
      /*verilator unroll_disable*/
      for (int k = 0; k < KMAX; k++) begin
        count = 0;
        /*verilator unroll_disable*/
        for (int m = 0; m < MEMBERS; m++) begin
          table_rank[m][k] = (member_group_of[m] == g) ? -1 : table_rank[m][k];
          if (!member_used[m] || member_group_of[m] != g || member_refused[m]) continue;
          latest = -1;
          /*verilator unroll_disable*/
          for (int j = k - 1; j >= 0; j--) begin
            if (!word_bad_crc[m][j] && !word_missing[m][j]) begin
              latest = j;
              break;
            end
          end
          if (latest < 0) continue;
          if (!carries(word_ctrl[m][latest], group_lcas[g])) continue;
          keys[count] = word_sq[m][latest] * 64 + m;
          count++;
        end
        /*verilator unroll_disable*/
        for (int i = 1; i < count; i++) begin
          key = keys[i];
          /*verilator unroll_disable*/
          for (int j = i; j > 0; j--) begin
            if (keys[j - 1] > key) begin
              keys[j] = keys[j - 1];
              keys[j - 1] = key;
            end
          end
        end
        /*verilator unroll_disable*/
        for (int i = 0; i < count; i++) table_rank[keys[i] % 64][k] = i;
        table_count[g][k] = count;
        table_cum[g][k]   = cum;
        masked_group      = -1;
        cum += count * MF_POSITIONS;
      end
    end
  endfunction

  // ==========================================================================
  // Member streams
  // ==========================================================================
  int  stream_frame       [MEMBERS];
  int  stream_index       [MEMBERS];
  bit  stream_on          [MEMBERS];
  int  stream_start_round [MEMBERS];
  int  stream_hold_round  [MEMBERS];
  int  stream_sent        [MEMBERS];

  function automatic logic [7:0] k4_byte(input int m, input int k, input int p);
    logic        bit1;
    logic [31:0] word;
    logic [7:0]  label;
    label = 8'b0000_1101;
    bit1  = (p >= 1 && p <= 9);
    if (p >= 12 && p <= 19) bit1 = label[19 - p];
    if (k < KMAX) begin
      if (align_bad[m][k] && p == align_bad_position) bit1 = ~bit1;
      word = k4_word((k + mfi_base + word_mfi_step[m][k]) & 31, word_sq[m][k], word_ctrl[m][k], word_bad_crc[m][k]);
    end else begin
      word = k4_word((k + mfi_base) & 31, 0, int'(CTRL_IDLE), 1'b0);
    end
    return {bit1, word[31 - p], 6'b10_1101};
  endfunction

  function automatic void member_next(input int m, output logic frame, output logic mframe, output logic [7:0] data);
    int f;
    int b;
    int k;
    int g;
    int rank;
    int index;
    f = stream_frame[m];
    b = stream_index[m];
    k = f >> 7;
    frame  = (b == 0);
    mframe = (b == 0) && ((f & 3) == 0);
    if (stray_mframe[m] && b == 17) mframe = 1'b1;
    if (b == 0) begin
      data = ((f & 3) == 3) ? k4_byte(m, k, (f >> 2) & 31) : 8'h3C ^ 8'(f);
    end else begin
      g    = member_group_of[m];
      rank = (g >= 0 && k < KMAX) ? table_rank[m][k] : -1;
      if (rank >= 0) begin
        index = table_cum[g][k] + ((f & 127) * PAYLOAD_BYTES + b - 1) * table_count[g][k] + rank;
        data  = stream_byte(g, index);
      end else begin
        data  = stream_byte(FILLER_SOURCE + m, f * PAYLOAD_BYTES + b);
      end
    end
    stream_sent[m]++;
    if (b == FRAME_BYTES - 1) begin
      stream_index[m] = 0;
      stream_frame[m] = f + 1;
    end else begin
      stream_index[m] = b + 1;
    end
  endfunction

  // ==========================================================================
  // Input drivers
  // ==========================================================================
  int  order [$];
  int  order_slot    = 0;
  int  sched_round   = 0;
  int  sched_rate    = 0;
  int  sched_credit  = 0;
  int  sched_period  = 0;
  int  sched_burst   = 0;
  bit  sched_random  = 1'b0;
  int  run_member    = -1;
  int  run_left      = 0;
  bit  member_hold   = 1'b0;
  bit  traffic_on    = 1'b0;
  int  force_member [$];
  int  force_cycle  [$];
  int  pattern      [$];
  int  pattern_slot = 0;
  int  stream_skip  [MEMBERS];
  // A member waits pause_cycles cycles before the byte at pause_frame and
  // pause_index, once.
  int  pause_frame  [MEMBERS];
  int  pause_index  [MEMBERS];
  int  pause_cycles [MEMBERS];
  int  pauses_pending = 0;

  int  gfp_rate       [GFP_STREAMS];
  int  gfp_credit     [GFP_STREAMS];
  int  gfp_sent       [GFP_STREAMS];
  bit  gfp_on         [GFP_STREAMS];
  int  gfp_mark_cycle = -1;
  int  gfp_mark_index [GFP_STREAMS];

  int  ready_permille [CHANNELS];

  function automatic bit paused(input int m);
    return pause_cycles[m] > 0 && stream_frame[m] == pause_frame[m] && stream_index[m] == pause_index[m];
  endfunction

  function automatic bit eligible(input int m);
    return m >= 0 && stream_on[m] && sched_round >= stream_start_round[m]
           && sched_round >= stream_hold_round[m] && (pauses_pending == 0 || !paused(m));
  endfunction

  function automatic int pick_member();
    int m;
    /*verilator unroll_disable*/
    for (int tries = 0; tries < order.size(); tries++) begin
      m = order[order_slot];
      order_slot++;
      if (order_slot >= order.size()) begin
        order_slot = 0;
        sched_round++;
      end
      if (eligible(m)) return m;
    end
    return -1;
  endfunction

  function automatic int pick_least_sent();
    int best;
    best = -1;
    foreach (order[i]) begin
      if (!eligible(order[i])) continue;
      if (best < 0 || stream_sent[order[i]] < stream_sent[best]
          || (stream_sent[order[i]] == stream_sent[best] && $urandom_range(1, 0) == 1))
        best = order[i];
    end
    return best;
  endfunction

  always @(posedge clk) begin : drivers
    int          m;
    bit          send;
    logic        frame;
    logic        mframe;
    logic [7:0]  data;
    logic [2:0]  valid;
    logic [23:0] bytes;

    cycle_count++;

    // pauses before a given byte
    if (pauses_pending != 0) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < MEMBERS; p++) begin
        if (paused(p)) begin
          pause_cycles[p]--;
          if (pause_cycles[p] == 0) pauses_pending--;
        end
      end
    end

    // member stream
    send = 1'b0;
    m    = -1;
    if (force_cycle.size() != 0 && force_cycle[0] == cycle_count) begin
      m = force_member.pop_front();
      void'(force_cycle.pop_front());
      send = 1'b1;
    end else if (traffic_on && !member_hold) begin
      if (pattern.size() != 0) begin
        if (pattern_slot >= pattern.size()) pattern_slot = 0;
        m = pattern[pattern_slot];
        pattern_slot++;
        if (m >= 0 && stream_on[m] && stream_skip[m] > 0) stream_skip[m]--;
        else send = (m >= 0 && stream_on[m]);
      end else if (sched_period != 0) begin
        if ((cycle_count % sched_period) < sched_burst) begin
          m    = pick_member();
          send = (m >= 0);
        end
      end else begin
        if (sched_credit < 2000) sched_credit += sched_rate;
        if (sched_random && run_left > 0 && eligible(run_member)) begin
          m = run_member;
          run_left--;
          send = 1'b1;
          sched_credit -= 1000;
        end else if (sched_credit >= 1000) begin
          m = sched_random ? pick_least_sent() : pick_member();
          if (m >= 0) begin
            send = 1'b1;
            sched_credit -= 1000;
            if (sched_random) begin
              run_member = m;
              run_left   = $urandom_range(3, 0);
            end
          end
        end
      end
    end
    if (send) begin
      member_next(m, frame, mframe, data);
      mbr_valid  <= 1'b1;
      mbr_member <= 6'(m);
      mbr_data   <= data;
      mbr_frame  <= frame;
      mbr_mframe <= mframe;
    end else begin
      mbr_valid  <= 1'b0;
      mbr_member <= 6'($urandom);
      mbr_data   <= 8'($urandom);
      mbr_frame  <= 1'($urandom);
      mbr_mframe <= 1'($urandom);
    end

    // GFP streams
    if (cycle_count == gfp_mark_cycle) begin
      /*verilator unroll_disable*/
      for (int s = 0; s < GFP_STREAMS; s++) gfp_mark_index[s] = gfp_sent[s];
    end
    valid = '0;
    bytes = 24'($urandom);
    /*verilator unroll_disable*/
    for (int s = 0; s < GFP_STREAMS; s++) begin
      if (!gfp_on[s]) continue;
      if (gfp_credit[s] < 1000) gfp_credit[s] += gfp_rate[s];
      if (gfp_credit[s] >= 1000) begin
        gfp_credit[s] -= 1000;
        valid[s] = 1'b1;
        bytes[8*s +: 8] = stream_byte(GFP_SOURCE + s, gfp_sent[s]);
        gfp_sent[s]++;
      end
    end
    gfp_valid <= valid;
    gfp_data  <= bytes;

    // channel ready
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++) begin
      if (ready_permille[c] >= 1000)   ch_ready[c] <= 1'b1;
      else if (ready_permille[c] <= 0) ch_ready[c] <= 1'b0;
      else                             ch_ready[c] <= ($urandom_range(999, 0) < ready_permille[c]);
    end
  end

  // Plan a member at multiframe 0 with CTRL FIXED and one SQ throughout
  function automatic void add_member(input int m, input int g, input int sq, input int delay);
    member_used[m]        = 1'b1;
    member_group_of[m]    = g;
    stream_frame[m]       = 0;
    stream_index[m]       = 0;
    stream_on[m]          = 1'b1;
    stream_start_round[m] = delay;
    stream_hold_round[m]  = 0;
    stream_sent[m]        = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < KMAX; k++) word_sq[m][k] = sq;
    order.push_back(m);
  endfunction

  function automatic bit member_passed(input int m, input int frame, input int index);
    return stream_frame[m] > frame || (stream_frame[m] == frame && stream_index[m] > index);
  endfunction

  // ==========================================================================
  // Channel scoreboards
  // ==========================================================================
  int  sb_kind     [CHANNELS];
  int  sb_source   [CHANNELS];
  bit  sb_strict   [CHANNELS];
  int  sb_rule     [CHANNELS];
  bit  sb_synced   [CHANNELS];
  int  sb_next     [CHANNELS];
  int  sb_base     [CHANNELS];
  int  sb_first    [CHANNELS];
  int  sb_words    [CHANNELS];
  int  sb_bytes    [CHANNELS];
  int  sb_resyncs  [CHANNELS];
  int  sb_skipped  [CHANNELS];
  int  sb_run      [CHANNELS];
  int  sb_garbage  [CHANNELS];
  bit  sb_masked   [CHANNELS];
  logic [63:0] sb_exclude [CHANNELS];
  int  sb_position [CHANNELS];
  int  sb_slot     [CHANNELS];
  int  sb_resync_position [CHANNELS];
  int  sb_reach    [CHANNELS];
  bit  sb_clean    [CHANNELS];
  int  sb_found    [CHANNELS];
  bit  sb_full_first    [CHANNELS];
  int  sb_switch_at     [CHANNELS];
  int  sb_switch_source [CHANNELS];
  int  sb_switch_start  [CHANNELS];
  logic [63:0] sb_leavers [CHANNELS];
  logic [63:0] sb_left    [CHANNELS];
  // Words of one channel kept aside, unchecked, for a check of their own
  int          capture_channel = -1;
  logic [31:0] capture_words [$];
  bit  hold_pending [CHANNELS];
  logic [31:0] hold_word [CHANNELS];
  bit  monitor_on  = 1'b0;

  function automatic void sb_setup(input int c, input int kind, input int source, input bit strict,
                                   input int rule, input int start);
    sb_kind[c]    = kind;
    sb_source[c]  = source;
    sb_strict[c]  = strict;
    sb_rule[c]    = rule;
    sb_synced[c]  = (rule == RULE_EXACT);
    sb_next[c]    = start;
    sb_base[c]    = start;
    sb_first[c]   = -1;
    sb_run[c]     = 0;
    sb_skipped[c] = 0;
    sb_resyncs[c] = 0;
    sb_garbage[c] = 0;
    sb_masked[c]  = 1'b0;
    sb_exclude[c] = '0;
    sb_resync_position[c] = -1;
    sb_reach[c]      = SEARCH_BYTES;
    sb_clean[c]      = 1'b0;
    sb_found[c]      = -1;
    sb_full_first[c] = 1'b0;
    sb_switch_at[c]  = -1;
    sb_leavers[c]    = '0;
    sb_left[c]       = '0;
  endfunction

  // --------------------------------------------------------------------------
  // Masked mode: the order of each position is rebuilt from the tables with
  // some members left out, for members that must stop carrying at once.
  // --------------------------------------------------------------------------

  function automatic void masked_orders(input int g, input logic [63:0] exclude);
    int by_rank [MEMBERS];
    if (g == masked_group && exclude == masked_exclude) return;
    masked_group   = g;
    masked_exclude = exclude;
    /*verilator unroll_disable*/
    for (int k = 0; k < KMAX; k++) begin
      /*verilator unroll_disable*/
      for (int m = 0; m < MEMBERS; m++)
        if (member_group_of[m] == g && table_rank[m][k] >= 0) by_rank[table_rank[m][k]] = m;
      masked_count[k] = 0;
      /*verilator unroll_disable*/
      for (int r = 0; r < table_count[g][k]; r++) begin
        if (exclude[by_rank[r]]) continue;
        masked_members[k][masked_count[k]] = by_rank[r];
        masked_count[k]++;
      end
    end
  endfunction

  // Compare a word from position and slot on, and step past it
  function automatic bit masked_match(input int g, inout int position, inout int slot, input logic [31:0] word);
    int k;
    int m;
    int index;
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      k = position / MF_POSITIONS;
      while (k < KMAX && masked_count[k] == 0) begin
        position = (k + 1) * MF_POSITIONS;
        slot     = 0;
        k++;
      end
      if (k >= KMAX) return 1'b0;
      m     = masked_members[k][slot];
      index = table_cum[g][k] + (position % MF_POSITIONS) * table_count[g][k] + table_rank[m][k];
      if (stream_byte(g, index) != word[31 - 8*i -: 8]) return 1'b0;
      slot++;
      if (slot >= masked_count[k]) begin
        slot = 0;
        position++;
      end
    end
    return 1'b1;
  endfunction

  // Position of a stream byte, for the change from stream order to masked mode
  function automatic int position_of(input int g, input int index);
    /*verilator unroll_disable*/
    for (int k = KMAX - 1; k >= 0; k--)
      if (table_count[g][k] != 0 && index >= table_cum[g][k])
        return k * MF_POSITIONS + (index - table_cum[g][k]) / table_count[g][k];
    return 0;
  endfunction

  function automatic void sb_mask(input int c, input logic [63:0] exclude, input bit strict);
    if (!sb_masked[c]) sb_position[c] = position_of(sb_source[c], sb_next[c]);
    sb_masked[c]  = 1'b1;
    sb_exclude[c] = exclude;
    sb_strict[c]  = strict;
    sb_synced[c]  = 1'b0;
  endfunction

  function automatic void sb_masked_word(input int c, input logic [31:0] word);
    int g;
    int k;
    int position;
    int slot;
    g = sb_source[c];
    masked_orders(g, sb_exclude[c]);
    if (sb_synced[c]) begin
      position = sb_position[c];
      slot     = sb_slot[c];
      if (masked_match(g, position, slot, word)) begin
        sb_position[c] = position;
        sb_slot[c]     = slot;
        sb_run[c]++;
        return;
      end
      if (sb_strict[c])
        fail($sformatf("channel %0d word %0d is %08h, not the next of position %0d slot %0d with members %016h left out",
                       c, sb_words[c], word, sb_position[c], sb_slot[c], sb_exclude[c]));
      sb_synced[c] = 1'b0;
    end
    // A member that leaves or returns changes the order in mid-word, so a
    // word may begin at any slot of a position.
    /*verilator unroll_disable*/
    for (int start = sb_position[c]; start < sb_position[c] + SEARCH_BYTES / 2; start++) begin
      k = start / MF_POSITIONS;
      /*verilator unroll_disable*/
      for (int first = 0; first == 0 || (k < KMAX && first < masked_count[k]); first++) begin
        position = start;
        slot     = first;
        if (masked_match(g, position, slot, word)) begin
          sb_resync_position[c] = start;
          sb_resyncs[c]++;
          sb_position[c] = position;
          sb_slot[c]     = slot;
          sb_synced[c]   = 1'b1;
          sb_run[c]      = 1;
          return;
        end
      end
    end
    if (sb_strict[c] || sb_clean[c])
      fail($sformatf("channel %0d word %0d (%08h) is not in its masked order", c, sb_words[c], word));
    sb_garbage[c]++;
  endfunction

  // --------------------------------------------------------------------------
  // Leave mode: the group's bytes follow the full order of the tables, except
  // that each member in sb_leavers may stop carrying once, at any byte of its
  // own, and its bytes are absent from then on. Every other byte must be the
  // next one, so a lost word fails at once.
  // --------------------------------------------------------------------------
  function automatic int member_at(input int g, input int index);
    int k;
    int rank;
    /*verilator unroll_disable*/
    for (k = KMAX - 1; k > 0; k--)
      if (table_count[g][k] != 0 && index >= table_cum[g][k]) break;
    if (table_count[g][k] == 0) return -1;
    rank = (index - table_cum[g][k]) % table_count[g][k];
    /*verilator unroll_disable*/
    for (int m = 0; m < MEMBERS; m++)
      if (member_group_of[m] == g && table_rank[m][k] == rank) return m;
    return -1;
  endfunction

  function automatic void sb_leave_word(input int c, input logic [31:0] word);
    int g;
    int m;
    g = sb_source[c];
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      /*verilator unroll_disable*/
      for (int tries = 0; tries < MEMBERS; tries++) begin
        m = member_at(g, sb_next[c]);
        if (m >= 0 && sb_left[c][m]) begin
          sb_next[c]++;
          continue;
        end
        if (stream_byte(g, sb_next[c]) == word[31 - 8*i -: 8]) break;
        if (m >= 0 && sb_leavers[c][m]) begin
          sb_left[c][m] = 1'b1;
          sb_next[c]++;
          continue;
        end
        fail($sformatf("channel %0d word %0d (%08h) lane %0d is not byte %0d of its stream (member %0d), members left %016h",
                       c, sb_words[c], word, i, sb_next[c], m, sb_left[c]));
        sb_leavers[c] = '0;
        sb_kind[c]    = KIND_UNCHECKED;
        return;
      end
      sb_next[c]++;
    end
    sb_run[c]++;
  endfunction

  function automatic bit sb_candidate(input int source, input int index, input logic [31:0] word);
    if (stream_byte(source, index) != word[31:24]) return 1'b0;
    return stream_word(source, index) == word;
  endfunction

  // Search forward from the next expected byte for a place that the word
  // matches, as far as the channel's resync rule allows.
  function automatic int sb_search(input int c, input logic [31:0] word);
    int source;
    int g;
    int low;
    int high;
    int first;
    int last;
    int count;
    source = (sb_kind[c] == KIND_GROUP) ? sb_source[c] : GFP_SOURCE + sb_source[c];
    low    = sb_next[c];
    high   = sb_next[c] + sb_reach[c];
    case (sb_rule[c])
      RULE_EXACT: begin
        if (sb_candidate(source, low, word)) return low;
      end
      RULE_MULTIFRAME, RULE_POSITION: begin
        g = sb_source[c];
        /*verilator unroll_disable*/
        for (int k = 0; k < KMAX; k++) begin
          count = table_count[g][k];
          if (count == 0) continue;
          first = table_cum[g][k];
          last  = first + count * MF_POSITIONS - 1;
          if (sb_rule[c] == RULE_MULTIFRAME) begin
            if (first >= low && sb_candidate(source, first, word)) return first;
            continue;
          end
          if (last < low || first > high) continue;
          if (first < low) first = first + ((low - first + count - 1) / count) * count;
          /*verilator unroll_disable*/
          for (int n = first; n <= last && n <= high; n += count)
            if (sb_candidate(source, n, word)) return n;
        end
      end
      RULE_WORD: begin
        first = sb_base[c] + ((low - sb_base[c] + 3) / 4) * 4;
        /*verilator unroll_disable*/
        for (int n = first; n <= high; n += 4)
          if (sb_candidate(source, n, word)) return n;
      end
      default: begin
        /*verilator unroll_disable*/
        for (int n = low; n <= high; n++)
          if (sb_candidate(source, n, word)) return n;
      end
    endcase
    return -1;
  endfunction

  function automatic void sb_word(input int c, input logic [31:0] word);
    int source;
    int found;
    // group takeover after a word count
    if (sb_switch_at[c] >= 0 && sb_words[c] == sb_switch_at[c])
      sb_setup(c, KIND_GROUP, sb_switch_source[c], 1'b1, RULE_WORD, sb_switch_start[c]);
    sb_words[c]++;
    sb_bytes[c] += 4;
    if (c == capture_channel) capture_words.push_back(word);
    if (sb_kind[c] == KIND_UNCHECKED) return;
    if (sb_kind[c] == KIND_IDLE) begin
      fail($sformatf("channel %0d delivered %08h but has no source", c, word));
      return;
    end
    source = (sb_kind[c] == KIND_GROUP) ? sb_source[c] : GFP_SOURCE + sb_source[c];
    if (sb_leavers[c] != '0) begin
      sb_leave_word(c, word);
      return;
    end
    if (sb_masked[c]) begin
      // The full order holds until the first word of the masked order.
      if (sb_full_first[c]) begin
        if (word == stream_word(source, sb_next[c])) begin
          sb_next[c]    += 4;
          sb_position[c] = position_of(source, sb_next[c]);
          sb_run[c]++;
          return;
        end
        sb_full_first[c] = 1'b0;
      end
      sb_masked_word(c, word);
      return;
    end
    if (sb_synced[c]) begin
      if (word == stream_word(source, sb_next[c])) begin
        if (sb_first[c] < 0) sb_first[c] = sb_next[c];
        sb_next[c] += 4;
        sb_run[c]++;
        return;
      end
      if (sb_strict[c])
        fail($sformatf("channel %0d word %0d is %08h, expected %08h (byte %0d of its stream)",
                       c, sb_words[c], word, stream_word(source, sb_next[c]), sb_next[c]));
    end
    found = sb_search(c, word);
    if (found >= 0) begin
      sb_found[c] = found;
      if (sb_first[c] < 0) begin
        sb_first[c] = found;
      end else begin
        sb_resyncs[c]++;
        if (sb_kind[c] == KIND_GFP) sb_skipped[c] += (found - sb_next[c]) / 4;
      end
      sb_synced[c] = 1'b1;
      sb_next[c]   = found + 4;
      sb_run[c]    = 1;
    end else begin
      if ((sb_strict[c] && !sb_synced[c]) || sb_clean[c])
        fail($sformatf("channel %0d word %0d (%08h) is not in its stream within %0d bytes after byte %0d",
                       c, sb_words[c], word, sb_reach[c], sb_next[c]));
      sb_synced[c] = 1'b0;
      sb_garbage[c]++;
    end
  endfunction

  // ==========================================================================
  // Output monitors
  // ==========================================================================
  int          rs_toggles [GROUPS];
  logic [GROUPS-1:0] rs_previous = '0;

  logic [63:0] mst_watch_mask  = '0;
  logic [63:0] mst_watch_value = '0;

  always @(posedge clk) begin : output_monitor
    logic [31:0] word;
    if (monitor_on && rst_n) begin
      if ($isunknown(ch_valid) || $isunknown(lcas_mst) || $isunknown(lcas_rs_ack))
        fail("ch_valid, lcas_mst or lcas_rs_ack unknown");
      if (((lcas_mst ^ mst_watch_value) & mst_watch_mask) != 0) begin
        fail($sformatf("lcas_mst %016h left %016h under mask %016h", lcas_mst, mst_watch_value, mst_watch_mask));
        mst_watch_mask = '0;
      end
      /*verilator unroll_disable*/
      for (int c = 0; c < CHANNELS; c++) begin
        word = ch_data[32*c +: 32];
        if (hold_pending[c] && (ch_valid[c] !== 1'b1 || word !== hold_word[c]))
          fail($sformatf("channel %0d changed a waiting word (%08h)", c, hold_word[c]));
        hold_pending[c] = ch_valid[c] && !ch_ready[c];
        hold_word[c]    = word;
        if (ch_valid[c] && ch_ready[c]) sb_word(c, word);
      end
      /*verilator unroll_disable*/
      for (int g = 0; g < GROUPS; g++)
        if (lcas_rs_ack[g] !== rs_previous[g]) rs_toggles[g]++;
      rs_previous = lcas_rs_ack;
    end else begin
      /*verilator unroll_disable*/
      for (int c = 0; c < CHANNELS; c++) hold_pending[c] = 1'b0;
      rs_previous = '0;
    end
  end

  // Outputs follow rst_n without a clock edge
  bit core_reset_seen = 1'b0;
  always @(negedge clk) begin
    if (monitor_on && !rst_n) begin
      core_reset_seen = 1'b1;
      if (ch_valid !== '0)    fail($sformatf("ch_valid %02h during rst_n", ch_valid));
      if (lcas_mst !== '1)    fail("lcas_mst not all ones during rst_n");
      if (lcas_rs_ack !== '0) fail("lcas_rs_ack not 0 during rst_n");
    end
  end

  // ==========================================================================
  // Ring master
  // ==========================================================================
  logic [63:0] ring_answers [$];
  realtime     ring_answer_time [$];
  logic [63:0] ring_rx_frame = '0;
  int          ring_rx_count = 0;
  realtime     ring_rx_time;
  realtime     ring_last_byte_time;
  bit          ring_expect_answer = 1'b0;

  always @(posedge ring_clk) begin : ring_monitor
    if (!monitor_on || !ring_rst_n) begin
      ring_rx_count = 0;
    end else if (ring_out_valid === 1'b1) begin
      if (ring_rx_count == 0) ring_rx_time = $realtime;
      ring_rx_frame = {ring_rx_frame[55:0], ring_out_data};
      ring_rx_count++;
      if (ring_rx_count == 8) begin
        ring_answers.push_back(ring_rx_frame);
        ring_answer_time.push_back(ring_rx_time);
        ring_rx_count = 0;
      end
    end else begin
      if (ring_out_valid !== 1'b0) fail("ring_out_valid unknown");
      if (ring_rx_count != 0) fail($sformatf("ring answer cut after %0d bytes", ring_rx_count));
      ring_rx_count = 0;
    end
  end

  always @(negedge ring_clk) begin
    if (monitor_on && !ring_rst_n && (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00))
      fail("ring outputs not held at 0 during ring_rst_n");
  end

  function automatic logic [63:0] ring_frame(input bit write, input int status, input int hop,
                                             input logic [15:0] address, input logic [31:0] data);
    return {write, 2'(status), 5'b00000, 8'(hop), address, data};
  endfunction

  task automatic ring_send(input logic [63:0] request, input bit early_byte);
    if (ring_answers.size() != 0) fail("ring frame arrived without a request");
    ring_answers.delete();
    ring_answer_time.delete();
    // The early byte is taken at the second rising edge, which a domain
    // leaving reset still ignores.
    if (early_byte) begin
      @(posedge ring_clk);
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = 8'hC5;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = request[63 - 8*i -: 8];
    end
    @(posedge ring_clk);
    ring_last_byte_time = $realtime;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'($urandom);
  endtask

  // The answer starts in the cycle after the eighth byte at the earliest and
  // 16 ring cycles after it at the latest.
  task automatic ring_receive(output logic [63:0] answer, output bit answered, input int wait_cycles);
    realtime start;
    answered = 1'b0;
    answer   = '0;
    repeat (wait_cycles) begin
      @(posedge ring_clk);
      #1;
      if (ring_answers.size() != 0) begin
        answer = ring_answers.pop_front();
        start  = ring_answer_time.pop_front();
        answered = 1'b1;
        if (start < ring_last_byte_time + 2.0 * RING_HALF_NS - 1.0)
          fail("ring answer started before the cycle after the eighth byte");
        if (start > ring_last_byte_time + 34.0 * RING_HALF_NS + 1.0)
          fail("ring answer started more than 16 ring cycles after the eighth byte");
        break;
      end
    end
  endtask

  // Every register access goes through one serving process, so that the
  // frame handling and its checks are compiled once.
  bit          request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  int          request_status;
  bit          request_early;
  bit          request_compare;
  logic [31:0] request_expected;
  logic [31:0] request_mask;
  logic [31:0] request_result;
  int          request_serial = 0;
  int          served_serial  = 0;

  initial begin : ring_server
    logic [63:0] answer;
    bit          answered;
    forever begin
      wait (request_serial != served_serial);
      ring_send(ring_frame(request_write, STATUS_REQUEST, 0, request_address, request_data), request_early);
      ring_receive(answer, answered, RING_WAIT);
      request_result = answer[31:0];
      if (!answered) begin
        fail($sformatf("no ring answer for %s of %04h", request_write ? "write" : "read", request_address));
      end else if (answer[63:32] !== {request_write, 2'(request_status), 5'b00000, 8'h00, request_address}) begin
        fail($sformatf("ring answer %016h to %s of %04h, expected status %0d",
                       answer, request_write ? "write" : "read", request_address, request_status));
      end else if (request_status != STATUS_NOT_READY && (request_write || request_status == STATUS_ADDRESS)
                   && answer[31:0] !== (request_write ? request_data : 32'h0)) begin
        fail($sformatf("ring answer %016h to %s of %04h does not carry %08h", answer,
                       request_write ? "write" : "read", request_address, request_write ? request_data : 32'h0));
      end else if (request_compare && (answer[31:0] & request_mask) !== (request_expected & request_mask)) begin
        fail($sformatf("register %04h reads %08h, expected %08h under mask %08h",
                       request_address, answer[31:0], request_expected, request_mask));
      end
      served_serial = request_serial;
    end
  end

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             input int status, output logic [31:0] read_data, input bit early_byte = 1'b0);
    request_write   = write;
    request_address = address;
    request_data    = data;
    request_status  = status;
    request_early    = early_byte;
    request_compare = 1'b0;
    request_serial++;
    wait (served_serial == request_serial);
    read_data = request_result;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ring_access(1'b1, address, data, STATUS_DONE, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    ring_access(1'b0, address, 32'h0, STATUS_DONE, data);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    request_write    = 1'b0;
    request_address  = address;
    request_data     = 32'h0;
    request_status   = STATUS_DONE;
    request_early     = 1'b0;
    request_compare  = 1'b1;
    request_expected = expected;
    request_mask     = mask;
    request_serial++;
    wait (served_serial == request_serial);
  endtask

  task automatic config_member(input int m, input int g, input bit enable);
    reg_write(ADDR_MBR_CFG + 16'(m), {enable, 26'b0, 5'(g)});
  endtask

  task automatic config_group(input int g, input bit enable, input bit lcas);
    reg_write(ADDR_GRP_CFG + 16'(g), {enable, 30'b0, lcas});
  endtask

  task automatic config_channel(input int c, input bit enable, input bit gfp, input int index);
    reg_write(ADDR_CH_MAP + 16'(c), {enable, 22'b0, gfp, 3'b000, 5'(index)});
  endtask

  // Fields below 0 are not checked
  task automatic check_member(input int m, input int locked, input int mfi_valid, input int alarm,
                              input int carrying, input int mst, input int ctrl, input int sq,
                              input int mfi, input int crc);
    logic [31:0] expected;
    logic [31:0] mask;
    expected = {8'(crc), 4'h0, 5'(mfi), 6'(sq), 4'(ctrl), 1'(mst), 1'(carrying), 1'(alarm), 1'(mfi_valid), 1'(locked)};
    mask     = {{8{crc >= 0}}, 4'hF, {5{mfi >= 0}}, {6{sq >= 0}}, {4{ctrl >= 0}}, mst >= 0, carrying >= 0,
                alarm >= 0, mfi_valid >= 0, locked >= 0};
    reg_expect(ADDR_MBR_STAT + 16'(m), expected, mask);
    if (mst >= 0 && lcas_mst[m] !== mst[0])
      fail($sformatf("lcas_mst[%0d] = %b, expected %0d", m, lcas_mst[m], mst));
  endtask

  task automatic check_group(input int g, input int running, input int carrying);
    logic [31:0] expected;
    expected = {23'h0, 7'(carrying), lcas_rs_ack[g], 1'(running)};
    reg_expect(ADDR_GRP_STAT + 16'(g), expected, carrying >= 0 ? 32'hFFFF_FFFF : 32'hFFFF_FE03);
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_member(input int m, input int k, input int p);
    while (stream_frame[m] < k * 128 + p * 4) @(posedge clk);
  endtask

  task automatic wait_words(input int c, input int count);
    while (sb_words[c] < count) @(posedge clk);
  endtask

  task automatic wait_run(input int c, input int count);
    while (!sb_synced[c] || sb_run[c] < count) @(posedge clk);
  endtask

  task automatic reset_bench_state();
    clear_plan();
    order.delete();
    force_member.delete();
    force_cycle.delete();
    order_slot   = 0;
    sched_round  = 0;
    sched_credit = 0;
    sched_period = 0;
    sched_burst  = 0;
    sched_random = 1'b0;
    run_left     = 0;
    member_hold  = 1'b0;
    traffic_on   = 1'b0;
    gfp_mark_cycle = -1;
    mst_watch_mask = '0;
    capture_channel = -1;
    capture_words.delete();
    fail_seen_member = -1;
    align_bad_position = 5;
    /*verilator unroll_disable*/
    for (int m = 0; m < MEMBERS; m++) begin
      stream_on[m] = 1'b0;
      stream_sent[m] = 0;
      stream_frame[m] = 0;
      stream_index[m] = 0;
      stream_start_round[m] = 0;
      stream_hold_round[m] = 0;
      stream_skip[m] = 0;
      pause_cycles[m] = 0;
    end
    pattern.delete();
    pattern_slot = 0;
    pauses_pending = 0;
    /*verilator unroll_disable*/
    for (int s = 0; s < GFP_STREAMS; s++) begin
      gfp_on[s] = 1'b0;
      gfp_rate[s] = 0;
      gfp_credit[s] = 0;
      gfp_sent[s] = 0;
      gfp_mark_index[s] = 0;
    end
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++) begin
      ready_permille[c] = 1000;
      sb_setup(c, KIND_IDLE, 0, 1'b1, RULE_EXACT, 0);
      sb_words[c] = 0;
      sb_bytes[c] = 0;
    end
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) rs_toggles[g] = 0;
  endtask

  task automatic power_on_reset();
    #1;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    monitor_on = 1'b1;
    repeat (2) @(posedge ring_clk);
    @(posedge clk);
    #3.3;
    rst_n = 1'b1;
    release_cycle = cycle_count;
    @(posedge ring_clk);
    #11.9;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    @(posedge clk);
    if (lcas_mst !== '1) fail("lcas_mst not all ones after reset");
    if (lcas_rs_ack !== '0) fail("lcas_rs_ack not 0 after reset");
  endtask

  task automatic start_gfp(input int s, input int rate);
    gfp_rate[s] = rate;
    gfp_on[s]   = 1'b1;
  endtask

  task automatic check_counter(input logic [15:0] address, input int expected);
    reg_expect(address, 32'(expected));
  endtask

  task automatic channel_summary();
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++)
      if (sb_words[c] != 0)
        $display("channel %0d: %0d words, %0d resyncs, %0d skipped, %0d unmatched, first byte %0d",
                 c, sb_words[c], sb_resyncs[c], sb_skipped[c], sb_garbage[c], sb_first[c]);
  endtask

  task automatic expect_delivered(input int c, input int count);
    if (sb_words[c] < count || !sb_synced[c])
      fail($sformatf("channel %0d delivered %0d words (synced %0d), expected at least %0d in order",
                     c, sb_words[c], sb_synced[c], count));
  endtask

  function automatic int mfi_of(input int k);
    return (k + mfi_base) & 31;
  endfunction

  // ==========================================================================
  // workload: sustained run at three times line rate
  // ==========================================================================
  task automatic test_workload();
    int          delays [13] = '{0, 3, 11, 40, 0, 75, 7, 140, 20, 1, 105, 33, 60};
    int          sizes [5] = '{13, 13, 13, 12, 12};
    // The fifth group is 6, so a group above 3 holds more than eight members
    int          groups [5] = '{0, 1, 2, 3, 6};
    int          window_start;
    int          window_cycles;
    longint      bytes_before;
    longint      bytes_after;
    bit          all_words;
    logic [31:0] v;

    /*verilator unroll_disable*/
    for (int m = 0; m < 63; m++) add_member(m, groups[m % 5], ((m / 5) * 7) % sizes[m % 5], delays[m / 5]);
    build_tables();
    /*verilator unroll_disable*/
    for (int c = 0; c < 5; c++) sb_setup(c, KIND_GROUP, groups[c], 1'b1, RULE_EXACT, 0);
    /*verilator unroll_disable*/
    for (int s = 0; s < 3; s++) sb_setup(5 + s, KIND_GFP, s, 1'b1, RULE_EXACT, 0);

    /*verilator unroll_disable*/
    for (int c = 0; c < 5; c++) config_channel(c, 1'b1, 1'b0, groups[c]);
    /*verilator unroll_disable*/
    for (int s = 0; s < 3; s++) config_channel(5 + s, 1'b1, 1'b1, s);
    // The banks fill at one byte a cycle until the groups are enabled, so
    // that the first words arrive 160,000 cycles sooner. The measured window
    // runs at three times line rate.
    sched_rate = 1000;
    traffic_on = 1'b1;
    /*verilator unroll_disable*/
    for (int m = 0; m < 63; m++) config_member(m, groups[m % 5], 1'b1);

    // Groups are enabled once every member holds its first word, and each
    // group then sees its most delayed member first. The reference then lies
    // in multiframe 0 and every member is in the first table.
    all_words = 1'b0;
    while (!all_words) begin
      wait_cycles(8);
      all_words = 1'b1;
      /*verilator unroll_disable*/
      for (int m = 0; m < 63; m++) all_words &= member_passed(m, 127, 0);
    end
    member_hold = 1'b1;
    if (lcas_mst !== '1) fail("lcas_mst not all ones before the groups are enabled");
    /*verilator unroll_disable*/
    for (int g = 0; g < 5; g++) config_group(groups[g], 1'b1, 1'b0);
    /*verilator unroll_disable*/
    for (int g = 0; g < 5; g++) begin
      force_member.push_back(35 + g);
      force_cycle.push_back(cycle_count + 2 + g);
    end
    while (force_cycle.size() != 0) @(posedge clk);
    sched_rate  = 635;
    member_hold = 1'b0;
    /*verilator unroll_disable*/
    for (int s = 0; s < 3; s++) start_gfp(s, 218);
    wait_cycles(200);
    if (lcas_mst !== {1'b1, 63'h0}) fail($sformatf("lcas_mst %016h after alignment", lcas_mst));

    // steady window
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++) wait_words(c, 1);
    wait_cycles(4000);
    window_start  = cycle_count;
    window_cycles = 30000;
    $display("FIGURE steady_start_ns %0d", int'($time));
    bytes_before  = 0;
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++) bytes_before += sb_bytes[c];
    wait_cycles(window_cycles);
    bytes_after = 0;
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++) bytes_after += sb_bytes[c];
    $display("FIGURE steady_end_ns %0d", int'($time));
    $display("FIGURE payload_bytes_per_kcycle %0d", int'((bytes_after - bytes_before) * 1000 / window_cycles));

    /*verilator unroll_disable*/
    for (int g = 0; g < 5; g++) begin
      check_group(groups[g], 1, sizes[g]);
      check_counter(ADDR_GRP_OVERRUN + 16'(groups[g]), 0);
      check_counter(ADDR_GRP_DISCARD + 16'(groups[g]), 0);
    end
    /*verilator unroll_disable*/
    for (int s = 0; s < 3; s++) check_counter(ADDR_GFP_DROP + 16'(s), 0);
    check_member(7, 1, 1, 0, 1, 0, int'(CTRL_FIXED), (1 * 7) % 13, -1, 0);
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++) expect_delivered(c, 500);
  endtask

  // ==========================================================================
  // lcas: add a member hitlessly, remove one with renumbered SQ, then drop
  // one without renumbering
  // ==========================================================================
  task automatic test_lcas();
    localparam int A = 63, B = 23, C = 28, D = 25;
    group_lcas[0] = 1'b1;
    add_member(A, 0, 0, 0);
    add_member(B, 0, 1, 0);
    add_member(C, 0, 2, 0);
    add_member(D, 0, 3, 0);
    /*verilator unroll_disable*/
    for (int k = 0; k < KMAX; k++) begin
      word_ctrl[A][k] = int'(CTRL_NORM);
      word_ctrl[B][k] = (k < 3) ? int'(CTRL_NORM) : int'(CTRL_IDLE);
      word_sq[B][k]   = (k < 3) ? 1 : 9;
      word_ctrl[C][k] = (k < 2) ? int'(CTRL_EOS) : (k < 4) ? int'(CTRL_NORM) : int'(CTRL_IDLE);
      word_sq[C][k]   = (k < 3) ? 2 : 1;
      word_ctrl[D][k] = (k == 0) ? int'(CTRL_IDLE) : (k == 1) ? int'(CTRL_ADD) : int'(CTRL_EOS);
      word_sq[D][k]   = (k == 1) ? 4 : (k < 3) ? 3 : 2;
    end
    build_tables();
    sb_setup(0, KIND_GROUP, 0, 1'b1, RULE_EXACT, 0);

    sched_rate = 950;
    traffic_on = 1'b1;
    config_member(A, 0, 1'b1);
    config_member(B, 0, 1'b1);
    config_member(C, 0, 1'b1);
    config_member(D, 0, 1'b1);
    config_group(0, 1'b1, 1'b1);
    config_channel(0, 1'b1, 1'b0, 0);

    // multiframe 1: A, B, C carry, D IDLE with MST OK
    wait_member(A, 1, 3);
    if ({lcas_mst[A], lcas_mst[B], lcas_mst[C], lcas_mst[D]} !== 4'b0000)
      fail("lcas_mst of the group's members not OK in multiframe 1");
    check_member(D, 1, 1, 0, 0, 0, int'(CTRL_IDLE), 3, mfi_of(1), 0);
    check_group(0, 1, 3);
    if (rs_toggles[0] != 1) fail($sformatf("RS-Ack toggled %0d times at group start", rs_toggles[0]));

    // multiframe 2: D steps from IDLE to ADD with another SQ, which RS-Ack ignores
    wait_member(A, 2, 5);
    if (rs_toggles[0] != 1) fail($sformatf("RS-Ack toggled %0d times after IDLE to ADD", rs_toggles[0]));
    check_member(D, 1, 1, 0, 0, 0, int'(CTRL_ADD), 4, mfi_of(2), 0);
    check_group(0, 1, 3);

    // multiframe 3: D added as EOS with SQ 3
    wait_member(A, 3, 0);
    if (rs_toggles[0] != 1) fail("RS-Ack toggled before the read position reached multiframe 3");
    wait_member(A, 3, 5);
    if (rs_toggles[0] != 2) fail($sformatf("RS-Ack toggled %0d times after D was added", rs_toggles[0]));
    check_group(0, 1, 4);
    check_member(D, 1, 1, 0, 1, 0, int'(CTRL_EOS), 3, mfi_of(3), 0);
    check_member(C, 1, 1, 0, 1, 0, int'(CTRL_NORM), 2, mfi_of(3), 0);

    // multiframe 4: B IDLE, C and D renumbered
    wait_member(A, 4, 0);
    if (rs_toggles[0] != 2) fail("RS-Ack toggled before the read position reached multiframe 4");
    wait_member(A, 4, 5);
    if (rs_toggles[0] != 3) fail($sformatf("RS-Ack toggled %0d times after B was removed", rs_toggles[0]));
    check_group(0, 1, 3);
    check_member(B, 1, 1, 0, 0, 0, int'(CTRL_IDLE), 9, mfi_of(4), 0);
    check_member(C, 1, 1, 0, 1, 0, int'(CTRL_NORM), 1, mfi_of(4), 0);
    check_member(D, 1, 1, 0, 1, 0, int'(CTRL_EOS), 2, mfi_of(4), 0);

    // multiframe 5: C alone steps from NORM to IDLE and leaves a gap in SQ
    wait_member(A, 5, 0);
    if (rs_toggles[0] != 3) fail("RS-Ack toggled before the read position reached multiframe 5");
    wait_member(A, 5, 5);
    if (rs_toggles[0] != 4) fail($sformatf("RS-Ack toggled %0d times after C stepped to IDLE", rs_toggles[0]));
    check_group(0, 1, 2);
    check_member(C, 1, 1, 0, 0, 0, int'(CTRL_IDLE), 1, mfi_of(5), 0);
    wait_member(A, 5, 8);
    if ({lcas_mst[A], lcas_mst[B], lcas_mst[C], lcas_mst[D]} !== 4'b0000)
      fail("lcas_mst of the group's members not OK at the end");
    check_counter(ADDR_GRP_OVERRUN, 0);
    expect_delivered(0, 1000);
    if (sb_first[0] != 0) fail($sformatf("group 0 started at byte %0d, expected 0", sb_first[0]));
  endtask

  // ==========================================================================
  // window: a member beyond 750 us is refused with the delay alarm
  // ==========================================================================
  task automatic test_window();
    localparam int A = 0, B = 1, C = 2, F = 3;
    // Group 7 spread, in stream bytes (35 a frame): SECOND is 147 bytes
    // (143 payload bytes) behind FIRST, LEAD 213 bytes (207 payload bytes)
    // ahead of SECOND, and TAIL 112 bytes behind SECOND. Each round sends
    // FIRST, TAIL, LEAD and SECOND in that order, so LEAD is judged after
    // FIRST has moved R and before SECOND moves E.
    localparam int LEAD = 4, FIRST = 5, SECOND = 6, TAIL = 7;
    localparam int LEAD_START = 0, FIRST_START = 66, SECOND_START = 213, TAIL_START = 325;
    int sent;
    add_member(A, 0, 0, 0);
    add_member(B, 0, 1, 0);
    add_member(C, 0, 2, 230);
    add_member(F, 0, 3, 300);
    member_refused[C] = 1'b1;
    member_refused[F] = 1'b1;
    add_member(FIRST, 7, 0, FIRST_START);
    add_member(TAIL, 7, 3, TAIL_START);
    add_member(LEAD, 7, 2, LEAD_START);
    add_member(SECOND, 7, 1, SECOND_START);
    member_refused[LEAD] = 1'b1;
    member_refused[TAIL] = 1'b1;
    build_tables();
    sb_setup(0, KIND_GROUP, 0, 1'b1, RULE_EXACT, 0);
    sb_setup(1, KIND_GROUP, 7, 1'b1, RULE_EXACT, 0);

    sched_rate = 1000;
    traffic_on = 1'b1;
    /*verilator unroll_disable*/
    for (int m = 0; m < 4; m++) config_member(m, 0, 1'b1);
    config_member(FIRST, 7, 1'b1);
    config_member(SECOND, 7, 1'b1);
    config_group(0, 1'b1, 1'b0);
    config_group(7, 1'b1, 1'b0);
    config_channel(0, 1'b1, 1'b0, 0);
    config_channel(1, 1'b1, 1'b0, 7);

    wait_member(F, 1, 0);
    wait_cycles(100);
    if (lcas_mst[3:0] !== 4'b1100) fail($sformatf("lcas_mst[3:0] = %b with C and F outside the window", lcas_mst[3:0]));
    check_member(C, 1, 1, 1, -1, 1, int'(CTRL_FIXED), 2, -1, 0);
    check_member(F, 1, 1, 1, -1, 1, int'(CTRL_FIXED), 3, -1, 0);
    check_member(A, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 0, -1, 0);
    check_member(B, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 1, -1, 0);
    wait_words(0, 300);
    expect_delivered(0, 300);

    // A and B pause for 40 bytes, so C comes within 190 bytes and is taken
    // again while F stays 260 bytes behind.
    sb_strict[0] = 1'b0;
    stream_hold_round[A] = sched_round + 40;
    stream_hold_round[B] = sched_round + 40;
    while (sched_round < stream_hold_round[A] + 8) @(posedge clk);
    wait_cycles(20);
    if (lcas_mst[3:0] !== 4'b1000) fail($sformatf("lcas_mst[3:0] = %b after C came within the window", lcas_mst[3:0]));
    check_member(C, 1, 1, 0, -1, 0, -1, -1, -1, 0);
    check_member(F, 1, 1, 1, -1, 1, -1, -1, -1, 0);
    check_counter(ADDR_GRP_OVERRUN, 0);

    // ------------------------------------------------------------------------
    // Group spread: each newcomer is within 204 bytes of one member in
    // service but more than 204 from the other, so both are refused
    // ------------------------------------------------------------------------
    wait_member(TAIL, 1, 1);
    wait_words(1, 100);
    expect_delivered(1, 100);
    check_member(FIRST, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 0, -1, 0);
    check_member(SECOND, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 1, -1, 0);
    // A newcomer's MST may read OK from its enable until its next byte is
    // judged, so it is watched only after its refusal has been read.
    mst_watch_value = 64'(1) << LEAD | 64'(1) << TAIL;
    mst_watch_mask  = 64'(1) << FIRST | 64'(1) << SECOND;

    // lagging newcomer
    config_member(TAIL, 7, 1'b1);
    sent = stream_sent[TAIL];
    while (stream_sent[TAIL] < sent + 8) @(posedge clk);
    wait_cycles(10);
    check_member(TAIL, 1, 1, 1, 0, 1, -1, -1, -1, 0);
    mst_watch_mask[TAIL] = 1'b1;

    // leading newcomer
    config_member(LEAD, 7, 1'b1);
    sent = stream_sent[LEAD];
    while (stream_sent[LEAD] < sent + 8) @(posedge clk);
    wait_cycles(10);
    check_member(LEAD, 1, 1, 1, 0, 1, -1, -1, -1, 0);
    mst_watch_mask[LEAD] = 1'b1;
    check_member(FIRST, 1, 1, 0, 1, 0, -1, -1, -1, 0);
    check_member(SECOND, 1, 1, 0, 1, 0, -1, -1, -1, 0);

    sent = sb_words[1];
    wait_words(1, sent + 100);
    expect_delivered(1, sent + 100);
    check_member(LEAD, 1, 1, 1, 0, 1, -1, -1, -1, 0);
    check_member(TAIL, 1, 1, 1, 0, 1, -1, -1, -1, 0);
    check_group(7, 1, 2);
    check_counter(ADDR_GRP_OVERRUN + 16'd7, 0);
    mst_watch_mask = '0;

    // ------------------------------------------------------------------------
    // The same spread in group 11, which FIRST and SECOND join after group
    // 7 is disabled. LEAD follows and must be refused again.
    // ------------------------------------------------------------------------
    config_group(7, 1'b0, 1'b0);
    sb_setup(1, KIND_UNCHECKED, 0, 1'b1, RULE_EXACT, 0);
    config_group(11, 1'b1, 1'b0);
    config_member(FIRST, 11, 1'b1);
    config_member(SECOND, 11, 1'b1);
    config_member(LEAD, 11, 1'b1);
    sent = stream_sent[LEAD];
    while (stream_sent[LEAD] < sent + 8) @(posedge clk);
    wait_cycles(10);
    check_member(LEAD, 1, 1, 1, -1, 1, -1, -1, -1, 0);
    check_member(FIRST, 1, 1, 0, -1, 0, -1, -1, -1, 0);
    check_member(SECOND, 1, 1, 0, -1, 0, -1, -1, -1, 0);
  endtask

  // ==========================================================================
  // k4: CRC errors, one bad alignment signal, loss of lock and recovery
  // ==========================================================================
  task automatic test_k4();
    localparam int A = 16, C = 1, E = 34;
    add_member(A, 0, 0, 0);
    add_member(C, 9, 0, 0);
    add_member(E, 9, 1, 0);
    order.push_back(C);
    order.push_back(E);
    align_bad[A][1]    = 1'b1;
    word_bad_crc[A][1] = 1'b1;
    word_ctrl[A][1]    = int'(CTRL_IDLE);
    align_bad[C][1]    = 1'b1;
    align_bad[C][2]    = 1'b1;
    word_missing[C][2] = 1'b1;
    build_tables();
    sb_setup(0, KIND_GROUP, 0, 1'b1, RULE_EXACT, 0);
    sb_setup(1, KIND_GROUP, 9, 1'b1, RULE_EXACT, 0);

    sched_rate = 850;
    traffic_on = 1'b1;
    config_member(A, 0, 1'b1);
    config_member(C, 9, 1'b1);
    config_member(E, 9, 1'b1);
    config_group(0, 1'b1, 1'b0);
    config_group(9, 1'b1, 1'b0);
    config_channel(0, 1'b1, 1'b0, 0);
    config_channel(1, 1'b1, 1'b0, 9);
    ready_permille[1] = 400;

    // C runs at twice the rate of A, so C's events come first
    wait_member(C, 1, 12);
    check_member(C, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 0, mfi_of(1), 0);

    // the second bad multiframe of C loses the lock at its K4 of p = 10, and
    // E carries alone from that byte on, so the mask goes on before it
    wait_member(C, 2, 10);
    sb_mask(1, 64'(1) << C, 1'b0);
    wait_member(C, 2, 11);
    wait_cycles(20);
    if (lcas_mst[C] !== 1'b1) fail("lcas_mst of C not FAIL after the loss of lock");
    check_member(C, 0, 0, -1, -1, 1, -1, -1, -1, 0);

    // one bad multiframe of A keeps the lock
    wait_member(A, 1, 12);
    check_member(A, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 0, mfi_of(1), 0);

    // C locks again at the next alignment signal and takes part after its next word
    wait_member(C, 3, 0);
    if (!sb_synced[1] || sb_resync_position[1] >= 3 * MF_POSITIONS)
      fail($sformatf("group 9 did not deliver E alone in multiframe 2 after C lost its lock (from position %0d)",
                     sb_resync_position[1]));
    sb_strict[1] = sb_synced[1];
    wait_member(C, 3, 11);
    wait_cycles(20);
    check_member(C, 1, 0, -1, -1, 1, -1, -1, -1, 0);
    wait_member(C, 3, 30);
    sb_mask(1, '0, 1'b0);
    wait_member(C, 4, 1);
    wait_cycles(20);
    if (lcas_mst[C] !== 1'b0) fail("lcas_mst of C not OK after recovery");
    check_member(C, 1, 1, 0, -1, 0, int'(CTRL_FIXED), 0, mfi_of(4), 0);
    check_member(E, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 1, -1, 0);

    // E leaves for group 16, which does not exist, once group 9 has changed
    // tables, and comes back after group 0 has changed its own. Its current
    // entry belongs to group 9, so it carries again at once.
    wait_member(C, 4, 2);
    sb_mask(1, 64'(1) << E, 1'b0);
    config_member(E, 16, 1'b1);
    wait_member(A, 2, 2);
    config_member(E, 9, 1'b1);
    sb_mask(1, '0, 1'b0);
    check_member(E, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 1, -1, 0);

    // the bad CRC word of A is counted and ignored
    check_member(A, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 0, mfi_of(2), 1);
    reg_write(ADDR_MBR_STAT + 16'(A), 32'hFFFF_FFFF);
    check_member(A, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 0, mfi_of(2), 0);

    wait_member(C, 4, 9);
    if (!sb_synced[1] || sb_run[1] < 100)
      fail($sformatf("group 9 not delivering in order after recovery (synced %0d, run %0d)", sb_synced[1], sb_run[1]));
    expect_delivered(0, 300);
  endtask

  // ==========================================================================
  // bank_burst: a whole group in bank 0 while eight members of it write
  // ==========================================================================
  task automatic test_bank_burst();
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) add_member(8 * i, 0, i, 0);
    /*verilator unroll_disable*/
    for (int i = 4; i < 8; i++) add_member(8 * i, 1, i - 4, 0);
    build_tables();
    sb_setup(0, KIND_GROUP, 0, 1'b1, RULE_EXACT, 0);

    // Eight bytes in eight cycles, then two idle: every fourth round the eight
    // members of bank 0 finish words in successive cycles.
    sched_period = 10;
    sched_burst  = 8;
    traffic_on   = 1'b1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) config_member(8 * i, i / 4, 1'b1);
    config_group(0, 1'b1, 1'b0);
    config_channel(0, 1'b1, 1'b0, 0);
    wait_words(0, 400);
    check_counter(ADDR_GRP_OVERRUN, 0);
    check_group(0, 1, 4);
    check_group(1, 0, -1);
    expect_delivered(0, 400);
  endtask

  // ==========================================================================
  // unmapped: groups without a channel or a carrying member, a stalled
  // channel, two channels on one group
  // ==========================================================================
  task automatic test_unmapped();
    logic [31:0] v;
    int          handover;
    int          sent;
    // group 0 is an LCAS group with one member, and group 3 runs with a
    // member that never carries
    add_member(63, 0, 0, 0);
    add_member(1, 1, 0, 0);
    add_member(2, 2, 0, 0);
    add_member(11, 3, 0, 0);
    group_lcas[0] = 1'b1;
    /*verilator unroll_disable*/
    for (int k = 0; k < KMAX; k++) begin
      word_ctrl[63][k] = int'(CTRL_EOS);
      word_ctrl[11][k] = int'(CTRL_IDLE);
    end
    build_tables();
    sb_setup(0, KIND_GROUP, 0, 1'b1, RULE_EXACT, 0);
    sb_setup(1, KIND_GROUP, 1, 1'b1, RULE_EXACT, 0);

    sched_rate = 1000;
    traffic_on = 1'b1;
    config_member(63, 0, 1'b1);
    config_member(1, 1, 1'b1);
    config_member(2, 2, 1'b1);
    config_member(11, 3, 1'b1);
    config_group(0, 1'b1, 1'b1);
    /*verilator unroll_disable*/
    for (int g = 1; g < 4; g++) config_group(g, 1'b1, 1'b0);
    config_group(5, 1'b1, 1'b0);
    config_channel(0, 1'b1, 1'b0, 0);
    config_channel(1, 1'b1, 1'b0, 1);
    config_channel(2, 1'b1, 1'b0, 1);
    config_channel(3, 1'b0, 1'b0, 2);
    config_channel(4, 1'b1, 1'b0, 5);
    config_channel(7, 1'b1, 1'b0, GROUPS);

    wait_words(0, 150);
    reg_read(ADDR_GRP_DISCARD + 16'd2, v);
    if (v == 0 || v[31:16] != 0) fail($sformatf("GRP_DISCARD[2] = %08h while group 2 is unmapped", v));
    check_counter(ADDR_GRP_DISCARD + 16'd0, 0);
    check_counter(ADDR_GRP_DISCARD + 16'd1, 0);

    // map group 2: every word before the first delivered one was discarded
    sb_setup(3, KIND_GROUP, 2, 1'b1, RULE_WORD, 0);
    config_channel(3, 1'b1, 1'b0, 2);
    wait_words(3, 20);
    check_counter(ADDR_GRP_DISCARD + 16'd2, sb_first[3] / 4);
    reg_write(ADDR_GRP_DISCARD + 16'd2, 32'h0000_0001);
    check_counter(ADDR_GRP_DISCARD + 16'd2, 0);

    // Channel 3 stops for about ten words of group 2. Its FIFO takes seven,
    // and the group waits for the rest within its spare 24 bytes.
    ready_permille[3] = 0;
    sent = stream_sent[2];
    while (stream_sent[2] < sent + 42) @(posedge clk);
    ready_permille[3] = 1000;

    // hand group 1 from channel 1 to channel 2 without losing a word
    sb_setup(2, KIND_GROUP, 1, 1'b1, RULE_WORD, 0);
    config_channel(1, 1'b0, 1'b0, 1);
    wait_words(2, 30);
    handover = sb_next[1];
    if (sb_first[2] != handover)
      fail($sformatf("channel 2 took group 1 over at byte %0d, channel 1 stopped at %0d", sb_first[2], handover));
    check_counter(ADDR_GRP_DISCARD + 16'd2, 0);
    check_counter(ADDR_GRP_DISCARD + 16'd1, 0);
    check_counter(ADDR_GRP_OVERRUN + 16'd2, 0);
    check_group(5, 0, 0);
    check_group(3, 1, 0);
    check_member(11, 1, 1, 0, 0, 0, int'(CTRL_IDLE), 0, -1, 0);
    if (rs_toggles[0] != 1) fail($sformatf("RS-Ack of group 0 toggled %0d times at its start", rs_toggles[0]));
    check_counter(ADDR_GRP_OVERRUN + 16'd3, 0);
    check_counter(ADDR_GRP_DISCARD + 16'd3, 0);

    // Channels 2 and 3 stop together, and channel 3 for the second time.
    // Both FIFOs fill past their head register and must drain in order.
    ready_permille[2] = 0;
    ready_permille[3] = 0;
    sent = stream_sent[2];
    while (stream_sent[2] < sent + 42) @(posedge clk);
    ready_permille[2] = 1000;
    ready_permille[3] = 1000;
    sent = sb_words[3];
    wait_words(2, sb_words[2] + 20);
    wait_words(3, sent + 20);
    check_counter(ADDR_GRP_OVERRUN + 16'd1, 0);
    check_counter(ADDR_GRP_OVERRUN + 16'd2, 0);
    expect_delivered(0, 200);
    expect_delivered(2, 50);
    expect_delivered(3, 50);
  endtask

  // ==========================================================================
  // backpressure: group overrun and GFP overflow, then a group left without
  // a carrying member
  // ==========================================================================
  task automatic test_backpressure();
    localparam int G = 10;
    logic [31:0] v;
    int          words_before;
    add_member(0, G, 0, 0);
    add_member(1, G, 1, 0);
    word_ctrl[0][1] = int'(CTRL_IDLE);
    build_tables();
    sb_setup(0, KIND_GROUP, G, 1'b1, RULE_EXACT, 0);
    sb_setup(4, KIND_GFP, 2, 1'b1, RULE_EXACT, 0);
    sb_setup(6, KIND_GFP, 0, 1'b1, RULE_EXACT, 0);
    sb_setup(7, KIND_GFP, 1, 1'b1, RULE_EXACT, 0);

    config_channel(0, 1'b1, 1'b0, G);
    config_channel(4, 1'b1, 1'b1, 2);
    config_channel(6, 1'b1, 1'b1, 0);
    config_channel(7, 1'b1, 1'b1, 1);
    sched_rate = 700;
    traffic_on = 1'b1;
    start_gfp(0, 300);
    start_gfp(1, 250);
    start_gfp(2, 150);
    config_member(0, G, 1'b1);
    config_member(1, G, 1'b1);
    config_group(G, 1'b1, 1'b0);
    wait_words(0, 100);
    check_counter(ADDR_GRP_OVERRUN + 16'(G), 0);

    // long stall of channel 0 and GFP 0, a trickle on GFP 1
    sb_strict[0] = 1'b0;
    sb_rule[0]   = RULE_POSITION;
    sb_strict[6] = 1'b0;
    sb_rule[6]   = RULE_WORD;
    sb_base[6]   = 0;
    sb_strict[7] = 1'b0;
    sb_rule[7]   = RULE_WORD;
    sb_base[7]   = 0;
    ready_permille[0] = 0;
    ready_permille[6] = 0;
    ready_permille[7] = 40;
    wait_cycles(800);
    ready_permille[6] = 1000;
    wait_cycles(1700);
    ready_permille[0] = 500;
    wait_cycles(300);
    ready_permille[0] = 1000;
    wait_run(0, 50);
    wait_cycles(200);
    sb_strict[0] = 1'b1;
    sb_strict[6] = 1'b1;
    if (sb_resyncs[0] == 0) fail("group words continued without a realignment after the stall");

    reg_read(ADDR_GRP_OVERRUN + 16'(G), v);
    if (v == 0 || v[31:16] != 0) fail($sformatf("GRP_OVERRUN[%0d] = %08h after the stall", G, v));
    $display("GRP_OVERRUN[%0d] %0d, realignments seen on channel 0: %0d", G, v, sb_resyncs[0]);
    reg_write(ADDR_GRP_OVERRUN + 16'(G), 32'h0);
    check_counter(ADDR_GFP_DROP + 16'd0, sb_skipped[6]);
    if (sb_skipped[6] == 0) fail("no GFP 0 words dropped in the stall");
    reg_write(ADDR_GFP_DROP + 16'd0, 32'hFFFF_FFFF);
    check_counter(ADDR_GFP_DROP + 16'd0, 0);

    // The trickle on channel 7 goes on, and its full FIFO must not hold the
    // group back.
    wait_run(0, 200);
    check_counter(ADDR_GRP_OVERRUN + 16'(G), 0);
    check_counter(ADDR_GRP_DISCARD + 16'(G), 0);
    ready_permille[7] = 1000;
    words_before = sb_words[7];
    wait_words(7, words_before + 30);
    sb_strict[7] = 1'b1;
    check_counter(ADDR_GFP_DROP + 16'd1, sb_skipped[7]);
    if (sb_skipped[7] == 0) fail("no GFP 1 words dropped in the trickle");
    expect_delivered(0, 300);
    expect_delivered(4, 100);
    expect_delivered(6, 100);
    expect_delivered(7, 100);

    // ------------------------------------------------------------------------
    // No carrying member from multiframe 2 on
    // ------------------------------------------------------------------------
    // Member 1, last in sequence order, is disabled near the end of
    // multiframe 1, and member 0 sends IDLE for multiframe 2. The read
    // position therefore leaves multiframe 1 on a rank without a member.
    // Every complete word of multiframe 1 must be delivered, nothing after
    // it, and the group must run on empty without an overrun. Member 0 slows
    // to 0.3 bytes a cycle meanwhile, because the empty rank still takes a
    // read cycle of the aligner.
    wait_member(0, 1, 28);
    sb_mask(0, 64'(1) << 1, 1'b0);
    config_member(1, G, 1'b0);
    stream_on[1] = 1'b0;
    sched_rate   = 300;
    wait_run(0, 20);
    sb_strict[0] = 1'b1;
    if (sb_resync_position[0] < MF_POSITIONS || sb_resync_position[0] > 2 * MF_POSITIONS - 100)
      fail($sformatf("member 1 left group %0d at position %0d, not within multiframe 1", G, sb_resync_position[0]));
    if (lcas_mst[1:0] !== 2'b10) fail($sformatf("lcas_mst[1:0] = %b with member 1 disabled", lcas_mst[1:0]));

    wait_member(0, 2, 2);
    sched_rate   = 1000;
    words_before = sb_words[0];
    if (sb_position[0] < 2 * MF_POSITIONS - 3 || sb_position[0] > 2 * MF_POSITIONS)
      fail($sformatf("group %0d stopped at position %0d, not within the last word of multiframe 1",
                     G, sb_position[0]));
    check_group(G, 1, 0);
    check_counter(ADDR_GRP_OVERRUN + 16'(G), 0);
    check_member(0, 1, 1, 0, 0, 0, int'(CTRL_IDLE), 0, mfi_of(2), 0);
    check_member(1, 1, 1, 0, 0, 1, int'(CTRL_FIXED), 1, mfi_of(1), 0);
    wait_member(0, 2, 5);
    if (sb_words[0] != words_before)
      fail($sformatf("group %0d delivered %0d words without a carrying member", G, sb_words[0] - words_before));
    check_counter(ADDR_GRP_OVERRUN + 16'(G), 0);
  endtask

  // ==========================================================================
  // core_reset: rst_n alone in mid-traffic
  // ==========================================================================
  task automatic test_core_reset();
    localparam int X = 14, Y = 21;
    // Member 1 is cut by rst_n after its K4 of position 15. Its source then
    // sends SQ 10 instead of 1, which leaves the CRC-3 unchanged, so a word
    // built from the old half and the new half would pass its CRC.
    localparam int STALE = 1, STALE_SQ = 10;
    logic [63:0] answer;
    bit          answered;
    logic [31:0] v;
    int          release_cycle;
    int          words_before;

    add_member(0, 0, 0, 0);
    add_member(1, 0, 1, 0);
    add_member(X, 2, 0, 0);
    add_member(Y, 3, 0, 0);
    stream_on[X]       = 1'b0;
    stream_on[Y]       = 1'b0;
    word_missing[Y][0] = 1'b1;
    // after rst_n, X joins LCAS group 2 as its only member
    group_lcas[2] = 1'b1;
    /*verilator unroll_disable*/
    for (int k = 0; k < KMAX; k++) word_ctrl[X][k] = int'(CTRL_EOS);
    build_tables();
    sb_setup(0, KIND_GROUP, 0, 1'b1, RULE_EXACT, 0);
    sb_setup(5, KIND_GFP, 0, 1'b1, RULE_EXACT, 0);

    config_channel(0, 1'b1, 1'b0, 0);
    config_channel(5, 1'b1, 1'b1, 0);
    sched_rate = 700;
    traffic_on = 1'b1;
    start_gfp(0, 250);
    config_member(0, 0, 1'b1);
    config_member(1, 0, 1'b1);
    config_group(0, 1'b1, 1'b0);
    wait_words(0, 40);
    sched_rate = 1000;
    while (!member_passed(STALE, 128 + 63, 1)) @(posedge clk);

    // rst_n falls after the eighth byte of a read: either answer, no hang
    ring_send(ring_frame(1'b0, STATUS_REQUEST, 0, ADDR_GRP_CFG, 32'h0), 1'b0);
    #2.1;
    rst_n = 1'b0;
    stream_on[STALE] = 1'b0;
    if (stream_frame[STALE] != 128 + 63 || stream_index[STALE] < 2)
      fail($sformatf("member %0d cut at frame %0d byte %0d, not in the payload of frame 191",
                     STALE, stream_frame[STALE], stream_index[STALE]));
    /*verilator unroll_disable*/
    for (int k = 1; k < KMAX; k++) word_sq[STALE][k] = STALE_SQ;
    words_before = sb_words[0];
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++) sb_setup(c, KIND_IDLE, 0, 1'b1, RULE_EXACT, 0);
    ring_receive(answer, answered, RING_WAIT);
    if (!answered) fail("no answer to the read pending at rst_n");
    else if (answer[62:61] != 2'(STATUS_NOT_READY) && answer !== {8'h20, 8'h00, ADDR_GRP_CFG, 32'h8000_0000})
      fail($sformatf("answer %016h to the read pending at rst_n", answer));

    // accesses while the core is in reset
    ring_access(1'b1, ADDR_CH_MAP + 16'd1, 32'h8000_0001, STATUS_NOT_READY, v);
    ring_access(1'b0, ADDR_ID, 32'h0, STATUS_NOT_READY, v);
    wait_cycles(30);

    // release: member Y in the cycle ending at the second clk edge (ignored),
    // X in the next (taken), and a ring access from the first ring cycle
    stream_on[0] = 1'b0;
    stream_on[1] = 1'b0;
    @(posedge clk);
    #3.3;
    rst_n = 1'b1;
    release_cycle = cycle_count;
    force_member.push_back(Y);
    force_cycle.push_back(release_cycle + 1);
    force_member.push_back(X);
    force_cycle.push_back(release_cycle + 2);
    gfp_mark_cycle = release_cycle + 2;
    ring_access(1'b0, ADDR_CH_MAP, 32'h0, STATUS_DONE, v);
    if (v !== 32'h0) fail($sformatf("CH_MAP[0] = %08h after rst_n", v));
    stream_on[X] = 1'b1;
    stream_on[Y] = 1'b1;

    // configuration and status back to reset values
    check_counter(ADDR_MBR_STAT + 16'(X), 32'h10);
    /*verilator unroll_disable*/
    for (int c = 1; c < CHANNELS; c++) check_counter(ADDR_CH_MAP + 16'(c), 0);
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) check_counter(ADDR_GRP_CFG + 16'(g), 0);
    check_counter(ADDR_MBR_CFG + 16'd0, 0);
    check_counter(ADDR_MBR_CFG + 16'd1, 0);
    check_counter(ADDR_GRP_STAT, 0);
    check_counter(ADDR_GRP_DISCARD, 0);

    // deliver again
    sb_setup(0, KIND_GROUP, 2, 1'b1, RULE_EXACT, 0);
    sb_setup(5, KIND_GFP, 0, 1'b1, RULE_WORD, gfp_mark_index[0]);
    config_member(X, 2, 1'b1);
    config_member(Y, 3, 1'b1);
    config_group(2, 1'b1, 1'b1);
    config_channel(0, 1'b1, 1'b0, 2);
    config_channel(5, 1'b1, 1'b1, 0);
    wait_words(5, 10);
    check_counter(ADDR_GFP_DROP, (sb_first[5] - gfp_mark_index[0]) / 4);

    // Member 1 goes on with payload. It must hunt from its next V5, so no
    // word of multiframe 1 is taken and it is not locked before its K4 of
    // position 10 in multiframe 2.
    stream_on[STALE] = 1'b1;
    wait_member(STALE, 2, 8);
    check_member(STALE, 0, 0, 0, 0, 1, 0, 0, 0, 0);

    wait_member(X, 1, 2);
    check_member(X, 1, 1, 0, -1, 0, int'(CTRL_EOS), 0, mfi_of(1), 0);
    check_member(Y, 1, 0, 0, 0, 1, 0, 0, -1, 1);
    wait_words(0, 100);
    expect_delivered(0, 100);
    expect_delivered(5, 50);
    if (!core_reset_seen) fail("reset values not checked during rst_n");
    if (rs_toggles[2] != 1) fail($sformatf("RS-Ack of group 2 toggled %0d times when X joined", rs_toggles[2]));

    // member 1 locked again with its first complete word after the reset
    stream_on[X] = 1'b0;
    stream_on[Y] = 1'b0;
    wait_member(STALE, 3, 1);
    check_member(STALE, 1, 1, 0, 0, 1, int'(CTRL_FIXED), STALE_SQ, mfi_of(3), 0);
  endtask

  // ==========================================================================
  // ring_reset: ring_rst_n alone in mid-traffic
  // ==========================================================================
  task automatic test_ring_reset();
    logic [63:0] answer;
    bit          answered;
    logic [31:0] v;
    int          words_before;

    add_member(0, 0, 0, 0);
    add_member(1, 0, 1, 0);
    build_tables();
    sb_setup(0, KIND_GROUP, 0, 1'b1, RULE_EXACT, 0);
    sb_setup(5, KIND_GFP, 0, 1'b1, RULE_EXACT, 0);

    config_channel(0, 1'b1, 1'b0, 0);
    config_channel(5, 1'b1, 1'b1, 0);
    config_channel(1, 1'b0, 1'b1, 7);
    sched_rate = 700;
    traffic_on = 1'b1;
    start_gfp(0, 250);
    config_member(0, 0, 1'b1);
    config_member(1, 0, 1'b1);
    config_group(0, 1'b1, 1'b0);
    wait_words(0, 40);

    // ring_rst_n during the fourth byte of a write, bytes offered in reset
    fork
      ring_send(ring_frame(1'b1, STATUS_REQUEST, 0, ADDR_GRP_CFG, 32'h8000_0000), 1'b0);
      begin
        repeat (4) @(posedge ring_clk);
        #13.7;
        ring_rst_n = 1'b0;
      end
    join
    words_before = sb_words[0];
    ring_send(ring_frame(1'b1, STATUS_REQUEST, 0, ADDR_GRP_CFG, 32'h0), 1'b0);
    repeat (6) @(posedge ring_clk);
    if (sb_words[0] <= words_before) fail("no group words delivered during ring_rst_n");
    if (ring_answers.size() != 0) fail("ring answer during ring_rst_n");

    // first frame right after the release, behind a byte that must be ignored
    @(posedge ring_clk);
    #9.3;
    ring_rst_n = 1'b1;
    ring_access(1'b0, ADDR_GRP_CFG, 32'h0, STATUS_DONE, v, 1'b1);
    if (v !== 32'h8000_0000) fail($sformatf("GRP_CFG[0] = %08h after ring_rst_n", v));

    // ring_rst_n while an answer is on its way out
    ring_send(ring_frame(1'b0, STATUS_REQUEST, 0, ADDR_CH_MAP, 32'h0), 1'b0);
    /*verilator unroll_disable*/
    for (int i = 0; i < RING_WAIT && ring_rx_count < 3; i++) @(posedge ring_clk);
    #5.3;
    ring_rst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    #9.3;
    ring_rst_n = 1'b1;
    repeat (30) @(posedge ring_clk);
    if (ring_answers.size() != 0) fail("remainder of an answer sent after ring_rst_n");
    ring_answers.delete();
    ring_answer_time.delete();

    // ring_rst_n after the eighth byte of a write: old or new value
    ring_send(ring_frame(1'b1, STATUS_REQUEST, 0, ADDR_CH_MAP + 16'd1, 32'h0000_0105), 1'b0);
    #3.1;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    #9.3;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    ring_answers.delete();
    ring_answer_time.delete();
    reg_read(ADDR_CH_MAP + 16'd1, v);
    if (v !== 32'h0000_0107 && v !== 32'h0000_0105) fail($sformatf("CH_MAP[1] = %08h after ring_rst_n", v));

    // configuration kept, nothing written by the resets
    check_counter(ADDR_CH_MAP, 32'h8000_0000);
    check_counter(ADDR_CH_MAP + 16'd5, 32'h8000_0100);
    /*verilator unroll_disable*/
    for (int c = 2; c < CHANNELS; c++) if (c != 5) check_counter(ADDR_CH_MAP + 16'(c), 0);
    check_counter(ADDR_MBR_CFG, 32'h8000_0000);
    check_counter(ADDR_MBR_CFG + 16'd1, 32'h8000_0000);
    check_counter(ADDR_MBR_CFG + 16'd2, 0);
    check_counter(ADDR_GRP_CFG, 32'h8000_0000);
    check_counter(ADDR_GRP_CFG + 16'd1, 0);
    words_before = sb_words[0];
    wait_words(0, words_before + 50);
    expect_delivered(0, 100);
    expect_delivered(5, 50);

    // ------------------------------------------------------------------------
    // Short rst_n pulses against a write in flight
    // ------------------------------------------------------------------------
    // rst_n falls 7 ns after the ring edge that takes the seventh byte, so
    // that the eighth is taken in reset, or after the edge that takes the
    // eighth byte, or one or two ring cycles later. A 48 ns pulse then ends
    // 5 ns after a ring edge, and a 36 ns pulse ends before the next one.
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++) sb_setup(c, KIND_UNCHECKED, 0, 1'b1, RULE_EXACT, 0);
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 8; trial++)
      short_reset_write(trial % 4 - 1, (trial < 4) ? 48.0 : 36.0, ADDR_MBR_CFG + 16'(40 + trial),
                        32'h8000_0000 | 32'(trial + 1));
    reg_write(ADDR_GRP_CFG + 16'd3, 32'h8000_0001);
    check_counter(ADDR_GRP_CFG + 16'd3, 32'h8000_0001);

    // ------------------------------------------------------------------------
    // Scan mode: each reset follows its own port
    // ------------------------------------------------------------------------
    // GFP 1 sends four bytes from the cycle in which rst_n rises. The first
    // two would be ignored behind the synchronizer, but here they make a word
    // with the other two, and no channel maps it after the reset.
    scan_mode = 1'b1;
    @(posedge clk);
    #3.3;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1.0;
    start_gfp(1, 1000);
    @(posedge clk);
    #3.3;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #1.0;
    gfp_on[1] = 1'b0;
    if (gfp_sent[1] != 4) fail($sformatf("GFP 1 sent %0d bytes around the release in scan mode", gfp_sent[1]));

    // The frame's first byte is taken at the first ring_clk edge after
    // ring_rst_n rises, which the synchronizer would still hold in reset.
    @(posedge ring_clk);
    #9.3;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #9.3;
    ring_rst_n = 1'b1;
    ring_access(1'b0, ADDR_GFP_DROP + 16'd1, 32'h0, STATUS_DONE, v);
    if (v !== 32'h1) fail($sformatf("GFP_DROP[1] = %08h after a release in scan mode, expected 1", v));
    scan_mode = 1'b0;
    check_counter(ADDR_GFP_DROP + 16'd1, 1);
  endtask

  // A write whose eighth byte is taken in reset must be answered with status
  // 10. A write answered with status 10 must leave its register at the reset
  // value. One answered with status 01 must have taken effect, unless rst_n
  // fell late enough for the write to come before it and be cleared by it.
  task automatic short_reset_write(input int late_cycles, input realtime width, input logic [15:0] address,
                                   input logic [31:0] data);
    logic [63:0] answer;
    bit          answered;
    int          status;
    logic [31:0] v;

    fork
      ring_send(ring_frame(1'b1, STATUS_REQUEST, 0, address, data), 1'b0);
      begin
        @(negedge ring_clk);
        repeat (8 + late_cycles) @(posedge ring_clk);
        #7.0;
        rst_n = 1'b0;
        #(width);
        rst_n = 1'b1;
      end
    join
    ring_receive(answer, answered, RING_WAIT);
    if (!answered) begin
      fail($sformatf("no answer to the write of %04h across a %0.0f ns rst_n pulse", address, width));
      return;
    end
    status = int'(answer[62:61]);
    if (answer[63:32] !== {1'b1, 2'(status), 5'b00000, 8'h00, address}
        || (status != STATUS_DONE && status != STATUS_NOT_READY)
        || (status == STATUS_DONE && answer[31:0] !== data))
      fail($sformatf("answer %016h to the write of %04h across a %0.0f ns rst_n pulse", answer, address, width));

    if (late_cycles < 0 && 7.0 + width > 2.0 * RING_HALF_NS && status != STATUS_NOT_READY)
      fail($sformatf("write of %04h with its eighth byte taken during rst_n answered with status %0d",
                     address, status));

    reg_read(address, v);
    if (status == STATUS_NOT_READY && v !== 32'h0)
      fail($sformatf("write of %04h refused across a %0.0f ns rst_n pulse %0d ring cycles late, but the register reads %08h",
                     address, width, late_cycles, v));
    if (status == STATUS_DONE && v !== data && (late_cycles <= 0 || v !== 32'h0))
      fail($sformatf("write of %04h answered done across a %0.0f ns rst_n pulse %0d ring cycles late, but the register reads %08h",
                     address, width, late_cycles, v));
    $display("short rst_n of %0.0f ns, %0d ring cycles late: status %0d, register %08h", width, late_cycles, status, v);
  endtask

  // ==========================================================================
  // registers: map, access rules, counters and forwarding
  // ==========================================================================
  function automatic logic [31:0] register_pattern(input int kind, input int index);
    logic [31:0] p;
    p = 32'(index) * 32'h0101_0107 ^ 32'h5A5A_3C3C ^ (32'(kind) << 28);
    // enable on every other channel and member, groups stay disabled
    p[31] = (kind != 3) && !index[0];
    return p;
  endfunction

  task automatic test_registers();
    logic [15:0] unmapped [15];
    logic [63:0] answer;
    bit          answered;
    logic [31:0] v;
    int          sent0;
    int          sent1;

    unmapped = '{16'h0002, 16'h000F, 16'h0018, 16'h003F, 16'h0080 + 16'(GROUPS), 16'h00FF, 16'h0140,
                 16'h0180 + 16'(GROUPS), 16'h01C0 + 16'(GROUPS), 16'h01E0 + 16'(GROUPS), 16'h0203,
                 16'h0400, 16'h1045, 16'h8000, 16'hFFFF};

    // identity and reset values
    check_counter(ADDR_ID, 32'h5643_0001);
    check_counter(ADDR_SIZES, {8'd64, 8'(GROUPS), 8'd8, 8'd3});
    /*verilator unroll_disable*/
    for (int m = 0; m < MEMBERS; m += 21) check_counter(ADDR_MBR_STAT + 16'(m), 32'h10);
    check_counter(ADDR_GRP_STAT + 16'(GROUPS - 1), 0);
    check_counter(ADDR_GRP_DISCARD + 16'(GROUPS - 1), 0);
    check_counter(ADDR_GRP_OVERRUN + 16'(GROUPS - 1), 0);
    check_counter(ADDR_GFP_DROP + 16'd2, 0);

    // every configuration register holds its own fields
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++) reg_write(ADDR_CH_MAP + 16'(c), register_pattern(1, c));
    /*verilator unroll_disable*/
    for (int m = 0; m < MEMBERS; m++)  reg_write(ADDR_MBR_CFG + 16'(m), register_pattern(2, m));
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++)   reg_write(ADDR_GRP_CFG + 16'(g), register_pattern(3, g));
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++) check_counter(ADDR_CH_MAP + 16'(c), register_pattern(1, c) & 32'h8000_011F);
    /*verilator unroll_disable*/
    for (int m = 0; m < MEMBERS; m++)  check_counter(ADDR_MBR_CFG + 16'(m), register_pattern(2, m) & 32'h8000_001F);
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++)   check_counter(ADDR_GRP_CFG + 16'(g), register_pattern(3, g) & 32'h8000_0001);
    reg_write(ADDR_CH_MAP + 16'd3, 32'hFFFF_FFFF);
    reg_write(ADDR_MBR_CFG + 16'd63, 32'hFFFF_FFFF);
    reg_write(ADDR_GRP_CFG + 16'(GROUPS - 1), 32'hFFFF_FFFF);
    check_counter(ADDR_CH_MAP + 16'd3, 32'h8000_011F);
    check_counter(ADDR_MBR_CFG + 16'd63, 32'h8000_001F);
    check_counter(ADDR_GRP_CFG + 16'(GROUPS - 1), 32'h8000_0001);

    // The last writes set enable and the ones before cleared it, so every
    // other channel and member register is read once after each.
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++)
      if (c != 3) check_counter(ADDR_CH_MAP + 16'(c), register_pattern(1, c) & 32'h8000_011F);
    /*verilator unroll_disable*/
    for (int m = 0; m < MEMBERS - 1; m++) check_counter(ADDR_MBR_CFG + 16'(m), register_pattern(2, m) & 32'h8000_001F);
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS - 1; g++) check_counter(ADDR_GRP_CFG + 16'(g), register_pattern(3, g) & 32'h8000_0001);

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_SIZES, 32'hFFFF_FFFF);
    reg_write(ADDR_GRP_STAT, 32'hFFFF_FFFF);
    reg_write(ADDR_MBR_STAT + 16'd5, 32'hFFFF_FFFF);
    check_counter(ADDR_ID, 32'h5643_0001);
    check_counter(ADDR_SIZES, {8'd64, 8'(GROUPS), 8'd8, 8'd3});
    check_counter(ADDR_GRP_STAT, 0);
    check_counter(ADDR_MBR_STAT + 16'd5, 32'h10);

    // unmapped addresses
    foreach (unmapped[i]) begin
      ring_access(1'b0, unmapped[i], 32'h0, STATUS_ADDRESS, v);
      ring_access(1'b1, unmapped[i], 32'hDEAD_0000 + 32'(i), STATUS_ADDRESS, v);
    end

    // Neither the read-only writes nor the unmapped ones, whose low bits
    // select a member, reach the configuration.
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++)
      check_counter(ADDR_CH_MAP + 16'(c), (c == 3) ? 32'h8000_011F : register_pattern(1, c) & 32'h8000_011F);
    /*verilator unroll_disable*/
    for (int m = 0; m < MEMBERS; m++)
      check_counter(ADDR_MBR_CFG + 16'(m), (m == 63) ? 32'h8000_001F : register_pattern(2, m) & 32'h8000_001F);
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++)
      check_counter(ADDR_GRP_CFG + 16'(g), (g == GROUPS - 1) ? 32'h8000_0001 : register_pattern(3, g) & 32'h8000_0001);

    // frames for other nodes pass with the hop count decremented
    ring_send(ring_frame(1'b0, STATUS_REQUEST, 3, ADDR_ID, 32'h1234_5678), 1'b0);
    ring_receive(answer, answered, RING_WAIT);
    if (!answered || answer !== ring_frame(1'b0, STATUS_REQUEST, 2, ADDR_ID, 32'h1234_5678))
      fail($sformatf("forwarded read came back as %016h", answer));
    ring_send(ring_frame(1'b1, STATUS_REQUEST, 1, ADDR_CH_MAP + 16'd2, 32'h8000_0004), 1'b0);
    ring_receive(answer, answered, RING_WAIT);
    if (!answered || answer !== ring_frame(1'b1, STATUS_REQUEST, 0, ADDR_CH_MAP + 16'd2, 32'h8000_0004))
      fail($sformatf("forwarded write came back as %016h", answer));
    ring_send(ring_frame(1'b1, STATUS_DONE, 0, ADDR_CH_MAP + 16'd2, 32'h8000_0005), 1'b0);
    ring_receive(answer, answered, RING_WAIT);
    if (!answered || answer !== ring_frame(1'b1, STATUS_DONE, 0, ADDR_CH_MAP + 16'd2, 32'h8000_0005))
      fail($sformatf("answered frame came back as %016h", answer));
    ring_send(ring_frame(1'b0, STATUS_ADDRESS, 255, ADDR_ID, 32'h0), 1'b0);
    ring_receive(answer, answered, RING_WAIT);
    if (!answered || answer !== ring_frame(1'b0, STATUS_ADDRESS, 254, ADDR_ID, 32'h0))
      fail($sformatf("forwarded error frame came back as %016h", answer));
    check_counter(ADDR_CH_MAP + 16'd2, register_pattern(1, 2) & 32'h8000_011F);

    // a frame cut short is dropped
    /*verilator unroll_disable*/
    for (int i = 0; i < 5; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = (i == 0) ? 8'h80 : 8'h00;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (20) @(posedge ring_clk);
    if (ring_answers.size() != 0) fail("a frame of five bytes was answered");
    ring_answers.delete();
    ring_answer_time.delete();
    check_counter(ADDR_ID, 32'h5643_0001);
    check_counter(ADDR_CH_MAP, register_pattern(1, 0) & 32'h8000_011F);

    // configuration back to 0, then count GFP words without a channel
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++) reg_write(ADDR_CH_MAP + 16'(c), 32'h0);
    if (lcas_mst !== '1) fail("lcas_mst not all ones with no member locked");
    start_gfp(0, 300);
    start_gfp(1, 500);
    wait_cycles(400);
    gfp_on[0] = 1'b0;
    gfp_on[1] = 1'b0;
    wait_cycles(10);
    sent0 = gfp_sent[0];
    sent1 = gfp_sent[1];
    check_counter(ADDR_GFP_DROP + 16'd0, sent0 / 4);
    check_counter(ADDR_GFP_DROP + 16'd1, sent1 / 4);
    reg_write(ADDR_GFP_DROP + 16'd1, 32'hFFFF_FFFF);
    check_counter(ADDR_GFP_DROP + 16'd1, 0);
    check_counter(ADDR_GFP_DROP + 16'd0, sent0 / 4);
    reg_write(ADDR_GFP_DROP + 16'd0, 32'h0);
    check_counter(ADDR_GFP_DROP + 16'd0, 0);
    if (sent0 < 40 || sent1 < 40) fail("GFP streams sent too few bytes");
  endtask

  // ==========================================================================
  // model_cases: scenarios from the Murphi models
  // ==========================================================================
  function automatic void pattern_add(input int m0, input int m1, input int m2, input int m3, input int repeats);
    /*verilator unroll_disable*/
    for (int i = 0; i < repeats; i++) begin
      pattern.push_back(m0);
      pattern.push_back(m1);
      pattern.push_back(m2);
      pattern.push_back(m3);
    end
  endfunction

  // Enable groups once the given members hold their first words, with the
  // first byte of each group from the named member while it is still in
  // multiframe 0.
  task automatic enable_after_words(input int first_a, input int first_b, input int group_a, input int group_b);
    while (!member_passed(first_a, 127, 0) || (first_b >= 0 && !member_passed(first_b, 127, 0))) @(posedge clk);
    member_hold = 1'b1;
    config_group(group_a, 1'b1, 1'b0);
    if (group_b >= 0) config_group(group_b, 1'b1, 1'b0);
    force_member.push_back(first_a);
    force_cycle.push_back(cycle_count + 2);
    if (first_b >= 0) begin
      force_member.push_back(first_b);
      force_cycle.push_back(cycle_count + 3);
    end
    while (force_cycle.size() != 0) @(posedge clk);

    // The forced byte came early, so the member gives up its next slot to
    // keep its lag.
    stream_skip[first_a]++;
    if (first_b >= 0) stream_skip[first_b]++;
    member_hold = 1'b0;
  endtask

  task automatic test_model_cases();
    localparam int A0 = 0, B0 = 8, A1 = 1, B1 = 9, A2 = 2, B2 = 10, A3 = 3, B3 = 11, A4 = 4, B4 = 12;

    // group 0: back-to-back bytes of one member
    add_member(A0, 0, 0, 0);
    add_member(B0, 0, 1, 0);
    // group 1: A exactly 204 payload bytes behind B, taken bytes alternate
    add_member(A1, 1, 0, 0);
    add_member(B1, 1, 1, 0);
    stream_skip[A1] = 6 * FRAME_BYTES;
    // group 2: the same edge with bytes in runs of two
    add_member(A2, 2, 0, 0);
    add_member(B2, 2, 1, 0);
    stream_skip[A2] = 6 * FRAME_BYTES - 1;
    // group 3: A 205 and 206 bytes behind B, which sets the reference
    add_member(A3, 3, 0, 0);
    add_member(B3, 3, 1, 0);
    stream_skip[A3] = 6 * FRAME_BYTES + 2;
    member_refused[A3] = 1'b1;
    // group 4: LCAS, B refused and then set to DNU and removed
    add_member(A4, 4, 0, 0);
    add_member(B4, 4, 1, 0);
    group_lcas[4] = 1'b1;
    /*verilator unroll_disable*/
    for (int k = 0; k < KMAX; k++) begin
      word_ctrl[A4][k] = (k < 2) ? int'(CTRL_NORM) : int'(CTRL_EOS);
      word_ctrl[B4][k] = (k < 1) ? int'(CTRL_EOS) : (k == 1) ? int'(CTRL_DNU) : int'(CTRL_IDLE);
    end
    build_tables();
    /*verilator unroll_disable*/
    for (int c = 0; c < 5; c++) sb_setup(c, KIND_GROUP, c, 1'b1, RULE_EXACT, 0);

    pattern_add(A0, A0, A0, A0, 1);
    pattern_add(A0, B0, A0, B0, 1);
    pattern_add(A0, B0, B0, A0, 1);
    pattern_add(A0, A0, B0, A0, 1);
    pattern_add(-1, -1, -1, B0, 1);
    pattern_add(B0, B0, B0, B0, 1);
    pattern_add(A0, B0, A0, B0, 1);
    pattern_add(A0, A0, B0, B0, 1);
    pattern_add(B0, A0, B0, -1, 1);
    pattern_add(-1, -1, -1, -1, 1);
    pattern_add(B1, A1, B1, A1, 4);
    pattern_add(B2, B2, A2, A2, 4);
    pattern_add(B3, A3, B3, A3, 4);
    pattern_add(A4, B4, A4, B4, 4);
    pattern_add(-1, -1, -1, -1, 2);
    traffic_on = 1'b1;
    /*verilator unroll_disable*/
    for (int m = 0; m < 5; m++) begin
      config_member(m, m, 1'b1);
      config_member(m + 8, m, 1'b1);
      config_channel(m, 1'b1, 1'b0, m);
    end
    config_group(3, 1'b1, 1'b0);
    config_group(4, 1'b1, 1'b1);

    // The trailing member sets the reference of groups 1 and 2, and the
    // leading one then moves it by exactly 204 bytes.
    enable_after_words(A0, -1, 0, -1);
    enable_after_words(A1, A2, 1, 2);

    // LCAS group: B falls 216 bytes behind in multiframe 1
    wait_member(A4, 1, 2);
    if (lcas_mst[A4] !== 1'b0 || lcas_mst[B4] !== 1'b0) fail("lcas_mst of group 4 not OK in multiframe 1");
    if (rs_toggles[4] != 1) fail($sformatf("RS-Ack of group 4 toggled %0d times at start", rs_toggles[4]));
    sb_strict[4] = 1'b0;
    sb_rule[4]   = RULE_MULTIFRAME;
    stream_skip[B4] = 222;
    while (stream_skip[B4] != 0) @(posedge clk);

    // B's next byte is refused, and A then carries alone at once
    sb_mask(4, 64'(1) << B4, 1'b0);
    wait_cycles(400);
    if (lcas_mst[B4] !== 1'b1) fail("lcas_mst of B not FAIL 216 bytes behind A");
    if (rs_toggles[4] != 1) fail("RS-Ack toggled at the refusal itself");

    // window edge: MST holds in every cycle
    wait_member(A3, 1, 0);
    wait_cycles(20);
    mst_watch_value = 64'h0000_0000_0000_0008;
    mst_watch_mask  = 64'h0000_0000_0000_0F0F;
    wait_words(1, 200);
    wait_words(2, 200);
    wait_words(3, 150);
    wait_words(0, 300);
    if (lcas_mst[3:0] !== 4'b1000 || lcas_mst[11:8] !== 4'b0000)
      fail($sformatf("lcas_mst[11:8] %b and [3:0] %b at the window edge", lcas_mst[11:8], lcas_mst[3:0]));
    check_member(A3, 1, 1, 1, -1, 1, -1, -1, -1, 0);
    check_member(A1, 1, 1, 0, 1, 0, -1, -1, -1, 0);
    mst_watch_mask = '0;
    /*verilator unroll_disable*/
    for (int c = 0; c < 4; c++) expect_delivered(c, 150);
    /*verilator unroll_disable*/
    for (int m = 0; m < 4; m++) begin
      stream_on[m] = 1'b0;
      stream_on[m + 8] = 1'b0;
    end
    pattern.delete();
    pattern_slot = 0;
    pattern_add(A4, B4, A4, B4, 1);
    pattern_add(A4, -1, B4, -1, 1);

    // multiframe 2: the DNU of the refused B toggles RS-Ack once
    wait_member(A4, 2, 0);
    if (!sb_synced[4] || sb_resync_position[4] >= 2 * MF_POSITIONS)
      fail($sformatf("group 4 did not deliver A alone in multiframe 1 after B was refused (from position %0d)",
                     sb_resync_position[4]));
    sb_strict[4] = sb_synced[4];
    if (rs_toggles[4] != 1) fail("RS-Ack of group 4 toggled before its read position reached multiframe 2");
    wait_member(A4, 2, 5);
    if (rs_toggles[4] != 2) fail($sformatf("RS-Ack of group 4 toggled %0d times after B's DNU", rs_toggles[4]));
    sb_strict[4] = 1'b1;

    // multiframe 3: B IDLE at the top and A EOS toggle RS-Ack again
    wait_member(A4, 3, 0);
    if (rs_toggles[4] != 2) fail("RS-Ack of group 4 toggled before its read position reached multiframe 3");
    wait_member(A4, 3, 5);
    if (rs_toggles[4] != 3) fail($sformatf("RS-Ack of group 4 toggled %0d times after B's IDLE", rs_toggles[4]));
    check_member(A4, 1, 1, 0, 1, 0, int'(CTRL_EOS), 0, mfi_of(3), 0);
    check_member(B4, 1, 1, 1, 0, 1, int'(CTRL_IDLE), 1, mfi_of(3), 0);
    wait_member(A4, 3, 8);
    expect_delivered(4, 300);
    /*verilator unroll_disable*/
    for (int g = 0; g < 5; g++) check_counter(ADDR_GRP_OVERRUN + 16'(g), 0);
  endtask

  // ==========================================================================
  // reconfig: LCAS group disabled and enabled again, GFP stream moved,
  // stalled channel
  // ==========================================================================
  task automatic test_reconfig();
    localparam int A = 56, E = 45, B = 33;
    int stopped_words;
    int restart_words;
    int handover;
    int sent;
    // LCAS group 5: A carries alone in multiframe 1, E from multiframe 2.
    // B runs one frame behind them, so group 5 changes tables after B's
    // EOS word has arrived and before group 7 makes its own change.
    add_member(A, 5, 0, 0);
    add_member(E, 5, 0, 0);
    add_member(B, 7, 0, FRAME_BYTES);
    group_lcas[5] = 1'b1;
    group_lcas[7] = 1'b1;
    /*verilator unroll_disable*/
    for (int k = 0; k < KMAX; k++) begin
      word_ctrl[A][k] = (k < 1) ? int'(CTRL_EOS) : int'(CTRL_IDLE);
      word_ctrl[E][k] = (k < 1) ? int'(CTRL_IDLE) : int'(CTRL_EOS);
      word_ctrl[B][k] = (k < 1) ? int'(CTRL_IDLE) : int'(CTRL_EOS);
    end
    build_tables();
    sb_setup(2, KIND_GROUP, 5, 1'b1, RULE_EXACT, 0);
    sb_setup(3, KIND_GROUP, 7, 1'b1, RULE_EXACT, 0);
    sb_setup(5, KIND_GFP, 0, 1'b1, RULE_EXACT, 0);
    sb_setup(6, KIND_GFP, 1, 1'b1, RULE_EXACT, 0);

    config_channel(2, 1'b1, 1'b0, 5);
    config_channel(5, 1'b1, 1'b1, 0);
    config_channel(6, 1'b1, 1'b1, 1);
    config_channel(7, 1'b1, 1'b1, 3);
    sched_rate = 1000;
    traffic_on = 1'b1;
    start_gfp(0, 400);
    start_gfp(1, 150);
    start_gfp(2, 300);
    config_member(A, 5, 1'b1);
    config_member(E, 5, 1'b1);
    config_member(B, 7, 1'b1);
    config_group(5, 1'b1, 1'b1);
    config_group(7, 1'b1, 1'b1);
    config_channel(3, 1'b1, 1'b0, 7);
    wait_words(2, 100);

    // GFP 0 moves to the lower channel 4 from its next word
    sb_setup(4, KIND_GFP, 0, 1'b1, RULE_WORD, 0);
    config_channel(4, 1'b1, 1'b1, 0);
    wait_words(4, 50);
    handover = sb_next[5];
    if (sb_first[4] != handover)
      fail($sformatf("channel 4 took GFP 0 over at byte %0d, channel 5 stopped at %0d", sb_first[4], handover));
    gfp_on[2] = 1'b0;
    wait_cycles(10);
    check_counter(ADDR_GFP_DROP + 16'd0, 0);
    check_counter(ADDR_GFP_DROP + 16'd2, gfp_sent[2] / 4);

    // A disabled group stops and reports FAIL for its members. It is
    // disabled within multiframe 1, so E is the only one in sequence when
    // it starts again.
    if (rs_toggles[5] != 1) fail($sformatf("RS-Ack of group 5 toggled %0d times when A joined", rs_toggles[5]));
    config_group(5, 1'b0, 1'b1);
    wait_cycles(50);
    stopped_words = sb_words[2];
    if (lcas_mst[A] !== 1'b1 || lcas_mst[E] !== 1'b1) fail("lcas_mst of a member of a disabled group is OK");
    check_group(5, 0, 0);
    wait_cycles(2000);
    if (sb_words[2] != stopped_words) fail("channel 2 delivered words after its group was disabled");

    // enabled again, it starts over at a 16 ms multiframe
    sb_rule[2]   = RULE_MULTIFRAME;
    sb_synced[2] = 1'b0;
    config_group(5, 1'b1, 1'b1);
    wait_cycles(50);
    if (lcas_mst[A] !== 1'b0 || lcas_mst[E] !== 1'b0) fail("lcas_mst of the members not OK after their group was enabled again");

    // An LCAS group whose only member is IDLE runs without delivering or
    // counting overruns, and carries from the multiframe after its EOS word.
    wait_member(B, 1, 16);
    check_group(7, 1, 0);
    check_counter(ADDR_GRP_OVERRUN + 16'd7, 0);
    if (sb_words[3] != 0 || rs_toggles[7] != 0)
      fail($sformatf("IDLE group delivered %0d words, RS-Ack toggled %0d times", sb_words[3], rs_toggles[7]));
    wait_words(2, stopped_words + 100);
    check_group(5, 1, 1);
    check_counter(ADDR_GRP_OVERRUN + 16'd5, 0);
    if (rs_toggles[5] != 2) fail($sformatf("RS-Ack of group 5 toggled %0d times, expected twice", rs_toggles[5]));

    wait_words(3, 100);
    check_group(7, 1, 1);
    check_counter(ADDR_GRP_OVERRUN + 16'd7, 0);

    // Channel 3 stops for about ten words of group 7, which must wait with
    // seven in the FIFO and lose none.
    ready_permille[3] = 0;
    sent = stream_sent[B];
    while (stream_sent[B] < sent + 42) @(posedge clk);
    ready_permille[3] = 1000;
    wait_words(3, sb_words[3] + 30);
    check_counter(ADDR_GRP_DISCARD + 16'd7, 0);
    check_counter(ADDR_GRP_OVERRUN + 16'd7, 0);
    check_member(B, 1, 1, 0, 1, 0, int'(CTRL_EOS), 0, -1, 0);
    if (rs_toggles[7] != 1) fail($sformatf("RS-Ack of group 7 toggled %0d times, expected once", rs_toggles[7]));

    // Group 7 is disabled and enabled again while B stays EOS. Its tables
    // are lost, so the restart counts B as a change and RS-Ack toggles.
    config_group(7, 1'b0, 1'b1);
    wait_cycles(50);
    restart_words = sb_words[3];
    sb_rule[3]    = RULE_MULTIFRAME;
    sb_synced[3]  = 1'b0;
    config_group(7, 1'b1, 1'b1);
    wait_member(B, 3, 0);
    if (sb_words[3] != restart_words || rs_toggles[7] != 1)
      fail($sformatf("group 7 delivered %0d words and RS-Ack toggled %0d times before its restart",
                     sb_words[3] - restart_words, rs_toggles[7]));
    wait_member(B, 3, 3);
    if (rs_toggles[7] != 2)
      fail($sformatf("RS-Ack of group 7 toggled %0d times after its restart, expected twice", rs_toggles[7]));
    wait_words(3, restart_words + 20);
    check_group(7, 1, 1);
    expect_delivered(3, 100);
    expect_delivered(2, stopped_words + 100);
    expect_delivered(4, 50);
    expect_delivered(6, 50);
  endtask

  // ==========================================================================
  // spread_edge: a newcomer exactly at the window of the most-delayed member
  // is accepted, and one beyond it refused
  // ==========================================================================
  task automatic test_spread_edge();
    localparam int G = 5;
    // SLOW alone is in service, so it sets both R and E, and a newcomer ahead
    // of it meets the window of R and the spread to E. In stream bytes EDGE
    // leads SLOW by six frames, exactly 204 payload positions at every byte,
    // and BEYOND by six frames and two bytes, 205 or 206 positions. Each
    // round sends BEYOND, EDGE and SLOW in that order, so a newcomer is judged
    // before SLOW's byte of the same round. SLOW, last in the round, starts a
    // round before its start round, which its start of 213 allows for.
    localparam int BEYOND = 40, EDGE = 41, SLOW = 42;
    int sent;
    add_member(BEYOND, G, 2, 0);
    add_member(EDGE, G, 1, 2);
    add_member(SLOW, G, 0, 6 * FRAME_BYTES + 3);
    member_refused[BEYOND] = 1'b1;
    build_tables();

    sched_rate = 1000;
    traffic_on = 1'b1;
    config_member(SLOW, G, 1'b1);
    config_group(G, 1'b1, 1'b0);
    wait_member(SLOW, 1, 1);
    check_member(SLOW, 1, 1, 0, -1, 0, int'(CTRL_FIXED), 0, -1, 0);
    mst_watch_value = '0;
    mst_watch_mask  = 64'(1) << SLOW;

    // beyond the window
    config_member(BEYOND, G, 1'b1);
    sent = stream_sent[BEYOND];
    while (stream_sent[BEYOND] < sent + 8) @(posedge clk);
    wait_cycles(10);
    check_member(BEYOND, 1, 1, 1, 0, 1, -1, -1, -1, 0);
    mst_watch_value[BEYOND] = 1'b1;
    mst_watch_mask[BEYOND]  = 1'b1;

    // exactly at the window, then three frames so that every byte of a frame
    // is judged
    config_member(EDGE, G, 1'b1);
    sent = stream_sent[EDGE];
    while (stream_sent[EDGE] < sent + 8) @(posedge clk);
    wait_cycles(10);
    check_member(EDGE, 1, 1, 0, -1, 0, -1, -1, -1, 0);
    mst_watch_mask[EDGE] = 1'b1;
    sent = stream_sent[SLOW];
    while (stream_sent[SLOW] < sent + 3 * FRAME_BYTES) @(posedge clk);
    check_member(EDGE, 1, 1, 0, -1, 0, -1, -1, -1, 0);
    check_member(BEYOND, 1, 1, 1, 0, 1, -1, -1, -1, 0);
    check_member(SLOW, 1, 1, 0, -1, 0, -1, -1, -1, 0);
    mst_watch_mask = '0;
  endtask

  // ==========================================================================
  // k4_boundary: LCAS changes whose last K4 word arrives shortly before the
  // read position of its group enters the next 16 ms multiframe
  // ==========================================================================
  task automatic test_k4_boundary();
    localparam int G = 2;
    // B trails A by six frames, exactly the window, and the two alternate at
    // one byte a cycle. B's K4 word of multiframe k - 1 then completes about
    // 125 cycles before the table change of k, the least that keeps B within
    // the window. B is added in multiframe 2 and removed in 3. A pause in the
    // middle of each multiframe moves the word against the LCAS sink's rank
    // sweep of 66 cycles, so that both words arrive just after a sweep has
    // taken its snapshot, the latest case.
    localparam int A = 20, B = 21;
    int pauses [4] = '{0, 0, 14, 17};
    int carrying;
    add_member(A, G, 0, 0);
    add_member(B, G, 1, 6 * FRAME_BYTES);
    group_lcas[G] = 1'b1;
    /*verilator unroll_disable*/
    for (int k = 0; k < KMAX; k++) begin
      word_ctrl[A][k] = (k == 1) ? int'(CTRL_NORM) : int'(CTRL_EOS);
      word_ctrl[B][k] = (k == 1) ? int'(CTRL_EOS) : int'(CTRL_IDLE);
    end
    build_tables();
    sb_setup(0, KIND_GROUP, G, 1'b1, RULE_EXACT, 0);

    // The stream starts a fixed time after rst_n, so its phase against the
    // sweep does not depend on how long the ring accesses took.
    config_channel(0, 1'b1, 1'b0, G);
    config_member(A, G, 1'b1);
    config_member(B, G, 1'b1);
    config_group(G, 1'b1, 1'b1);
    while (cycle_count < release_cycle + 1000) @(posedge clk);
    sched_rate = 1000;
    traffic_on = 1'b1;

    /*verilator unroll_disable*/
    for (int k = 2; k <= 3; k++) begin
      wait_member(A, k - 1, 16);
      member_hold = 1'b1;
      wait_cycles(pauses[k]);
      member_hold = 1'b0;
      wait_member(B, k, 8);
      carrying = (k == 2) ? 2 : 1;
      if (rs_toggles[G] != k)
        fail($sformatf("RS-Ack of group %0d toggled %0d times by multiframe %0d, expected %0d",
                       G, rs_toggles[G], k, k));
      check_group(G, 1, carrying);
      check_member(B, 1, 1, 0, carrying - 1, 0, word_ctrl[B][k - 1], 1, mfi_of(k), 0);
    end
    check_counter(ADDR_GRP_OVERRUN + 16'(G), 0);
    expect_delivered(0, 1500);
    if (sb_first[0] != 0) fail($sformatf("group %0d started at byte %0d, expected 0", G, sb_first[0]));
  endtask

  // ==========================================================================
  // skip_latency: bursts that pass ranks of members left out of the order
  // ==========================================================================
  task automatic test_skip_latency();
    localparam int G = 4;
    localparam int A = 3, B = 12, C = 21;
    add_member(A, G, 0, 0);
    add_member(B, G, 1, 0);
    add_member(C, G, 2, 0);
    build_tables();
    sb_setup(2, KIND_GROUP, G, 1'b1, RULE_EXACT, 0);

    config_channel(2, 1'b1, 1'b0, G);
    sched_rate = 1000;
    traffic_on = 1'b1;
    config_member(A, G, 1'b1);
    config_member(B, G, 1'b1);
    config_member(C, G, 1'b1);

    // The group is enabled once every member holds its first word, so that
    // reading starts in multiframe 1.
    while (!member_passed(C, 127, 0)) @(posedge clk);
    config_group(G, 1'b1, 1'b0);
    wait_words(2, 100);

    // Every empty rank still takes a lookup, so the stream slows to keep the
    // aligner ahead once two of the three ranks are empty.
    sched_rate = 600;

    // B leaves: one empty rank in each position
    sb_mask(2, 64'(1) << B, 1'b0);
    config_member(B, G, 1'b0);
    wait_run(2, 60);
    sb_strict[2] = 1'b1;
    wait_words(2, sb_words[2] + 60);

    // C leaves as well: two empty ranks in a row
    sb_mask(2, 64'(1) << B | 64'(1) << C, 1'b0);
    config_member(C, G, 1'b0);
    wait_run(2, 40);
    sb_strict[2] = 1'b1;
    wait_words(2, sb_words[2] + 40);
    if (lcas_mst[A] !== 1'b0 || lcas_mst[B] !== 1'b1 || lcas_mst[C] !== 1'b1)
      fail($sformatf("lcas_mst of A, B, C = %b%b%b with B and C disabled", lcas_mst[A], lcas_mst[B], lcas_mst[C]));

    // both return within the same table
    sb_mask(2, '0, 1'b0);
    config_member(B, G, 1'b1);
    config_member(C, G, 1'b1);
    wait_run(2, 60);
    sb_strict[2] = 1'b1;
    wait_words(2, sb_words[2] + 60);

    // A stall fills the FIFO and leaves a backlog. Four words then leave, and
    // the channel stops again while the group reads in back-to-back bursts,
    // so three of its words are in flight against one check of the FIFO's
    // room. No word may be discarded.
    ready_permille[2] = 0;
    wait_cycles(100);
    ready_permille[2] = 1000;
    wait_cycles(4);
    ready_permille[2] = 0;
    wait_cycles(40);
    ready_permille[2] = 1000;
    wait_words(2, sb_words[2] + 40);
    check_counter(ADDR_GRP_OVERRUN + 16'(G), 0);
    check_counter(ADDR_GRP_DISCARD + 16'(G), 0);
    check_group(G, 1, 3);
  endtask

  // ==========================================================================
  // rank_zero: high-numbered members at SQ 0 while their groups' read
  // positions enter the next 16 ms multiframe
  // ==========================================================================
  task automatic test_rank_zero();
    // The member of the last rank is disabled late in multiframe 1, so the
    // read position leaves the multiframe on an empty rank in mid-burst. The
    // lookup of that rank then searches the next table for rank 0, and the
    // member found there is the next byte of the same burst.
    int stayers [3] = '{46, 50, 61};
    int leavers [3] = '{7, 19, 34};
    int groups  [3] = '{5, 2, 8};
    bit crossed;

    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      add_member(stayers[i], groups[i], 0, 0);
      add_member(leavers[i], groups[i], 1, 0);
    end
    build_tables();
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) sb_setup(i, KIND_GROUP, groups[i], 1'b1, RULE_EXACT, 0);

    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      config_channel(i, 1'b1, 1'b0, groups[i]);
      config_member(stayers[i], groups[i], 1'b1);
      config_member(leavers[i], groups[i], 1'b1);
      config_group(groups[i], 1'b1, 1'b0);
    end
    sched_rate = 1000;
    traffic_on = 1'b1;

    // About 500 read positions before the end of multiframe 1. Each stayer
    // then takes two lookups a byte, so the stream slows to 0.3 bytes a
    // cycle.
    wait_member(stayers[0], 1, 30);
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      sb_mask(i, 64'(1) << leavers[i], 1'b0);
      config_member(leavers[i], groups[i], 1'b0);
      stream_on[leavers[i]] = 1'b0;
    end
    sched_rate = 300;
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      wait_run(i, 20);
      sb_strict[i] = 1'b1;
      if (sb_position[i] > 2 * MF_POSITIONS - 200)
        fail($sformatf("group %0d in order only from position %0d, too late in multiframe 1", groups[i], sb_position[i]));
    end

    // into multiframe 2 with every byte checked
    crossed = 1'b0;
    while (!crossed) begin
      wait_cycles(8);
      crossed = 1'b1;
      /*verilator unroll_disable*/
      for (int i = 0; i < 3; i++) crossed &= (sb_position[i] >= 2 * MF_POSITIONS + 64);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      if (!sb_synced[i] || sb_resync_position[i] >= 2 * MF_POSITIONS - 100)
        fail($sformatf("group %0d not in order across multiframes 1 and 2 (from position %0d)",
                       groups[i], sb_resync_position[i]));
      check_group(groups[i], 1, 1);
      check_counter(ADDR_GRP_OVERRUN + 16'(groups[i]), 0);
      check_counter(ADDR_GRP_DISCARD + 16'(groups[i]), 0);
      if (lcas_mst[stayers[i]] !== 1'b0 || lcas_mst[leavers[i]] !== 1'b1)
        fail($sformatf("lcas_mst of members %0d and %0d = %b%b", stayers[i], leavers[i],
                       lcas_mst[stayers[i]], lcas_mst[leavers[i]]));
    end
  endtask

  // ==========================================================================
  // rs_ack_groups: one LCAS member in every group, each group's RS-Ack at
  // its start and one removal
  // ==========================================================================
  function automatic void check_rs_toggles(input int expected [GROUPS], input string step);
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++)
      if (rs_toggles[g] != expected[g])
        fail($sformatf("RS-Ack of group %0d toggled %0d times %s, expected %0d", g, rs_toggles[g], step, expected[g]));
  endfunction

  task automatic test_rs_ack_groups();
    // Member 5g + 2 is the only member of group g and trails the member of
    // group g - 1 by one frame, so the groups start one after another.
    // R - Q reaches 228 at byte 25 of frame 6 of a 16 ms multiframe, so no
    // group may toggle before that byte and each must have toggled about 20
    // bytes later, before the next member reaches its own byte 25.
    localparam int LAST = GROUPS - 1;
    int members  [GROUPS];
    int expected [GROUPS];
    int m;

    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      members[g]  = 5 * g + 2;
      expected[g] = 0;
      add_member(members[g], g, 0, g * FRAME_BYTES);
      group_lcas[g] = 1'b1;
      /*verilator unroll_disable*/
      for (int k = 0; k < KMAX; k++) word_ctrl[members[g]][k] = int'(CTRL_EOS);
    end
    // the last group's member leaves with its word of multiframe 1
    /*verilator unroll_disable*/
    for (int k = 1; k < KMAX; k++) word_ctrl[members[LAST]][k] = int'(CTRL_IDLE);
    build_tables();

    sched_rate = 1000;
    traffic_on = 1'b1;
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      config_member(members[g], g, 1'b1);
      config_group(g, 1'b1, 1'b1);
    end

    // group starts in multiframe 1
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      m = members[g];
      while (!member_passed(m, 128 + 6, 24)) @(posedge clk);
      check_rs_toggles(expected, $sformatf("before group %0d started", g));
      while (!member_passed(m, 128 + 7, 10)) @(posedge clk);
      expected[g] = 1;
      check_rs_toggles(expected, $sformatf("after group %0d started", g));
    end

    // The last member alone runs on to multiframe 2, where its IDLE word
    // takes it out of the table. It slows to 0.6 bytes a cycle, because a
    // lone member at one byte a cycle takes the aligner's whole capacity.
    m = members[LAST];
    /*verilator unroll_disable*/
    for (int g = 0; g < LAST; g++) stream_on[members[g]] = 1'b0;
    sched_rate = 600;
    while (!member_passed(m, 256 + 6, 24)) @(posedge clk);
    check_rs_toggles(expected, "before the removal");
    while (!member_passed(m, 256 + 7, 10)) @(posedge clk);
    expected[LAST] = 2;
    check_rs_toggles(expected, "after the removal");

    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) check_group(g, 1, (g == LAST) ? 0 : 1);
    check_member(m, 1, 1, 0, 0, 0, int'(CTRL_IDLE), 0, mfi_of(2), 0);
    check_counter(ADDR_GRP_OVERRUN + 16'(LAST), 0);
  endtask

  // ==========================================================================
  // disabled_code: a disabled member's CTRL is no part of the RS-Ack decision
  // ==========================================================================
  task automatic test_disabled_code();
    // Member B stays configured in the group with its enable cleared and
    // steps from IDLE to NORM in multiframe 2. Only the start of the group
    // in multiframe 1 may toggle RS-Ack, because A sends EOS throughout.
    localparam int G = 3;
    localparam int A = 20, B = 21;

    add_member(A, G, 0, 0);
    add_member(B, G, 1, 0);
    member_refused[B] = 1'b1;
    group_lcas[G]     = 1'b1;
    /*verilator unroll_disable*/
    for (int k = 0; k < KMAX; k++) begin
      word_ctrl[A][k] = int'(CTRL_EOS);
      word_ctrl[B][k] = (k < 2) ? int'(CTRL_IDLE) : int'(CTRL_NORM);
    end
    build_tables();

    sched_rate = 1000;
    traffic_on = 1'b1;
    config_member(A, G, 1'b1);
    config_member(B, G, 1'b0);
    config_group(G, 1'b1, 1'b1);

    while (!member_passed(A, 128 + 7, 10)) @(posedge clk);
    if (rs_toggles[G] != 1)
      fail($sformatf("RS-Ack of group %0d toggled %0d times at the group start", G, rs_toggles[G]));

    // read position into multiframe 4, past every table change that B's
    // step can reach
    while (!member_passed(A, 512 + 7, 10)) @(posedge clk);
    if (rs_toggles[G] != 1)
      fail($sformatf("RS-Ack of group %0d toggled %0d times after the disabled member stepped to NORM", G, rs_toggles[G]));
    check_member(B, 1, 1, 0, 0, 1, int'(CTRL_NORM), 1, -1, 0);
    check_group(G, 1, 1);
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================
  // A run may name several tests separated by commas. Each test starts from
  // its own power-on reset of both domains.
  string test_list [$];
  int    watchdog_limit = 0;

  // ==========================================================================
  // group_range: members whose group number lies beyond the last group take
  // part in no group, while their bytes arrive among a running group's
  // ==========================================================================
  task automatic test_group_range();
    localparam int G = 4;
    localparam int A = 8, B = 9, FIRST_OUT = 10, LAST_OUT = 11;
    add_member(A, G, 0, 0);
    add_member(B, G, 1, 0);
    add_member(FIRST_OUT, G, 2, 0);
    add_member(LAST_OUT, G, 3, 0);
    member_refused[FIRST_OUT] = 1'b1;
    member_refused[LAST_OUT]  = 1'b1;
    build_tables();
    sb_setup(0, KIND_GROUP, G, 1'b1, RULE_EXACT, 0);

    sched_rate = 1000;
    traffic_on = 1'b1;
    config_member(A, G, 1'b1);
    config_member(B, G, 1'b1);
    config_member(FIRST_OUT, GROUPS, 1'b1);
    config_member(LAST_OUT, 31, 1'b1);
    config_group(G, 1'b1, 1'b0);
    config_channel(0, 1'b1, 1'b0, G);

    wait_words(0, 300);
    expect_delivered(0, 300);
    check_member(A, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 0, -1, 0);
    check_member(B, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 1, -1, 0);
    check_member(FIRST_OUT, 1, 1, 0, 0, 1, int'(CTRL_FIXED), 2, -1, 0);
    check_member(LAST_OUT, 1, 1, 0, 0, 1, int'(CTRL_FIXED), 3, -1, 0);
    check_group(G, 1, 2);
  endtask

  // ==========================================================================
  // group_move: the member that set a group's earliest position moves to
  // another group, and the position is cleared for the members left
  // ==========================================================================
  task automatic test_group_move();
    localparam int A = 6, B = 7;
    // In stream bytes LATE trails MIDDLE by five frames and EARLY by nine,
    // so MIDDLE joins within 204 payload positions of LATE's E and EARLY
    // stays 305 or more beyond it. Without LATE, EARLY leads MIDDLE by four
    // frames and is inside the window.
    localparam int EARLY = 20, MIDDLE = 21, LATE = 22;
    int sent;
    add_member(EARLY, A, 2, 0);
    add_member(MIDDLE, A, 1, 4 * FRAME_BYTES);
    add_member(LATE, A, 0, 9 * FRAME_BYTES + 3);
    build_tables();

    sched_rate = 1000;
    traffic_on = 1'b1;
    config_member(LATE, A, 1'b1);
    config_group(A, 1'b1, 1'b0);
    config_group(B, 1'b1, 1'b0);
    wait_member(LATE, 1, 1);
    check_member(LATE, 1, 1, 0, -1, 0, int'(CTRL_FIXED), 0, -1, 0);

    config_member(MIDDLE, A, 1'b1);
    sent = stream_sent[MIDDLE];
    while (stream_sent[MIDDLE] < sent + 8) @(posedge clk);
    wait_cycles(10);
    check_member(MIDDLE, 1, 1, 0, -1, 0, -1, -1, -1, 0);

    config_member(EARLY, A, 1'b1);
    sent = stream_sent[EARLY];
    while (stream_sent[EARLY] < sent + 8) @(posedge clk);
    wait_cycles(10);
    check_member(EARLY, 1, 1, 1, 0, 1, -1, -1, -1, 0);

    // LATE leaves for group B, where it is alone
    config_member(LATE, B, 1'b1);
    sent = stream_sent[EARLY];
    while (stream_sent[EARLY] < sent + 2 * FRAME_BYTES) @(posedge clk);
    wait_cycles(10);
    check_member(EARLY, 1, 1, 0, -1, 0, -1, -1, -1, 0);
    check_member(MIDDLE, 1, 1, 0, -1, 0, -1, -1, -1, 0);
    check_member(LATE, 1, 1, 0, -1, 0, -1, -1, -1, 0);
  endtask

  // No group reads before the first K4 word, so the members send at one
  // byte a cycle until m reaches the last position of multiframe 0, and at
  // the given rate from then on.
  task automatic wait_first_word(input int m, input int rate);
    wait_member(m, 0, 31);
    sched_rate = rate;
  endtask

  // ==========================================================================
  // stray_mframe: mbr_mframe without mbr_frame on a payload byte, which the
  // framing must ignore
  // ==========================================================================
  task automatic test_stray_mframe();
    localparam int G = 8;
    localparam int A = 13, B = 14;
    // Byte 17 of every frame of A comes with mbr_mframe alone. B is clean
    // and shares the group, so A's bytes must fall in order among B's.
    add_member(A, G, 0, 0);
    add_member(B, G, 1, 0);
    stray_mframe[A] = 1'b1;
    build_tables();
    sb_setup(0, KIND_GROUP, G, 1'b1, RULE_EXACT, 0);

    config_channel(0, 1'b1, 1'b0, G);
    config_member(A, G, 1'b1);
    config_member(B, G, 1'b1);
    config_group(G, 1'b1, 1'b0);
    sched_rate = 1000;
    traffic_on = 1'b1;

    // hunting until the K4 of position 10, then locked without MFI
    wait_member(A, 0, 9);
    check_member(A, 0, 0, 0, 0, 1, -1, -1, -1, 0);
    wait_member(A, 0, 12);
    check_member(A, 1, 0, 0, 0, 1, -1, -1, -1, 0);
    wait_first_word(B, 600);

    // MFI valid from the first word, carrying from multiframe 1
    wait_member(A, 1, 2);
    check_member(A, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 0, mfi_of(1), 0);
    check_member(B, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 1, mfi_of(1), 0);
    if (lcas_mst[A] !== 1'b0 || lcas_mst[B] !== 1'b0)
      fail($sformatf("lcas_mst of A and B = %b%b in multiframe 1", lcas_mst[A], lcas_mst[B]));
    check_group(G, 1, 2);

    wait_member(A, 1, 12);
    expect_delivered(0, 200);
    if (sb_first[0] != 0) fail($sformatf("group %0d started at byte %0d, expected 0", G, sb_first[0]));
    check_counter(ADDR_GRP_OVERRUN + 16'(G), 0);
    check_counter(ADDR_GRP_DISCARD + 16'(G), 0);
  endtask

  // ==========================================================================
  // read_limit: groups that the aligner cannot keep up with are realigned
  // and never read a position that a member has written again
  // ==========================================================================
  // A realignment skips some 30 positions, and a long channel stop can
  // bring up to three. A word from a bank row that its member has already
  // written again holds bytes of 256 positions later, which a search of 128
  // positions does not reach.
  task automatic read_limit_channel(input int c, input int g, input int members);
    sb_setup(c, KIND_GROUP, g, 1'b0, RULE_POSITION, 0);
    sb_clean[c] = 1'b1;
    sb_reach[c] = 128 * members;
    config_channel(c, 1'b1, 1'b0, g);
    config_group(g, 1'b1, 1'b0);
  endtask

  task automatic read_limit_check(input int c, input int g);
    logic [31:0] v;
    int          seen;
    seen = sb_resyncs[c];
    reg_read(ADDR_GRP_OVERRUN + 16'(g), v);
    $display("GRP_OVERRUN[%0d] %0d, realignments seen on channel %0d: %0d", g, v, c, seen);
    if (seen == 0) fail($sformatf("group %0d words continued without a realignment", g));
    if (v[31:16] != 0 || v[15:0] < 16'(seen))
      fail($sformatf("GRP_OVERRUN[%0d] = %08h after %0d realignments", g, v, seen));
    if (sb_first[c] != 0) fail($sformatf("group %0d started at byte %0d, expected 0", g, sb_first[c]));
    expect_delivered(c, 300);
  endtask

  task automatic test_read_limit();
    localparam int G = 3, M = 5;
    localparam int H = 7, A = 11, B = 19;
    localparam int S = 9, C = 40;

    // one member at one byte a cycle
    add_member(M, G, 0, 0);
    build_tables();
    read_limit_channel(0, G, 1);
    config_member(M, G, 1'b1);
    sched_rate = 1000;
    traffic_on = 1'b1;
    wait_member(M, 1, 24);
    read_limit_check(0, G);

    // two members of bank 3 at 0.9 bytes a cycle
    stream_on[M] = 1'b0;
    config_member(M, G, 1'b0);
    add_member(A, H, 0, 0);
    add_member(B, H, 1, 0);
    build_tables();
    read_limit_channel(1, H, 2);
    config_member(A, H, 1'b1);
    config_member(B, H, 1'b1);
    sched_rate = 900;
    wait_member(A, 1, 24);
    read_limit_check(1, H);

    // One member at 0.62 bytes a cycle, which the aligner keeps up with,
    // while its channel stops for 40 to 134 cycles at a time. Some stops
    // end just as the group reaches the limit.
    stream_on[A] = 1'b0;
    stream_on[B] = 1'b0;
    config_member(A, H, 1'b0);
    config_member(B, H, 1'b0);
    add_member(C, S, 0, 0);
    build_tables();
    read_limit_channel(2, S, 1);
    config_member(C, S, 1'b1);
    sched_rate = 1000;
    wait_first_word(C, 620);
    wait_words(2, 50);
    /*verilator unroll_disable*/
    for (int i = 0; i < 48; i++) begin
      ready_permille[2] = 0;
      wait_cycles(40 + 2 * i);
      ready_permille[2] = 1000;
      wait_cycles(110);
    end
    read_limit_check(2, S);
  endtask

  // ==========================================================================
  // group_outage: every member of a group loses its lock at once, and the
  // group takes its members back by itself
  // ==========================================================================
  task automatic test_group_outage();
    localparam int G = 9, SINGLE = 7;
    localparam int A = 17, B = 26, C = 63;
    // All three members see a wrong alignment bit at position 6 in
    // multiframes 1 and 2, as in an outage of their line port. Each loses
    // its lock at the K4 of position 10 in multiframe 2, locks again at the
    // same K4 of multiframe 3 and is MFI valid from its word of multiframe
    // 3, so both groups start again at multiframe 4. C is alone in its group
    // and is the member that the LCAS sink's sweep passes last.
    add_member(A, G, 0, 0);
    add_member(B, G, 1, 0);
    add_member(C, SINGLE, 0, 0);
    align_bad_position = 6;
    /*verilator unroll_disable*/
    for (int k = 1; k <= 2; k++) begin
      align_bad[A][k] = 1'b1;
      align_bad[B][k] = 1'b1;
      align_bad[C][k] = 1'b1;
    end
    build_tables();
    sb_setup(0, KIND_GROUP, G, 1'b1, RULE_EXACT, 0);
    sb_setup(1, KIND_GROUP, SINGLE, 1'b1, RULE_EXACT, 0);

    config_channel(0, 1'b1, 1'b0, G);
    config_channel(1, 1'b1, 1'b0, SINGLE);
    config_member(A, G, 1'b1);
    config_member(B, G, 1'b1);
    config_member(C, SINGLE, 1'b1);
    config_group(G, 1'b1, 1'b0);
    config_group(SINGLE, 1'b1, 1'b0);
    sched_rate = 1000;
    traffic_on = 1'b1;
    wait_first_word(C, 620);

    // both groups carry in multiframe 1
    wait_member(A, 2, 0);
    expect_delivered(0, 300);
    expect_delivered(1, 150);
    check_group(G, 1, 2);
    check_group(SINGLE, 1, 1);

    // The members lose their locks one after the other, and B may carry
    // alone in between, so the order is not enforced from the first loss.
    // Each group must then start again at the first byte of a 16 ms
    // multiframe.
    wait_member(A, 2, 10);
    /*verilator unroll_disable*/
    for (int c = 0; c < 2; c++) begin
      sb_strict[c] = 1'b0;
      sb_rule[c]   = RULE_MULTIFRAME;
    end

    // in the outage both groups lose their read positions
    wait_member(A, 2, 14);
    check_member(A, 0, 0, -1, 0, 1, -1, -1, -1, 0);
    check_member(B, 0, 0, -1, 0, 1, -1, -1, -1, 0);
    check_member(C, 0, 0, -1, 0, 1, -1, -1, -1, 0);
    check_group(G, 0, -1);
    check_group(SINGLE, 0, -1);

    // Locked and MFI valid again in multiframe 3, carrying in multiframe 4.
    // No group reads until then.
    sched_rate = 1000;
    wait_member(C, 3, 31);
    sched_rate = 620;
    wait_member(A, 4, 2);
    if (lcas_mst[A] !== 1'b0 || lcas_mst[B] !== 1'b0 || lcas_mst[C] !== 1'b0)
      fail($sformatf("lcas_mst of A, B, C = %b%b%b after the relock", lcas_mst[A], lcas_mst[B], lcas_mst[C]));
    check_member(A, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 0, mfi_of(4), 0);
    check_member(B, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 1, mfi_of(4), 0);
    check_member(C, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 0, mfi_of(4), 0);
    check_group(G, 1, 2);
    check_group(SINGLE, 1, 1);

    wait_member(A, 4, 12);
    if (!sb_synced[0] || sb_found[0] != table_cum[G][4] || sb_run[0] < 200)
      fail($sformatf("group %0d not in order from byte %0d, the start of multiframe 4 (last resync at %0d, %0d words since)",
                     G, table_cum[G][4], sb_found[0], sb_run[0]));
    if (!sb_synced[1] || sb_found[1] != table_cum[SINGLE][4] || sb_run[1] < 100)
      fail($sformatf("group %0d not in order from byte %0d, the start of multiframe 4 (last resync at %0d, %0d words since)",
                     SINGLE, table_cum[SINGLE][4], sb_found[1], sb_run[1]));
    check_counter(ADDR_GRP_OVERRUN + 16'(G), 0);
    check_counter(ADDR_GRP_OVERRUN + 16'(SINGLE), 0);
  endtask

  // ==========================================================================
  // silent_member: a carrying member that stops sending is refused before
  // the read position reaches bytes that it has not sent
  // ==========================================================================
  function automatic int next_position(input int m);
    return stream_frame[m] * PAYLOAD_BYTES + ((stream_index[m] == 0) ? 0 : stream_index[m] - 1);
  endfunction

  task automatic test_silent_member();
    localparam int G = 2, A = 36, B = 45;
    int sent;
    add_member(A, G, 0, 0);
    add_member(B, G, 1, 0);
    build_tables();
    sb_setup(0, KIND_GROUP, G, 1'b1, RULE_EXACT, 0);

    config_channel(0, 1'b1, 1'b0, G);
    config_member(A, G, 1'b1);
    config_member(B, G, 1'b1);
    config_group(G, 1'b1, 1'b0);
    sched_rate = 1000;
    traffic_on = 1'b1;
    wait_first_word(B, 600);
    wait_words(0, 100);
    sched_rate = 300;
    wait_cycles(300);
    check_member(B, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 1, -1, 0);

    // B stops while A runs 236 positions on. The words follow the order of
    // both members up to the refusal of B, and A's order alone after it,
    // so a byte read from B's bank past its last one fails both.
    sb_mask(0, 64'(1) << B, 1'b0);
    sb_full_first[0] = 1'b1;
    sb_clean[0]      = 1'b1;
    stream_on[B]     = 1'b0;
    while (next_position(A) - next_position(B) < 236) @(posedge clk);
    wait_cycles(8);
    if (lcas_mst[B] !== 1'b1) fail($sformatf("lcas_mst of B is OK with B %0d positions behind A", next_position(A) - next_position(B)));
    check_member(B, 1, 1, 1, 0, 1, -1, -1, -1, 0);
    check_member(A, 1, 1, 0, 1, 0, -1, -1, -1, 0);
    mst_watch_value = 64'(1) << B;
    mst_watch_mask  = 64'(1) << A | 64'(1) << B;

    // B goes on more than 204 positions behind R and stays refused
    stream_on[B] = 1'b1;
    sent = stream_sent[B];
    while (stream_sent[B] < sent + 2 * FRAME_BYTES) @(posedge clk);
    check_member(B, 1, 1, 1, 0, 1, -1, -1, -1, 0);
    wait_run(0, 40);
    sb_strict[0] = 1'b1;
    wait_words(0, sb_words[0] + 40);
    if (sb_full_first[0] || sb_resyncs[0] != 1)
      fail($sformatf("group %0d did not change once from both members to A alone (%0d changes)", G, sb_resyncs[0]));
    check_member(B, 1, 1, 1, 0, 1, -1, -1, -1, 0);
    check_group(G, 1, 2);
    check_counter(ADDR_GRP_OVERRUN + 16'(G), 0);
    check_counter(ADDR_GRP_DISCARD + 16'(G), 0);
    mst_watch_mask = '0;
  endtask

  // ==========================================================================
  // map_move: map changes that move a group between channels while its
  // bursts run
  // ==========================================================================
  // GFP stream s stops after its current word, which the driver takes in
  // the next rising edge at the latest.
  task automatic stop_gfp_at_word(input int s, input int bytes);
    do begin
      @(posedge clk);
      #1;
    end while (gfp_sent[s] % 4 != 0 || gfp_sent[s] < bytes);
    gfp_on[s] = 1'b0;
  endtask

  task automatic test_map_move();
    localparam int G = 6, M = 41, S = 0;
    localparam int HIGH = 3, LOW = 1;
    int from;
    int to;
    int handover;
    int words;
    int quiet;
    add_member(M, G, 0, 0);
    build_tables();
    sb_setup(HIGH, KIND_GROUP, G, 1'b1, RULE_EXACT, 0);
    sb_setup(LOW, KIND_GFP, S, 1'b1, RULE_EXACT, 0);

    config_channel(HIGH, 1'b1, 1'b0, G);
    config_channel(LOW, 1'b1, 1'b1, S);
    config_member(M, G, 1'b1);
    config_group(G, 1'b1, 1'b0);
    start_gfp(S, 300);
    sched_rate = 1000;
    traffic_on = 1'b1;
    wait_first_word(M, 600);
    wait_words(HIGH, 20);
    stop_gfp_at_word(S, 0);
    wait_cycles(20);
    expect_delivered(LOW, 50);
    sb_setup(LOW, KIND_IDLE, 0, 1'b1, RULE_EXACT, 0);

    // The group moves to the lower channel and back twelve times, each
    // write a cycle later against the bursts. Every word must arrive on one
    // channel or the other, in order.
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 24; trial++) begin
      wait_cycles(20 + trial);
      from = (trial % 2 == 0) ? HIGH : LOW;
      to   = (trial % 2 == 0) ? LOW : HIGH;
      sb_setup(to, KIND_GROUP, G, 1'b1, RULE_WORD, sb_next[from]);
      if (to == LOW) config_channel(LOW, 1'b1, 1'b0, G);
      else           config_channel(LOW, 1'b1, 1'b1, S);
      wait_cycles(20);
      handover = sb_next[from];
      wait_words(to, sb_words[to] + 8);
      if (sb_first[to] != handover)
        fail($sformatf("move %0d: channel %0d took group %0d over at byte %0d, channel %0d stopped at %0d",
                       trial, to, G, sb_first[to], from, handover));
      sb_setup(from, KIND_IDLE, 0, 1'b1, RULE_EXACT, 0);
    end
    check_counter(ADDR_GRP_DISCARD + 16'(G), 0);

    // Eight GFP words fill the lower channel while it is stopped, and the
    // group moves onto it. Words that find it full are discarded and
    // counted, and the channel starts again once the group has stopped.
    sb_setup(LOW, KIND_GFP, S, 1'b1, RULE_EXACT, gfp_sent[S]);
    ready_permille[LOW] = 0;
    start_gfp(S, 500);
    stop_gfp_at_word(S, gfp_sent[S] + 32);
    wait_cycles(10);
    sb_switch_at[LOW]     = sb_words[LOW] + CHANNEL_FIFO_DEPTH;
    sb_switch_source[LOW] = G;
    sb_switch_start[LOW]  = sb_next[HIGH];
    fork
      config_channel(LOW, 1'b1, 1'b0, G);
      begin
        quiet = 0;
        words = sb_words[HIGH];
        while (quiet < 12) begin
          @(posedge clk);
          if (sb_words[HIGH] != words) begin
            words = sb_words[HIGH];
            quiet = 0;
          end else begin
            quiet++;
          end
        end
        ready_permille[LOW] = 1000;
      end
    join
    wait_words(LOW, sb_switch_at[LOW] + 20);
    handover = sb_next[HIGH];
    sb_setup(HIGH, KIND_IDLE, 0, 1'b1, RULE_EXACT, 0);
    if (sb_kind[LOW] != KIND_GROUP || sb_first[LOW] < handover)
      fail($sformatf("channel %0d took group %0d over at byte %0d, channel %0d stopped at %0d",
                     LOW, G, sb_first[LOW], HIGH, handover));
    $display("group %0d words discarded at the move onto a full channel: %0d", G, (sb_first[LOW] - handover) / 4);
    check_counter(ADDR_GRP_DISCARD + 16'(G), (sb_first[LOW] - handover) / 4);
    check_counter(ADDR_GRP_OVERRUN + 16'(G), 0);
    expect_delivered(LOW, sb_switch_at[LOW] + 20);
  endtask

  // ==========================================================================
  // burst_pause: a lone member sends bursts at one byte a cycle with pauses
  // between them, so bursts of its group begin beyond the read limit and
  // realign it, and the member is never refused
  // ==========================================================================
  task automatic test_burst_pause();
    localparam int G = 8, M = 57;
    int          sent;
    int          burst;
    logic [31:0] v;
    add_member(M, G, 0, 0);
    build_tables();
    read_limit_channel(0, G, 1);
    config_member(M, G, 1'b1);
    sched_rate = 1000;
    traffic_on = 1'b1;
    wait_member(M, 1, 1);
    wait_words(0, 20);
    check_member(M, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 0, mfi_of(1), 0);
    mst_watch_value = '0;
    mst_watch_mask  = 64'(1) << M;
    /*verilator unroll_disable*/
    for (int i = 0; i < 24; i++) begin
      sent  = stream_sent[M];
      burst = $urandom_range(600, 300);
      member_hold = 1'b0;
      while (stream_sent[M] < sent + burst) @(posedge clk);
      member_hold = 1'b1;
      wait_cycles($urandom_range(800, 400));
    end
    member_hold = 1'b0;
    check_member(M, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 0, -1, 0);
    // A burst picked before the realignment may still begin inside the
    // limit and deliver its word, so the channel can show more skips than
    // realignments.
    reg_read(ADDR_GRP_OVERRUN + 16'(G), v);
    $display("GRP_OVERRUN[%0d] %0d, realignments seen on channel 0: %0d", G, v, sb_resyncs[0]);
    if (sb_resyncs[0] == 0 || v == 0 || v[31:16] != 0)
      fail($sformatf("GRP_OVERRUN[%0d] = %08h after %0d skips of the words", G, v, sb_resyncs[0]));
    if (sb_first[0] != 0) fail($sformatf("group %0d started at byte %0d, expected 0", G, sb_first[0]));
    expect_delivered(0, 1000);
    mst_watch_mask = '0;
  endtask

  // ==========================================================================
  // mfi_jump: a carrying member whose K4 word moves its MFI one 16 ms
  // multiframe ahead is refused from its next byte on, and the group goes
  // on without it and without losing a word
  // ==========================================================================
  task automatic test_mfi_jump();
    localparam int G = 3, A = 27, B = 19, C = 57, D = 40;
    logic [63:0] leavers;
    // The words of B, C and D at the end of multiframe 1 carry the MFI of
    // multiframe 2, so their bytes lie 4,352 positions ahead from the last
    // frame of multiframe 1 until their next words, and A carries alone.
    // Each of them waits 15, 20 or 25 cycles before its first byte after
    // the word, so that byte meets the reads of the group's bank words at
    // three different points of a burst.
    add_member(A, G, 0, 0);
    add_member(B, G, 1, 0);
    add_member(C, G, 2, 0);
    add_member(D, G, 3, 0);
    leavers = 64'(1) << B | 64'(1) << C | 64'(1) << D;
    foreach (order[i]) begin
      if (leavers[order[i]]) begin
        word_mfi_step[order[i]][1] = 1;
        pause_frame[order[i]]      = 255;
        pause_index[order[i]]      = 1;
        pause_cycles[order[i]]     = 10 + 5 * i;
        pauses_pending++;
      end
    end
    build_tables();
    sb_setup(0, KIND_GROUP, G, 1'b1, RULE_EXACT, 0);

    config_channel(0, 1'b1, 1'b0, G);
    config_member(A, G, 1'b1);
    config_member(B, G, 1'b1);
    config_member(C, G, 1'b1);
    config_member(D, G, 1'b1);
    config_group(G, 1'b1, 1'b0);
    sched_rate = 1000;
    traffic_on = 1'b1;
    wait_first_word(D, 600);

    wait_member(B, 1, 28);
    check_member(B, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 1, mfi_of(1), 0);
    check_group(G, 1, 4);
    expect_delivered(0, 1000);

    // From here every byte of the group must come in order, with the bytes
    // of each member that jumps left out from one byte of it on.
    sb_leavers[0] = leavers;
    wait_member(B, 2, 8);
    check_member(B, 1, 1, 1, 0, 1, -1, -1, -1, 0);
    check_member(C, 1, 1, 1, 0, 1, -1, -1, -1, 0);
    check_member(D, 1, 1, 1, 0, 1, -1, -1, -1, 0);
    check_member(A, 1, 1, 0, 1, 0, -1, -1, -1, 0);
    wait_words(0, sb_words[0] + 200);
    if (sb_left[0] != leavers)
      fail($sformatf("group %0d words still hold bytes of members %016h after their refusal", G, leavers & ~sb_left[0]));
    check_group(G, 1, 1);
    check_counter(ADDR_GRP_OVERRUN + 16'(G), 0);
    check_counter(ADDR_GRP_DISCARD + 16'(G), 0);
  endtask

  // ==========================================================================
  // member_return: a member of a fixed group that MBR_CFG disables and
  // enables again within one 16 ms multiframe, while its stream goes on and
  // its bank is written, carries again from its current table entry at the
  // enable, with MST OK, no alarm and no word lost, although its next byte
  // comes 191 cycles after the write.
  // member_return_lead: the same with the member three frames ahead of the
  // other two, so that it sets R until it is disabled and comes back about
  // 100 positions ahead of R. Its writes have then reused the bank
  // addresses of the reads, so it is refused at the first read, and one
  // word is dropped; no word holds a byte of the reused addresses. Its next
  // byte, inside the window, makes it carry again.
  // ==========================================================================
  int fail_seen_member = -1;
  bit fail_seen        = 1'b0;

  always @(posedge clk)
    if (fail_seen_member >= 0 && lcas_mst[fail_seen_member] === 1'b1) fail_seen = 1'b1;

  // Compares the captured words with the bytes of group g from stream index
  // first on, member m's bytes left out below position x and present from
  // x on. Once, up to max_gap bytes of that order may be missing, where the
  // next eight bytes then match. gap gives the bytes skipped, next the index
  // after the last byte compared.
  function automatic bit return_match(input int g, input int m, input int first, input int x,
                                      input int max_gap, output int gap, output int next);
    int k;
    int x_index;
    int index;
    int trial;
    int n;
    int total;
    bit found;
    k = x / MF_POSITIONS;
    if (k >= KMAX || table_count[g][k] == 0) return 1'b0;
    x_index = table_cum[g][k] + (x % MF_POSITIONS) * table_count[g][k];
    total   = 4 * capture_words.size();
    index   = first;
    gap     = 0;
    /*verilator unroll_disable*/
    for (int b = 0; b < total; b++) begin
      while (index < x_index && member_at(g, index) == m) index++;
      if (stream_byte(g, index) == capture_words[b / 4][31 - 8*(b % 4) -: 8]) begin
        index++;
        continue;
      end
      if (gap != 0 || max_gap == 0) return 1'b0;
      found = 1'b0;
      /*verilator unroll_disable*/
      for (int skip = 1; skip <= max_gap && !found; skip++) begin
        trial = index;
        /*verilator unroll_disable*/
        for (int s = 0; s < skip; s++) begin
          trial++;
          while (trial < x_index && member_at(g, trial) == m) trial++;
        end
        found = 1'b1;
        n     = trial;
        /*verilator unroll_disable*/
        for (int c = b; c < total && c < b + 8 && found; c++) begin
          while (n < x_index && member_at(g, n) == m) n++;
          if (stream_byte(g, n) != capture_words[c / 4][31 - 8*(c % 4) -: 8]) found = 1'b0;
          n++;
        end
        if (found) begin
          gap   = skip;
          index = trial + 1;
        end
      end
      if (!found) return 1'b0;
    end
    next = index;
    return 1'b1;
  endfunction

  task automatic test_member_return(input int lead);
    localparam int G = 10, A = 13, M = 4, C = 63;
    int first;
    int start;
    int next;
    int gap;
    int back;
    add_member(A, G, 0, lead);
    add_member(M, G, 1, 0);
    add_member(C, G, 2, lead);
    build_tables();
    sb_setup(0, KIND_GROUP, G, 1'b1, RULE_EXACT, 0);

    config_channel(0, 1'b1, 1'b0, G);
    config_member(A, G, 1'b1);
    config_member(M, G, 1'b1);
    config_member(C, G, 1'b1);
    config_group(G, 1'b1, 1'b0);
    sched_rate = 1000;
    traffic_on = 1'b1;
    wait_first_word(C, 600);

    // The group carries from multiframe 1. M is disabled once the reads
    // have passed that multiframe's table change, at about position 408.
    while (stream_frame[M] < 128 + 12) @(posedge clk);
    check_member(M, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 1, -1, 0);
    check_group(G, 1, 3);
    expect_delivered(0, 100);
    sb_leavers[0] = 64'(1) << M;
    config_member(M, G, 1'b0);
    wait_cycles(10);
    check_member(M, 1, 1, 0, 0, 1, -1, -1, -1, 0);

    // Its stream goes on, locked and MFI valid, for about 918 positions of
    // the same multiframe. It then stops, so that its next byte comes 191
    // cycles after the write that enables it again.
    while (stream_frame[M] < 128 + 39) @(posedge clk);
    if (sb_left[0] != (64'(1) << M))
      fail($sformatf("group %0d words still hold bytes of member %0d after its disable", G, M));
    stream_on[M] = 1'b0;

    // From here the words are kept aside. They must be the group's bytes
    // in order, without M's below one position and with them from it on.
    first           = sb_next[0];
    start           = position_of(G, first);
    sb_kind[0]      = KIND_UNCHECKED;
    capture_channel = 0;
    config_member(M, G, 1'b1);
    wait_cycles(10);
    mst_watch_value = '0;
    mst_watch_mask  = 64'(1) << A | 64'(1) << C;
    if (lead == 0) begin
      mst_watch_mask[M] = 1'b1;
      check_member(M, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 1, -1, 0);
    end else begin
      fail_seen_member = M;
      fail_seen        = 1'b0;
    end
    wait_cycles(181);
    stream_on[M] = 1'b1;
    wait_words(0, sb_words[0] + 60);

    back = -1;
    /*verilator unroll_disable*/
    for (int x = start; x < start + 200 && back < 0; x++)
      if (return_match(G, M, first, x, (lead == 0) ? 0 : 8, gap, next)) back = x;
    if (back < 0) begin
      fail($sformatf("group %0d: the %0d words after the enable of member %0d are not the group's bytes in order with it back from one position (first byte %0d, position %0d)",
                     G, capture_words.size(), M, first, start));
    end else begin
      $display("member %0d carries again from position %0d, %0d positions after the enable, %0d bytes dropped",
               M, back, back - start, gap);
      capture_channel = -1;
      sb_setup(0, KIND_GROUP, G, 1'b1, RULE_EXACT, next);
      sb_first[0] = next;
    end
    if (lead != 0) begin
      fail_seen_member = -1;
      if (!fail_seen)
        fail($sformatf("member %0d came back %0d stream bytes ahead of R and was not refused", M, lead));
      if (gap == 0)
        fail($sformatf("member %0d was refused, but no word was dropped", M));
    end

    wait_words(0, sb_words[0] + 200);
    check_member(M, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 1, -1, 0);
    check_member(A, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 0, -1, 0);
    check_member(C, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 2, -1, 0);
    check_group(G, 1, 3);
    check_counter(ADDR_GRP_OVERRUN + 16'(G), 0);
    check_counter(ADDR_GRP_DISCARD + 16'(G), 0);
    mst_watch_mask = '0;
  endtask

  // ==========================================================================
  // member_silent_outside, member_silent_ahead, member_silent_long: a member
  // that takes part in no group sends its last bytes and then nothing, and
  // is enabled again while its current table entry still holds it as
  // carrying. No word may carry a byte of a position that it never sent.
  // ==========================================================================
  function automatic logic [7:0] capture_byte(input int b);
    return capture_words[b / 4][31 - 8*(b % 4) -: 8];
  endfunction

  // count captured bytes from b follow the group's order from index, with
  // member m's bytes present or left out
  function automatic bit order_run(input int g, input int m, input int index, input int b,
                                   input bit with_m, input int count);
    int total;
    total = 4 * capture_words.size();
    /*verilator unroll_disable*/
    for (int c = b; c < total && c < b + count; c++) begin
      if (!with_m) while (member_at(g, index) == m) index++;
      if (stream_byte(g, index) != capture_byte(c)) return 1'b0;
      index++;
    end
    return 1'b1;
  endfunction

  // Compares the captured words with the bytes of group g from stream index
  // first on, member m's bytes left out at first, present from one position
  // on and left out again from a later one. present_at and present_last give
  // the first and the last position of m that a word carries, -1 for none.
  // Once, up to max_gap bytes of the order may be missing, where the next
  // eight bytes then match, and m may be left out from there on. m comes
  // back only where its byte and the next three match. With max_jump above
  // 0, the order may also jump forward once by up to max_jump bytes, as in
  // a realignment, with m left out from there on.
  function automatic bit span_match(input int g, input int m, input int first, input int max_gap,
                                    input int max_jump, output int present_at, output int present_last,
                                    output int gap, output int jump, output int next);
    int  total;
    int  index;
    int  phase;
    int  trial;
    bit  found;
    bit  with_m;
    total      = 4 * capture_words.size();
    index      = first;
    phase      = 0;
    present_at   = -1;
    present_last = -1;
    gap          = 0;
    jump         = 0;
    next       = first;
    /*verilator unroll_disable*/
    for (int b = 0; b < total; b++) begin
      if (member_at(g, index) == m) begin
        if ((phase == 1 && stream_byte(g, index) == capture_byte(b))
            || (phase == 0 && stream_byte(g, index) == capture_byte(b) && order_run(g, m, index + 1, b + 1, 1'b1, 3))) begin
          if (phase == 0) present_at = position_of(g, index);
          present_last = position_of(g, index);
          phase        = 1;
          index++;
          continue;
        end
        if (phase == 1) phase = 2;
        index++;
        b--;
        continue;
      end
      if (stream_byte(g, index) == capture_byte(b)) begin
        index++;
        continue;
      end
      if (max_jump > 0 && jump == 0) begin
        found = 1'b0;
        /*verilator unroll_disable*/
        for (int j = 1; j <= max_jump && !found; j++) begin
          if (order_run(g, m, index + j, b, 1'b0, 8)) begin
            found = 1'b1;
            jump  = j;
            index = index + j;
            if (phase == 1) phase = 2;
          end
        end
        if (found) begin
          b--;
          continue;
        end
      end
      if (gap != 0 || max_gap == 0) return 1'b0;
      // The skipped bytes are those of a dropped word, in the order with m
      // present while it is, and m may be left out from there on.
      found = 1'b0;
      /*verilator unroll_disable*/
      for (int skip = 1; skip <= max_gap && !found; skip++) begin
        trial = index;
        /*verilator unroll_disable*/
        for (int s = 0; s < skip; s++) begin
          if (phase != 1) while (member_at(g, trial) == m) trial++;
          trial++;
        end
        /*verilator unroll_disable*/
        for (int p = 0; p < 2 && !found; p++) begin
          with_m = (phase == 1) && (p == 0);
          if ((phase != 1) && (p == 1)) continue;
          if (order_run(g, m, trial, b, with_m, 8)) begin
            found = 1'b1;
            gap   = skip;
            if (phase == 1 && !with_m) phase = 2;
            index = trial;
          end
        end
      end
      if (!found) return 1'b0;
      b--;
    end
    next = index;
    return 1'b1;
  endfunction

  // R of group g as the bench sees it: the last position sent by the
  // leading member among those given
  function automatic int bench_r(input int a, input int c);
    int pa;
    int pc;
    pa = next_position(a);
    pc = next_position(c);
    return ((pa > pc) ? pa : pc) - 1;
  endfunction

  // kind 0: the last bytes lie outside the window, 250 positions later
  // than before; kind 1: they lie 150 positions ahead of R, inside the
  // window; kind 2: they lie inside the window behind R, and the member is
  // enabled again after R has moved 700 positions on; kind 3: as kind 1,
  // enabled again when the reads come to the block 16 blocks behind the
  // one holding its next position, whose bank addresses it may already
  // have written again.
  task automatic test_member_silent(input int kind);
    int G, A, M, C, CH;
    int first;
    int start;
    int last;
    int r_last;
    int present_at;
    int present_last;
    int gap;
    int jump;
    int next;
    int block_start;
    if (kind == 0) begin
      G = 11; A = 56; M = 55; C = 6; CH = 6;
    end else if (kind == 1) begin
      G = 8; A = 10; M = 45; C = 23; CH = 1;
    end else if (kind == 2) begin
      G = 9; A = 32; M = 33; C = 35; CH = 2;
    end else begin
      G = 8; A = 10; M = 34; C = 23; CH = 1;
    end
    add_member(A, G, 0, 0);
    add_member(M, G, 1, 0);
    add_member(C, G, 2, 0);
    build_tables();
    sb_setup(CH, KIND_GROUP, G, 1'b1, RULE_EXACT, 0);

    config_channel(CH, 1'b1, 1'b0, G);
    config_member(A, G, 1'b1);
    config_member(M, G, 1'b1);
    config_member(C, G, 1'b1);
    config_group(G, 1'b1, 1'b0);
    sched_rate = 600;
    traffic_on = 1'b1;
    wait_first_word(C, 600);

    // M is disabled once the reads have passed the table change of
    // multiframe 1, at about position 408.
    while (stream_frame[M] < 128 + 12) @(posedge clk);
    check_member(M, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 1, -1, 0);
    check_group(G, 1, 3);
    expect_delivered(CH, 100);
    sb_leavers[CH] = 64'(1) << M;
    config_member(M, G, 1'b0);
    wait_cycles(10);
    check_member(M, 1, 1, 0, 0, 1, -1, -1, -1, 0);

    if (kind == 0) begin
      // M falls 250 positions behind the others, sends 40 bytes there,
      // outside the window, and stops.
      stream_on[M] = 1'b0;
      while (next_position(A) - next_position(M) < 250) @(posedge clk);
      stream_on[M] = 1'b1;
      last = stream_sent[M];
      while (stream_sent[M] < last + 40) @(posedge clk);
      stream_on[M] = 1'b0;
    end else if (kind == 1 || kind == 3) begin
      // The others stop until M lies 150 positions ahead of them, inside
      // the window, and M stops there.
      stream_on[A] = 1'b0;
      stream_on[C] = 1'b0;
      while (next_position(M) - bench_r(A, C) < 151) @(posedge clk);
      stream_on[M] = 1'b0;
      stream_on[A] = 1'b1;
      stream_on[C] = 1'b1;
    end else begin
      // M goes on inside the window for 100 bytes and stops.
      last = stream_sent[M];
      while (stream_sent[M] < last + 100) @(posedge clk);
      stream_on[M] = 1'b0;
    end
    wait_cycles(4);
    last   = next_position(M) - 1;
    r_last = bench_r(A, C);
    $display("member %0d: last byte at position %0d, R at %0d", M, last, r_last);

    // Wait for R to move on: 300 positions (kind 0), to 10 positions short
    // of M's last byte (kind 1), 700 positions (kind 2). In kind 3 the
    // words come to 15 positions short of the block 16 blocks behind the
    // one holding M's next position, which the register write takes to
    // reach the reader.
    if (kind == 1)      while (bench_r(A, C) < last - 10) @(posedge clk);
    else if (kind == 3) while (position_of(G, sb_next[CH]) < ((last + 1) / 16 - 16) * 16 - 15) @(posedge clk);
    else                while (bench_r(A, C) < r_last + ((kind == 0) ? 300 : 700)) @(posedge clk);
    if (sb_left[CH] != (64'(1) << M))
      fail($sformatf("group %0d words still hold bytes of member %0d after its disable", G, M));

    // From here the words are kept aside. M must be refused, and no word may
    // carry a byte of M from its last byte on.
    first               = sb_next[CH];
    start               = position_of(G, first);
    sb_kind[CH]         = KIND_UNCHECKED;
    capture_channel     = CH;
    mst_watch_value     = '0;
    mst_watch_mask      = 64'(1) << A | 64'(1) << C;
    fail_seen_member    = M;
    fail_seen           = 1'b0;
    $display("member %0d enabled again with R at %0d, next word from position %0d", M, bench_r(A, C), start);
    config_member(M, G, 1'b1);
    if (kind == 1 || kind == 3) while (bench_r(A, C) < last + 270) @(posedge clk);
    else                        wait_cycles(4000);
    fail_seen_member = -1;

    if (!span_match(G, M, first, 12, 0, present_at, present_last, gap, jump, next)) begin
      fail($sformatf("group %0d: the %0d words after the enable of member %0d are not the group's bytes in order, with member %0d's bytes of positions it sent at most (first byte %0d, position %0d)",
                     G, capture_words.size(), M, M, first, start));
    end else begin
      $display("member %0d carried positions %0d to %0d, %0d bytes dropped", M, present_at, present_last, gap);
      if (kind != 1 && present_at >= 0)
        fail($sformatf("member %0d carried again positions %0d to %0d, after its last byte at %0d", M, present_at, present_last, last));
      if (kind == 1) begin
        // It is refused at the block that holds its next position.
        block_start = ((last + 1) / 16) * 16;
        if (present_at < 0)
          fail($sformatf("member %0d did not carry again after its enable", M));
        else if (present_last > last)
          fail($sformatf("member %0d carried position %0d, past its last byte at %0d", M, present_last, last));
        else if (present_last < block_start - 1)
          fail($sformatf("member %0d carried only up to position %0d, before the block of its next position %0d", M, present_last, last + 1));
      end
      if (gap == 0)
        fail($sformatf("member %0d was refused, but no word was dropped", M));
      capture_channel = -1;
      sb_setup(CH, KIND_GROUP, G, 1'b1, RULE_EXACT, next);
      sb_leavers[CH] = 64'(1) << M;
      sb_left[CH]    = 64'(1) << M;
    end
    if (!fail_seen)
      fail($sformatf("member %0d was not refused after its enable", M));

    wait_words(CH, sb_words[CH] + 100);
    check_member(M, 1, 1, 1, 0, 1, -1, -1, -1, 0);
    check_member(A, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 0, -1, 0);
    check_member(C, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 2, -1, 0);
    check_group(G, 1, -1);
    check_counter(ADDR_GRP_OVERRUN + 16'(G), 0);
    check_counter(ADDR_GRP_DISCARD + 16'(G), 0);
    mst_watch_mask = '0;
  endtask

  // member_silent_stalled: a carrying member of a group whose channel takes
  // no words stops sending while R moves 700 positions on, so that no read
  // comes to its next position meanwhile. When the channel takes words
  // again, the member must be refused at the first read after the
  // realignment, and no word may carry a byte that it never sent.
  task automatic test_member_silent_stalled();
    localparam int G = 3, A = 40, M = 41, C = 42, CH = 3;
    int first;
    int last;
    int r_last;
    int present_at;
    int present_last;
    int gap;
    int jump;
    int next;
    logic [31:0] overruns;
    add_member(A, G, 0, 0);
    add_member(M, G, 1, 0);
    add_member(C, G, 2, 0);
    build_tables();
    sb_setup(CH, KIND_GROUP, G, 1'b1, RULE_EXACT, 0);

    config_channel(CH, 1'b1, 1'b0, G);
    config_member(A, G, 1'b1);
    config_member(M, G, 1'b1);
    config_member(C, G, 1'b1);
    config_group(G, 1'b1, 1'b0);
    sched_rate = 600;
    traffic_on = 1'b1;
    wait_first_word(C, 600);
    while (stream_frame[M] < 128 + 12) @(posedge clk);
    check_member(M, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 1, -1, 0);
    expect_delivered(CH, 100);

    // The channel stops taking words, and M stops once the reads have
    // stopped too.
    ready_permille[CH] = 0;
    wait_cycles(400);
    stream_on[M] = 1'b0;
    wait_cycles(4);
    last   = next_position(M) - 1;
    r_last = bench_r(A, C);
    while (bench_r(A, C) < r_last + 700) @(posedge clk);
    $display("member %0d: last byte at position %0d, R at %0d, channel takes words again at R %0d", M, last, r_last, bench_r(A, C));

    first            = sb_next[CH];
    sb_kind[CH]      = KIND_UNCHECKED;
    capture_channel  = CH;
    mst_watch_value  = '0;
    mst_watch_mask   = 64'(1) << A | 64'(1) << C;
    fail_seen_member = M;
    fail_seen        = 1'b0;
    ready_permille[CH] = 1000;
    wait_cycles(4000);
    fail_seen_member = -1;

    if (!span_match(G, M, first, 12, 3 * 1000, present_at, present_last, gap, jump, next)) begin
      fail($sformatf("group %0d: the %0d words after the stall are not the group's bytes in order, with member %0d's bytes of positions it sent at most (first byte %0d)",
                     G, capture_words.size(), M, first));
    end else begin
      $display("member %0d carried positions %0d to %0d, order jumped %0d bytes, %0d bytes dropped", M, present_at, present_last, jump, gap);
      if (present_last > last)
        fail($sformatf("member %0d carried position %0d, past its last byte at %0d", M, present_last, last));
      if (jump == 0)
        fail($sformatf("group %0d was not realigned after the stall", G));
      capture_channel = -1;
      sb_setup(CH, KIND_GROUP, G, 1'b1, RULE_EXACT, next);
      sb_leavers[CH] = 64'(1) << M;
      sb_left[CH]    = 64'(1) << M;
    end
    if (!fail_seen)
      fail($sformatf("member %0d was not refused after the stall", M));

    wait_words(CH, sb_words[CH] + 100);
    check_member(M, 1, 1, 1, 0, 1, -1, -1, -1, 0);
    check_member(A, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 0, -1, 0);
    check_member(C, 1, 1, 0, 1, 0, int'(CTRL_FIXED), 2, -1, 0);
    reg_read(ADDR_GRP_OVERRUN + 16'(G), overruns);
    if (overruns == 0) fail($sformatf("group %0d counted no overrun in the stall", G));
    mst_watch_mask = '0;
  endtask

  function automatic void split_tests(input string text);
    int first;
    first = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (i > first) test_list.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  task automatic end_test();
    channel_summary();
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++)
      if (!group_lcas[g] && rs_toggles[g] != 0)
        fail($sformatf("lcas_rs_ack[%0d] of a fixed group toggled %0d times", g, rs_toggles[g]));
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle_count);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("test %s failed with %0d bench errors", test_name, errors);
    end
    $finish;
  endtask

  function automatic int limit_cycles(input string name);
    if (name == "workload")   return 700000;
    if (name == "lcas")       return 160000;
    if (name == "model_cases") return 200000;
    if (name == "k4")         return 120000;
    if (name == "bank_burst") return 90000;
    if (name == "rank_zero")  return 90000;
    if (name == "rs_ack_groups" || name == "disabled_code") return 90000;
    if (name == "group_outage") return 150000;
    if (name == "mfi_jump")     return 90000;
    return 70000;
  endfunction

  // Most runs cross the MFI wrap from 31 to 0. core_reset needs an MFI of
  // 16 or more in its first words.
  function automatic int first_mfi(input string name);
    if (name == "core_reset" || name == "registers") return 20;
    if (name == "lcas" || name == "window")          return 30;
    if (name == "k4" || name == "k4_boundary")       return 29;
    if (name == "unmapped")                          return 28;
    return 31;
  endfunction

  initial begin : watchdog
    #2;
    repeat (watchdog_limit) @(posedge clk);
    fail($sformatf("watchdog: test %s still running", test_name));
    finish_run();
  end

  initial begin : main
    string text;
    if (!$value$plusargs("test=%s", text)) text = "registers";
    split_tests(text);
    foreach (test_list[i]) watchdog_limit += limit_cycles(test_list[i]);
    if (crc3({5'd1, 24'h0}) != 3'b101 || crc3({5'd5, 6'd3, 4'b0010, 14'h0}) != 3'b010)
      fail("bench CRC-3 does not give the specified examples");

    foreach (test_list[i]) begin
      test_name = test_list[i];
      $display("test %s, clk period %0.3f ns", test_name, clk_period_ns);
      monitor_on = 1'b0;
      reset_bench_state();
      mfi_base = first_mfi(test_name);
      power_on_reset();

      if      (test_name == "workload")     test_workload();
      else if (test_name == "lcas")         test_lcas();
      else if (test_name == "window")       test_window();
      else if (test_name == "k4")           test_k4();
      else if (test_name == "bank_burst")   test_bank_burst();
      else if (test_name == "unmapped")     test_unmapped();
      else if (test_name == "backpressure") test_backpressure();
      else if (test_name == "core_reset")   test_core_reset();
      else if (test_name == "ring_reset")   test_ring_reset();
      else if (test_name == "registers")    test_registers();
      else if (test_name == "model_cases")  test_model_cases();
      else if (test_name == "reconfig")     test_reconfig();
      else if (test_name == "spread_edge")  test_spread_edge();
      else if (test_name == "k4_boundary")  test_k4_boundary();
      else if (test_name == "skip_latency") test_skip_latency();
      else if (test_name == "rank_zero")    test_rank_zero();
      else if (test_name == "group_range")  test_group_range();
      else if (test_name == "group_move")   test_group_move();
      else if (test_name == "rs_ack_groups") test_rs_ack_groups();
      else if (test_name == "disabled_code") test_disabled_code();
      else if (test_name == "stray_mframe")  test_stray_mframe();
      else if (test_name == "read_limit")    test_read_limit();
      else if (test_name == "group_outage")  test_group_outage();
      else if (test_name == "silent_member") test_silent_member();
      else if (test_name == "map_move")      test_map_move();
      else if (test_name == "burst_pause")   test_burst_pause();
      else if (test_name == "mfi_jump")      test_mfi_jump();
      else if (test_name == "member_return") test_member_return(0);
      else if (test_name == "member_return_lead") test_member_return(3 * FRAME_BYTES);
      else if (test_name == "member_silent_outside") test_member_silent(0);
      else if (test_name == "member_silent_ahead")   test_member_silent(1);
      else if (test_name == "member_silent_long")    test_member_silent(2);
      else if (test_name == "member_silent_reused")  test_member_silent(3);
      else if (test_name == "member_silent_stalled") test_member_silent_stalled();
      else fail($sformatf("unknown test %s", test_name));
      end_test();
    end
    finish_run();
  end

endmodule
