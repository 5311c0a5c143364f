// ============================================================================
// vcat_rx.sv   VC-12 virtual concatenation receive block, top level
// ============================================================================

module vcat_rx
  import vcat_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 mbr_valid,
  input  logic [5:0]           mbr_member,
  input  logic [7:0]           mbr_data,
  input  logic                 mbr_frame,
  input  logic                 mbr_mframe,
  input  logic [2:0]           gfp_valid,
  input  logic [23:0]          gfp_data,
  output logic [7:0]           ch_valid,
  output logic [255:0]         ch_data,
  input  logic [7:0]           ch_ready,
  output logic [63:0]          lcas_mst,
  output logic [GROUPS-1:0]    lcas_rs_ack,
  input  logic                 ring_in_valid,
  input  logic [7:0]           ring_in_data,
  output logic                 ring_out_valid,
  output logic [7:0]           ring_out_data,
  input  logic                 scan_en,
  input  logic                 scan_mode,
  // The flow stitches the scan chains, so scan_in has no load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]           scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_rst_n;
  logic ring_side_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_side_rst_n)
  );

  assign scan_out = '0;

  // ==========================================================================
  // Interconnect
  // ==========================================================================
  // configuration
  logic                              member_config_write;
  logic                              member_config_enable;
  logic [GROUP_W-1:0]                member_config_group;
  logic [GROUPS-1:0]                 cfg_group_enable;
  logic [GROUPS-1:0]                 cfg_group_lcas;
  logic [CHANNELS-1:0]               cfg_channel_enable;
  logic [CHANNELS-1:0]               cfg_channel_gfp;
  logic [CHANNELS-1:0][GROUP_W-1:0]  cfg_channel_index;

  // member state
  logic [MEMBERS-1:0]                member_locked;
  logic [MEMBERS-1:0]                member_mfi_valid;
  logic [MEMBERS-1:0]                member_delay_alarm;

  // status read ports
  logic [MEMBER_W-1:0]               status_index;
  logic                              status_member_enable;
  logic [GROUP_W-1:0]                status_member_group;
  logic                              status_locked;
  logic                              status_mfi_valid;
  logic [4:0]                        status_mfi;
  logic                              status_delay_alarm;
  logic                              status_carrying;
  logic                              status_mst;
  logic [3:0]                        status_ctrl;
  logic [5:0]                        status_sq;
  logic                              status_running;
  logic                              status_rs_ack;
  logic [6:0]                        status_carrying_count;

  // events
  logic                              event_crc_error;
  logic [MEMBER_W-1:0]               event_crc_member;
  logic                              event_discard;
  logic [GROUP_W-1:0]                event_discard_group;
  logic                              event_overrun;
  logic [GROUP_W-1:0]                event_overrun_group;
  logic [GFP_STREAMS-1:0]            event_gfp_drop;

  // context SRAM
  logic                              ctx_rd_en;
  logic [CTX_ADDR_W-1:0]             ctx_rd_addr;
  logic [31:0]                       ctx_rd_data;
  logic                              ctx_wr_en;
  logic [CTX_ADDR_W-1:0]             ctx_wr_addr;
  logic [31:0]                       ctx_wr_data;

  // write gather
  logic                              gather_valid;
  logic [MEMBER_W-1:0]               gather_member;
  logic [6:0]                        gather_frame;
  logic [5:0]                        gather_index;
  logic [7:0]                        gather_data;
  logic [23:0]                       gather_partial;
  logic [23:0]                       gather_partial_new;
  logic                              line_valid;
  logic [2:0]                        line_bank;
  logic [BANK_ADDR_W-1:0]            line_row;
  logic [31:0]                       line_data;

  // byte and word events
  logic [MEMBER_W-1:0]               byte_lookup_member;
  logic                              byte_valid;
  logic [MEMBER_W-1:0]               byte_member;
  logic [GROUP_W-1:0]                byte_group;
  logic                              byte_enable;
  logic [FRAME_COUNT_W-1:0]          byte_frame;
  logic [5:0]                        byte_index;
  logic                              word_valid;
  logic [MEMBER_W-1:0]               word_member;
  logic [5:0]                        word_sq;
  logic [3:0]                        word_ctrl;

  // banks
  logic [BANKS-1:0]                  bank_en;
  logic [BANKS-1:0]                  bank_we;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] bank_addr;
  logic [BANKS-1:0][31:0]            bank_wdata;
  logic [BANKS-1:0][31:0]            bank_rdata;

  // sequence tables
  logic [MEMBERS-1:0]                current_carrying;
  logic [MEMBERS-1:0][GROUP_W-1:0]   current_group;
  logic [MEMBERS-1:0][MEMBER_W-1:0]  current_rank;
  logic [GROUPS-1:0][6:0]            current_count;
  logic [GROUPS-1:0][6:0]            next_count;
  logic [GROUPS-1:0]                 next_stale;
  logic [GROUPS-1:0]                 group_vacant;
  logic [MEMBERS-1:0]                next_carrying;
  logic [MEMBERS-1:0][GROUP_W-1:0]   next_group;
  logic [MEMBERS-1:0]                next_rank_zero;
  logic [MEMBERS-1:0]                next_rank_one;
  logic [MEMBERS-1:0]                member_live;
  logic                              table_change;
  logic [GROUP_W-1:0]                table_change_group;

  // words toward the channels
  logic [GROUPS-1:0]                 group_ready;
  logic                              aligner_word_valid;
  logic                              aligner_word_drop;
  logic [GROUP_W-1:0]                aligner_word_group;
  logic [31:0]                       aligner_word_data;
  logic [GFP_STREAMS-1:0]            gfp_word_valid;
  logic [GFP_STREAMS-1:0][31:0]      gfp_word_data;

  logic                              burst_first_read;
  logic [GROUP_W-1:0]                burst_group;

  // ==========================================================================
  // Register ring
  // ==========================================================================
  register_ring u_ring (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_side_rst_n),
    .core_rst_n_raw        (rst_n),
    .ring_rst_n_raw        (ring_rst_n),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .member_config_write   (member_config_write),
    .member_config_enable  (member_config_enable),
    .member_config_group   (member_config_group),
    .cfg_group_enable      (cfg_group_enable),
    .cfg_group_lcas        (cfg_group_lcas),
    .cfg_channel_enable    (cfg_channel_enable),
    .cfg_channel_gfp       (cfg_channel_gfp),
    .cfg_channel_index     (cfg_channel_index),
    .status_index          (status_index),
    .status_member_enable  (status_member_enable),
    .status_member_group   (status_member_group),
    .status_locked         (status_locked),
    .status_mfi_valid      (status_mfi_valid),
    .status_delay_alarm    (status_delay_alarm),
    .status_carrying       (status_carrying),
    .status_mst            (status_mst),
    .status_ctrl           (status_ctrl),
    .status_sq             (status_sq),
    .status_mfi            (status_mfi),
    .status_running        (status_running),
    .status_rs_ack         (status_rs_ack),
    .status_carrying_count (status_carrying_count),
    .event_crc_error       (event_crc_error),
    .event_crc_member      (event_crc_member),
    .event_discard         (event_discard),
    .event_discard_group   (event_discard_group),
    .event_overrun         (event_overrun),
    .event_overrun_group   (event_overrun_group),
    .event_gfp_drop        (event_gfp_drop)
  );

  // ==========================================================================
  // Member path
  // ==========================================================================
  overhead_extractor u_extractor (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .mbr_valid          (mbr_valid),
    .mbr_member         (mbr_member),
    .mbr_data           (mbr_data),
    .mbr_frame          (mbr_frame),
    .mbr_mframe         (mbr_mframe),
    .ctx_rd_en          (ctx_rd_en),
    .ctx_rd_addr        (ctx_rd_addr),
    .ctx_rd_data        (ctx_rd_data),
    .ctx_wr_en          (ctx_wr_en),
    .ctx_wr_addr        (ctx_wr_addr),
    .ctx_wr_data        (ctx_wr_data),
    .gather_valid       (gather_valid),
    .gather_member      (gather_member),
    .gather_frame       (gather_frame),
    .gather_index       (gather_index),
    .gather_data        (gather_data),
    .gather_partial     (gather_partial),
    .gather_partial_new (gather_partial_new),
    .byte_lookup_member (byte_lookup_member),
    .byte_valid         (byte_valid),
    .byte_member        (byte_member),
    .byte_frame         (byte_frame),
    .byte_index         (byte_index),
    .word_valid         (word_valid),
    .word_member        (word_member),
    .word_sq            (word_sq),
    .word_ctrl          (word_ctrl),
    .event_crc_error    (event_crc_error),
    .event_crc_member   (event_crc_member),
    .member_locked      (member_locked),
    .member_mfi_valid   (member_mfi_valid),
    .status_index       (status_index),
    .status_locked      (status_locked),
    .status_mfi_valid   (status_mfi_valid),
    .status_mfi         (status_mfi)
  );

  sram_context u_context (
    .clk     (clk),
    .rd_en   (ctx_rd_en),
    .rd_addr (ctx_rd_addr),
    .rd_data (ctx_rd_data),
    .wr_en   (ctx_wr_en),
    .wr_addr (ctx_wr_addr),
    .wr_data (ctx_wr_data)
  );

  write_gather u_gather (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .gather_valid  (gather_valid),
    .gather_member (gather_member),
    .gather_frame  (gather_frame),
    .gather_index  (gather_index),
    .gather_data   (gather_data),
    .partial_in    (gather_partial),
    .partial_out   (gather_partial_new),
    .line_valid    (line_valid),
    .line_bank     (line_bank),
    .line_row      (line_row),
    .line_data     (line_data)
  );

  // ==========================================================================
  // Delay banks
  // ==========================================================================
  sram_bank u_bank0 (
    .clk   (clk),
    .en    (bank_en[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  sram_bank u_bank1 (
    .clk   (clk),
    .en    (bank_en[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  sram_bank u_bank2 (
    .clk   (clk),
    .en    (bank_en[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  sram_bank u_bank3 (
    .clk   (clk),
    .en    (bank_en[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  sram_bank u_bank4 (
    .clk   (clk),
    .en    (bank_en[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (bank_wdata[4]),
    .rdata (bank_rdata[4])
  );

  sram_bank u_bank5 (
    .clk   (clk),
    .en    (bank_en[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (bank_wdata[5]),
    .rdata (bank_rdata[5])
  );

  sram_bank u_bank6 (
    .clk   (clk),
    .en    (bank_en[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (bank_wdata[6]),
    .rdata (bank_rdata[6])
  );

  sram_bank u_bank7 (
    .clk   (clk),
    .en    (bank_en[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (bank_wdata[7]),
    .rdata (bank_rdata[7])
  );

  // ==========================================================================
  // Group aligner and LCAS sink
  // ==========================================================================
  group_aligner u_aligner (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .cfg_group_enable    (cfg_group_enable),
    .byte_valid          (byte_valid),
    .byte_member         (byte_member),
    .byte_group          (byte_group),
    .byte_enable         (byte_enable),
    .byte_frame          (byte_frame),
    .byte_index          (byte_index),
    .line_valid          (line_valid),
    .line_bank           (line_bank),
    .line_row            (line_row),
    .line_data           (line_data),
    .bank_en             (bank_en),
    .bank_we             (bank_we),
    .bank_addr           (bank_addr),
    .bank_wdata          (bank_wdata),
    .bank_rdata          (bank_rdata),
    .current_carrying    (current_carrying),
    .current_group       (current_group),
    .current_rank        (current_rank),
    .current_count       (current_count),
    .next_count          (next_count),
    .next_carrying       (next_carrying),
    .next_group          (next_group),
    .next_rank_zero      (next_rank_zero),
    .next_rank_one       (next_rank_one),
    .member_live         (member_live),
    .next_stale          (next_stale),
    .group_vacant        (group_vacant),
    .table_change        (table_change),
    .table_change_group  (table_change_group),
    .group_ready         (group_ready),
    .aligner_word_valid  (aligner_word_valid),
    .aligner_word_group  (aligner_word_group),
    .aligner_word_data   (aligner_word_data),
    .aligner_word_drop   (aligner_word_drop),
    .member_delay_alarm  (member_delay_alarm),
    .status_index        (status_index),
    .status_delay_alarm  (status_delay_alarm),
    .status_running      (status_running),
    .event_overrun       (event_overrun),
    .event_overrun_group (event_overrun_group),
    .burst_first_read    (burst_first_read),
    .burst_group         (burst_group)
  );

  lcas_sink u_lcas (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .member_config_write   (member_config_write),
    .member_config_enable  (member_config_enable),
    .member_config_group   (member_config_group),
    .cfg_group_enable      (cfg_group_enable),
    .cfg_group_lcas        (cfg_group_lcas),
    .byte_lookup_member    (byte_lookup_member),
    .byte_group            (byte_group),
    .byte_enable           (byte_enable),
    .word_valid            (word_valid),
    .word_member           (word_member),
    .word_sq               (word_sq),
    .word_ctrl             (word_ctrl),
    .member_locked         (member_locked),
    .member_mfi_valid      (member_mfi_valid),
    .member_delay_alarm    (member_delay_alarm),
    .table_change          (table_change),
    .table_change_group    (table_change_group),
    .current_carrying      (current_carrying),
    .current_group         (current_group),
    .current_rank          (current_rank),
    .current_count         (current_count),
    .next_count            (next_count),
    .next_carrying         (next_carrying),
    .next_group            (next_group),
    .next_rank_zero        (next_rank_zero),
    .next_rank_one         (next_rank_one),
    .member_live           (member_live),
    .next_stale            (next_stale),
    .group_vacant          (group_vacant),
    .status_index          (status_index),
    .status_member_enable  (status_member_enable),
    .status_member_group   (status_member_group),
    .status_carrying       (status_carrying),
    .status_ctrl           (status_ctrl),
    .status_sq             (status_sq),
    .status_mst            (status_mst),
    .status_rs_ack         (status_rs_ack),
    .status_carrying_count (status_carrying_count),
    .lcas_mst              (lcas_mst),
    .lcas_rs_ack           (lcas_rs_ack)
  );

  // ==========================================================================
  // GFP streams and word switch
  // ==========================================================================
  gfp_ingress u_gfp (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .gfp_valid  (gfp_valid),
    .gfp_data   (gfp_data),
    .word_valid (gfp_word_valid),
    .word_data  (gfp_word_data)
  );

  word_switch u_switch (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .cfg_channel_enable  (cfg_channel_enable),
    .cfg_channel_gfp     (cfg_channel_gfp),
    .cfg_channel_index   (cfg_channel_index),
    .aligner_word_valid  (aligner_word_valid),
    .aligner_word_group  (aligner_word_group),
    .aligner_word_data   (aligner_word_data),
    .gfp_word_valid      (gfp_word_valid),
    .gfp_word_data       (gfp_word_data),
    .group_ready         (group_ready),
    .ch_valid            (ch_valid),
    .ch_data             (ch_data),
    .ch_ready            (ch_ready),
    .event_discard       (event_discard),
    .event_discard_group (event_discard_group),
    .event_gfp_drop      (event_gfp_drop)
  );

  // ==========================================================================
  // Read-to-channel latency check
  // ==========================================================================
  // A burst whose group owns a channel with an empty FIFO, and whose ready
  // stays high, must show its word on that channel five cycles after the
  // burst's first bank read. The word switch counts the word in with the
  // map of three cycles after the first read, so a burst is followed only
  // while the channel of its group stays the same up to then, and not when
  // the aligner drops its word. These flip-flops feed only the assertion,
  // so synthesis removes them.
  localparam int LATENCY    = 5;
  localparam int MAP_STAGES = LATENCY - 2;

  logic                              burst_channel_found;
  logic [CHANNEL_W-1:0]              burst_channel;
  logic [LATENCY:1]                  track_valid;
  logic [LATENCY:1][GROUP_W-1:0]     track_group;
  logic [LATENCY:1][CHANNEL_W-1:0]   track_channel;
  logic [LATENCY:1]                  track_same;

  always_comb begin
    burst_channel_found = 1'b0;
    burst_channel       = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (cfg_channel_enable[c] && !cfg_channel_gfp[c] && (cfg_channel_index[c] == burst_group)) begin
        burst_channel_found = 1'b1;
        burst_channel       = CHANNEL_W'(c);
      end
    end
  end

  always_comb begin
    for (int k = 1; k <= LATENCY; k++) begin
      logic                 found;
      logic [CHANNEL_W-1:0] channel;
      found   = 1'b0;
      channel = '0;
      for (int c = CHANNELS - 1; c >= 0; c--) begin
        if (cfg_channel_enable[c] && !cfg_channel_gfp[c] && (cfg_channel_index[c] == track_group[k])) begin
          found   = 1'b1;
          channel = CHANNEL_W'(c);
        end
      end
      track_same[k] = (k > MAP_STAGES) || (found && (channel == track_channel[k]));
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      track_valid   <= '0;
      track_group   <= '0;
      track_channel <= '0;
    end
    else begin
      track_valid[1]   <= burst_first_read && burst_channel_found && !ch_valid[burst_channel] && ch_ready[burst_channel];
      track_group[1]   <= burst_group;
      track_channel[1] <= burst_channel;
      for (int k = 2; k <= LATENCY; k++) begin
        track_valid[k]   <= track_valid[k-1] && track_same[k-1] && ch_ready[track_channel[k-1]] && !((k == LATENCY) && aligner_word_drop);
        track_group[k]   <= track_group[k-1];
        track_channel[k] <= track_channel[k-1];
      end
      if (track_valid[LATENCY]) begin
        assert (ch_valid[track_channel[LATENCY]])
          else $error("aligner word missed channel %0d five cycles after its first read", track_channel[LATENCY]);
      end
    end
  end

endmodule
