// ============================================================================
// register_bank.sv   Configuration, status and counter registers
// ============================================================================

module register_bank
  import vcat_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // access from the ring crossing
  input  logic                              access_request,
  input  logic                              ring_ready,
  input  logic                              access_write,
  input  logic [15:0]                       access_address,
  input  logic [31:0]                       access_data,
  output logic                              access_ack,
  output logic                              response_mapped,
  output logic [31:0]                       response_data,

  // configuration
  output logic                              member_config_write,
  output logic                              member_config_enable,
  output logic [GROUP_W-1:0]                member_config_group,
  output logic [GROUPS-1:0]                 cfg_group_enable,
  output logic [GROUPS-1:0]                 cfg_group_lcas,
  output logic [CHANNELS-1:0]               cfg_channel_enable,
  output logic [CHANNELS-1:0]               cfg_channel_gfp,
  output logic [CHANNELS-1:0][GROUP_W-1:0]  cfg_channel_index,

  // status read ports of the units
  output logic [MEMBER_W-1:0]               status_index,
  input  logic                              status_member_enable,
  input  logic [GROUP_W-1:0]                status_member_group,
  input  logic                              status_locked,
  input  logic                              status_mfi_valid,
  input  logic                              status_delay_alarm,
  input  logic                              status_carrying,
  input  logic                              status_mst,
  input  logic [3:0]                        status_ctrl,
  input  logic [5:0]                        status_sq,
  input  logic [4:0]                        status_mfi,
  input  logic                              status_running,
  input  logic                              status_rs_ack,
  input  logic [6:0]                        status_carrying_count,

  // counter events
  input  logic                              event_crc_error,
  input  logic [MEMBER_W-1:0]               event_crc_member,
  input  logic                              event_discard,
  input  logic [GROUP_W-1:0]                event_discard_group,
  input  logic                              event_overrun,
  input  logic [GROUP_W-1:0]                event_overrun_group,
  input  logic [GFP_STREAMS-1:0]            event_gfp_drop
);

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------
  localparam logic [15:0] ADDRESS_ID          = 16'h0000;
  localparam logic [15:0] ADDRESS_SIZES       = 16'h0001;
  localparam logic [15:0] ADDRESS_CH_MAP      = 16'h0010;
  localparam logic [15:0] ADDRESS_MBR_CFG     = 16'h0040;
  localparam logic [15:0] ADDRESS_GRP_CFG     = 16'h0080;
  localparam logic [15:0] ADDRESS_MBR_STAT    = 16'h0100;
  localparam logic [15:0] ADDRESS_GRP_STAT    = 16'h0180;
  localparam logic [15:0] ADDRESS_GRP_DISCARD = 16'h01C0;
  localparam logic [15:0] ADDRESS_GRP_OVERRUN = 16'h01E0;
  localparam logic [15:0] ADDRESS_GFP_DROP    = 16'h0200;

  localparam logic [31:0] ID_VALUE    = 32'h5643_0001;
  localparam logic [31:0] SIZES_VALUE = {8'(MEMBERS), 8'(GROUPS), 8'(CHANNELS), 8'(GFP_STREAMS)};

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    DECODE,
    EXECUTE,
    ACKNOWLEDGE
  } state_t;

  state_t                           state;
  logic                             held_write;
  logic [15:0]                      held_address;
  logic [31:0]                      held_data;

  logic                             select_id;
  logic                             select_sizes;
  logic                             select_ch_map;
  logic                             select_mbr_cfg;
  logic                             select_grp_cfg;
  logic                             select_mbr_stat;
  logic                             select_grp_stat;
  logic                             select_discard;
  logic                             select_overrun;
  logic                             select_gfp_drop;
  logic [MEMBERS-1:0]               member_hit;
  logic [GROUPS-1:0]                group_hit;
  logic [CHANNELS-1:0]              channel_hit;
  logic [GFP_STREAMS-1:0]           stream_hit;
  logic                             mapped;

  logic                             execute_write;
  logic                             config_write;
  logic                             config_clock_enable;
  logic                             config_clk;
  logic [31:0]                      read_value;
  logic [31:0]                      channel_value;
  logic [31:0]                      member_config_value;
  logic [7:0]                       crc_value;
  logic [31:0]                      member_status_value;
  logic [31:0]                      group_config_value;
  logic [31:0]                      group_status_value;
  logic [31:0]                      discard_value;
  logic [31:0]                      overrun_value;
  logic [31:0]                      drop_value;

  logic [MEMBERS-1:0][7:0]          crc_count;
  logic [GROUPS-1:0][15:0]          discard_count;
  logic [GROUPS-1:0][15:0]          overrun_count;
  logic [GFP_STREAMS-1:0][15:0]     drop_count;

  logic                             crc_event;
  logic [MEMBER_W-1:0]              crc_member;
  logic                             discard_event;
  logic [GROUP_W-1:0]               discard_group;
  logic                             overrun_event;
  logic [GROUP_W-1:0]               overrun_group;
  logic [GFP_STREAMS-1:0]           drop_event;

  // ------------------------------------------------------------------------
  // Access sequence
  // ------------------------------------------------------------------------
  // The request synchronizer is set by reset, so WAIT_LOW ends only on a
  // low request that the ring side really drives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= WAIT_LOW;
      access_ack <= 1'b0;
    end
    else begin
      case (state)
        WAIT_LOW: begin
          if (!access_request) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (access_request && ring_ready) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          access_ack <= 1'b1;
          state      <= ACKNOWLEDGE;
        end
        default: begin
          if (!access_request) begin
            access_ack <= 1'b0;
            state      <= IDLE;
          end
        end
      endcase
    end
  end

  // The ring holding registers are sampled once, on the synchronized
  // request, when they have been stable for two cycles at least.
  always_ff @(posedge clk) begin
    if ((state == IDLE) && access_request && ring_ready) begin
      held_write   <= access_write;
      held_address <= access_address;
      held_data    <= access_data;
    end
  end

  // ------------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      select_id       <= (held_address == ADDRESS_ID);
      select_sizes    <= (held_address == ADDRESS_SIZES);
      select_ch_map   <= (held_address >= ADDRESS_CH_MAP)      && (held_address < ADDRESS_CH_MAP + 16'(CHANNELS));
      select_mbr_cfg  <= (held_address >= ADDRESS_MBR_CFG)     && (held_address < ADDRESS_MBR_CFG + 16'(MEMBERS));
      select_grp_cfg  <= (held_address >= ADDRESS_GRP_CFG)     && (held_address < ADDRESS_GRP_CFG + 16'(GROUPS));
      select_mbr_stat <= (held_address >= ADDRESS_MBR_STAT)    && (held_address < ADDRESS_MBR_STAT + 16'(MEMBERS));
      select_grp_stat <= (held_address >= ADDRESS_GRP_STAT)    && (held_address < ADDRESS_GRP_STAT + 16'(GROUPS));
      select_discard  <= (held_address >= ADDRESS_GRP_DISCARD) && (held_address < ADDRESS_GRP_DISCARD + 16'(GROUPS));
      select_overrun  <= (held_address >= ADDRESS_GRP_OVERRUN) && (held_address < ADDRESS_GRP_OVERRUN + 16'(GROUPS));
      select_gfp_drop <= (held_address >= ADDRESS_GFP_DROP)    && (held_address < ADDRESS_GFP_DROP + 16'(GFP_STREAMS));
      for (int m = 0; m < MEMBERS; m++) begin
        member_hit[m] <= (held_address[5:0] == 6'(m));
      end
      for (int g = 0; g < GROUPS; g++) begin
        group_hit[g] <= (held_address[4:0] == 5'(g));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        channel_hit[c] <= (held_address[2:0] == 3'(c));
      end
      for (int t = 0; t < GFP_STREAMS; t++) begin
        stream_hit[t] <= (held_address[1:0] == 2'(t));
      end
    end
  end

  // The units select their status by the held address from DECODE on and
  // register it, so their fields are ready in EXECUTE. A read thus takes
  // them one cycle before the bank's own registers.
  assign status_index = held_address[MEMBER_W-1:0];

  assign mapped = select_id || select_sizes || select_ch_map || select_mbr_cfg || select_grp_cfg || select_mbr_stat || select_grp_stat || select_discard || select_overrun || select_gfp_drop;

  assign execute_write = (state == EXECUTE) && held_write;
  assign config_write  = execute_write && (select_ch_map || select_grp_cfg);

  // The member configuration is kept in the LCAS sink, which decodes the
  // member from status_index.
  assign member_config_write  = execute_write && select_mbr_cfg;
  assign member_config_enable = held_data[31];
  assign member_config_group  = held_data[GROUP_W-1:0];

  // ------------------------------------------------------------------------
  // Configuration registers
  // ------------------------------------------------------------------------
  // The gate runs during reset, so the configuration registers also see
  // a reset that is low from time zero in an event-driven simulation.
  assign config_clock_enable = config_write || !rst_n;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_clock_enable),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_channel_enable <= '0;
      cfg_channel_gfp    <= '0;
      cfg_channel_index  <= '0;
      cfg_group_enable   <= '0;
      cfg_group_lcas     <= '0;
    end
    else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (config_write && select_ch_map && channel_hit[c]) begin
          cfg_channel_enable[c] <= held_data[31];
          cfg_channel_gfp[c]    <= held_data[8];
          cfg_channel_index[c]  <= held_data[4:0];
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (config_write && select_grp_cfg && group_hit[g]) begin
          cfg_group_enable[g] <= held_data[31];
          cfg_group_lcas[g]   <= held_data[0];
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_event     <= 1'b0;
      crc_member    <= '0;
      discard_event <= 1'b0;
      discard_group <= '0;
      overrun_event <= 1'b0;
      overrun_group <= '0;
      drop_event    <= '0;
    end
    else begin
      crc_event     <= event_crc_error;
      crc_member    <= event_crc_member;
      discard_event <= event_discard;
      discard_group <= event_discard_group;
      overrun_event <= event_overrun;
      overrun_group <= event_overrun_group;
      drop_event    <= event_gfp_drop;
    end
  end

  // A clear and an increment in one cycle leave the counter at zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_count     <= '0;
      discard_count <= '0;
      overrun_count <= '0;
      drop_count    <= '0;
    end
    else begin
      for (int m = 0; m < MEMBERS; m++) begin
        if (execute_write && select_mbr_stat && member_hit[m]) begin
          crc_count[m] <= '0;
        end
        else if (crc_event && (crc_member == MEMBER_W'(m)) && (crc_count[m] != 8'hFF)) begin
          crc_count[m] <= crc_count[m] + 8'd1;
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (execute_write && select_discard && group_hit[g]) begin
          discard_count[g] <= '0;
        end
        else if (discard_event && (discard_group == GROUP_W'(g)) && (discard_count[g] != 16'hFFFF)) begin
          discard_count[g] <= discard_count[g] + 16'd1;
        end
        if (execute_write && select_overrun && group_hit[g]) begin
          overrun_count[g] <= '0;
        end
        else if (overrun_event && (overrun_group == GROUP_W'(g)) && (overrun_count[g] != 16'hFFFF)) begin
          overrun_count[g] <= overrun_count[g] + 16'd1;
        end
      end
      for (int s = 0; s < GFP_STREAMS; s++) begin
        if (execute_write && select_gfp_drop && stream_hit[s]) begin
          drop_count[s] <= '0;
        end
        else if (drop_event[s] && (drop_count[s] != 16'hFFFF)) begin
          drop_count[s] <= drop_count[s] + 16'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------------
  // The decode is one-hot and registered, so the selection is a plain
  // AND-OR over each range and no address bit fans out to every register.
  always_comb begin
    channel_value       = '0;
    crc_value           = '0;
    group_config_value  = '0;
    discard_value       = '0;
    overrun_value       = '0;
    drop_value          = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      channel_value = channel_value | ({32{channel_hit[c]}} & {cfg_channel_enable[c], 22'd0, cfg_channel_gfp[c], 3'd0, cfg_channel_index[c]});
    end
    for (int m = 0; m < MEMBERS; m++) begin
      crc_value = crc_value | ({8{member_hit[m]}} & crc_count[m]);
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_config_value = group_config_value | ({32{group_hit[g]}} & {cfg_group_enable[g], 30'd0, cfg_group_lcas[g]});
      discard_value      = discard_value | ({32{group_hit[g]}} & {16'd0, discard_count[g]});
      overrun_value      = overrun_value | ({32{group_hit[g]}} & {16'd0, overrun_count[g]});
    end
    for (int s = 0; s < GFP_STREAMS; s++) begin
      drop_value = drop_value | ({32{stream_hit[s]}} & {16'd0, drop_count[s]});
    end
  end

  assign member_config_value = {status_member_enable, 26'd0, status_member_group};
  assign member_status_value = {crc_value, 4'd0, status_mfi, status_sq, status_ctrl, status_mst, status_carrying, status_delay_alarm, status_mfi_valid, status_locked};
  assign group_status_value  = {23'd0, status_carrying_count, status_rs_ack, status_running};

  always_comb begin
    read_value = '0;
    read_value = read_value | ({32{select_id}}       & ID_VALUE);
    read_value = read_value | ({32{select_sizes}}    & SIZES_VALUE);
    read_value = read_value | ({32{select_ch_map}}   & channel_value);
    read_value = read_value | ({32{select_mbr_cfg}}  & member_config_value);
    read_value = read_value | ({32{select_mbr_stat}} & member_status_value);
    read_value = read_value | ({32{select_grp_cfg}}  & group_config_value);
    read_value = read_value | ({32{select_grp_stat}} & group_status_value);
    read_value = read_value | ({32{select_discard}}  & discard_value);
    read_value = read_value | ({32{select_overrun}}  & overrun_value);
    read_value = read_value | ({32{select_gfp_drop}} & drop_value);
  end

  // A write returns its own data, an unmapped read returns zero.
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      response_mapped <= mapped;
      response_data   <= held_write ? held_data : read_value;
    end
  end

endmodule
