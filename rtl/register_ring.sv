// ============================================================================
// register_ring.sv   Register ring node, clock crossing and register bank
// ============================================================================

module register_ring
  import vcat_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              ring_clk,
  input  logic                              ring_rst_n,
  input  logic                              core_rst_n_raw,
  input  logic                              ring_rst_n_raw,
  input  logic                              scan_en,
  input  logic                              scan_mode,
  input  logic                              ring_in_valid,
  input  logic [7:0]                        ring_in_data,
  output logic                              ring_out_valid,
  output logic [7:0]                        ring_out_data,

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

  logic        ring_request;
  logic        core_request;
  logic        core_ack;
  logic        ring_ack;
  logic        core_reset_held;
  logic        request_rst_n;
  logic        ring_reset_held;
  logic        core_ready_ring;
  logic        ring_ready_core;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        response_mapped;
  logic [31:0] response_data;

  // ------------------------------------------------------------------------
  // Ring side
  // ------------------------------------------------------------------------
  // The request flop is cleared by either reset, the core's one taken
  // asynchronously by u_core_reset_hold.
  assign request_rst_n = ring_rst_n && core_reset_held;

  ring_node u_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .request_rst_n   (request_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .core_ready      (core_ready_ring),
    .access_ack      (ring_ack),
    .access_request  (ring_request),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .response_mapped (response_mapped),
    .response_data   (response_data)
  );

  sync_2ff u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_ack),
    .q     (ring_ack)
  );

  // Each reset of the other domain is first caught by an asynchronous
  // clear, so a pulse shorter than a local cycle is never missed, and then
  // synchronized on both edges because the node uses it as data.
  reset_sync u_core_reset_hold (
    .clk       (ring_clk),
    .rst_n_in  (core_rst_n_raw),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_held)
  );

  sync_2ff u_core_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_reset_held),
    .q     (core_ready_ring)
  );

  // ------------------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------------------
  // Set by reset, so the core waits for a request that is really low
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_request),
    .q     (core_request)
  );

  reset_sync u_ring_reset_hold (
    .clk       (clk),
    .rst_n_in  (ring_rst_n_raw),
    .scan_mode (scan_mode),
    .rst_n_out (ring_reset_held)
  );

  sync_2ff u_ring_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_reset_held),
    .q     (ring_ready_core)
  );

  register_bank u_bank (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .access_request        (core_request),
    .ring_ready            (ring_ready_core),
    .access_write          (access_write),
    .access_address        (access_address),
    .access_data           (access_data),
    .access_ack            (core_ack),
    .response_mapped       (response_mapped),
    .response_data         (response_data),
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

endmodule
