// ============================================================================
// lcas_sink.sv   LCAS tables, sequence ranks, MST and RS-Ack
// ============================================================================

module lcas_sink
  import vcat_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              member_config_write,
  input  logic                              member_config_enable,
  input  logic [GROUP_W-1:0]                member_config_group,
  input  logic [GROUPS-1:0]                 cfg_group_enable,
  input  logic [GROUPS-1:0]                 cfg_group_lcas,

  input  logic [MEMBER_W-1:0]               byte_lookup_member,
  output logic [GROUP_W-1:0]                byte_group,
  output logic                              byte_enable,

  input  logic                              word_valid,
  input  logic [MEMBER_W-1:0]               word_member,
  input  logic [5:0]                        word_sq,
  input  logic [3:0]                        word_ctrl,

  input  logic [MEMBERS-1:0]                member_locked,
  input  logic [MEMBERS-1:0]                member_mfi_valid,
  input  logic [MEMBERS-1:0]                member_delay_alarm,

  input  logic                              table_change,
  input  logic [GROUP_W-1:0]                table_change_group,

  output logic [MEMBERS-1:0]                current_carrying,
  output logic [MEMBERS-1:0][GROUP_W-1:0]   current_group,
  output logic [MEMBERS-1:0][MEMBER_W-1:0]  current_rank,
  output logic [GROUPS-1:0][6:0]            current_count,
  output logic [GROUPS-1:0][6:0]            next_count,
  output logic [MEMBERS-1:0]                next_carrying,
  output logic [MEMBERS-1:0][GROUP_W-1:0]   next_group,
  output logic [MEMBERS-1:0]                next_rank_zero,
  output logic [MEMBERS-1:0]                next_rank_one,
  output logic [MEMBERS-1:0]                member_live,
  output logic [GROUPS-1:0]                 next_stale,
  output logic [GROUPS-1:0]                 group_vacant,

  input  logic [MEMBER_W-1:0]               status_index,
  output logic                              status_member_enable,
  output logic [GROUP_W-1:0]                status_member_group,
  output logic                              status_carrying,
  output logic [3:0]                        status_ctrl,
  output logic [5:0]                        status_sq,
  output logic                              status_mst,
  output logic                              status_rs_ack,
  output logic [6:0]                        status_carrying_count,

  output logic [63:0]                       lcas_mst,
  output logic [GROUPS-1:0]                 lcas_rs_ack
);

  localparam int SELECT_W = (GROUPS > 1) ? $clog2(GROUPS) : 1;
  localparam int STEP_W   = MEMBER_W + 1;

  // Sequence state of a table entry, for the RS-Ack rule. Only NORM, EOS
  // and DNU are in the sequence, so steps between IDLE and ADD never count.
  localparam logic [1:0] CODE_NONE = 2'd0;
  localparam logic [1:0] CODE_NORM = 2'd1;
  localparam logic [1:0] CODE_EOS  = 2'd2;
  localparam logic [1:0] CODE_DNU  = 2'd3;

  function automatic logic [1:0] sequence_code(input logic [3:0] control);
    case (control)
      CTRL_NORM: sequence_code = CODE_NORM;
      CTRL_EOS:  sequence_code = CODE_EOS;
      CTRL_DNU:  sequence_code = CODE_DNU;
      default:   sequence_code = CODE_NONE;
    endcase
  endfunction

  // ==========================================================================
  // Received words (next table)
  // ==========================================================================
  logic [MEMBERS-1:0][3:0] ctrl;
  logic [MEMBERS-1:0][5:0] sq;
  logic [MEMBERS-1:0]      word_write;
  logic                    gate_reset;
  logic [3:0]              load_ctrl;
  logic [5:0]              load_sq;

  // The gates are held open from the first clock edge in reset to the first
  // edge after it, so that the gated registers are reset in simulation even
  // when rst_n is low from time zero. In that last edge every member loads
  // the reset value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_reset <= 1'b1;
    end
    else begin
      gate_reset <= 1'b0;
    end
  end

  assign load_ctrl = gate_reset ? '0 : word_ctrl;
  assign load_sq   = gate_reset ? '0 : word_sq;

  for (genvar m = 0; m < MEMBERS; m++) begin : g_word
    logic       word_clock;
    logic [3:0] ctrl_q;
    logic [5:0] sq_q;

    assign word_write[m] = (word_valid && (word_member == MEMBER_W'(m))) || gate_reset;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_write[m]),
      .test_enable (scan_en),
      .gclk        (word_clock)
    );

    always_ff @(posedge word_clock or negedge rst_n) begin
      if (!rst_n) begin
        ctrl_q <= '0;
        sq_q   <= '0;
      end
      else begin
        ctrl_q <= load_ctrl;
        sq_q   <= load_sq;
      end
    end

    assign ctrl[m] = ctrl_q;
    assign sq[m]   = sq_q;
  end

  // ==========================================================================
  // Member configuration
  // ==========================================================================
  // MBR_CFG is kept here, beside the per-member logic that reads all of it.
  // The register bank writes it through member_config_write with the
  // member in status_index, and reads it back through the status port.
  // The gate runs during reset, so the registers also see a reset that is
  // low from time zero in an event-driven simulation.
  logic [MEMBERS-1:0]               cfg_member_enable;
  logic [MEMBERS-1:0][GROUP_W-1:0]  cfg_member_group;
  logic                             member_config_clock;

  clock_gate u_member_config_gate (
    .clk         (clk),
    .enable      (member_config_write || !rst_n),
    .test_enable (scan_en),
    .gclk        (member_config_clock)
  );

  always_ff @(posedge member_config_clock or negedge rst_n) begin
    if (!rst_n) begin
      cfg_member_enable <= '0;
      cfg_member_group  <= '0;
    end
    else begin
      for (int m = 0; m < MEMBERS; m++) begin
        if (member_config_write && (status_index == MEMBER_W'(m))) begin
          cfg_member_enable[m] <= member_config_enable;
          cfg_member_group[m]  <= member_config_group;
        end
      end
    end
  end

  // member configuration of each byte event, for the aligner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_group  <= '0;
      byte_enable <= 1'b0;
    end
    else begin
      byte_group  <= cfg_member_group[byte_lookup_member];
      byte_enable <= cfg_member_enable[byte_lookup_member];
    end
  end

  // ==========================================================================
  // Membership and MST
  // ==========================================================================
  logic [MEMBERS-1:0]      taking_part;
  logic [MEMBERS-1:0]      accepted;
  logic [MEMBERS-1:0]      live_carrying;
  logic [MEMBERS-1:0][1:0] live_code;

  always_comb begin
    for (int m = 0; m < MEMBERS; m++) begin
      logic [GROUP_W-1:0]  group_number;
      logic [SELECT_W-1:0] group;
      logic                group_exists;
      logic                carries;
      group_number = cfg_member_group[m];
      group        = group_number[SELECT_W-1:0];
      group_exists = (group_number < GROUP_W'(GROUPS));
      if (cfg_group_lcas[group]) begin
        carries = (ctrl[m] == CTRL_NORM) || (ctrl[m] == CTRL_EOS);
      end
      else begin
        carries = (ctrl[m] == CTRL_FIXED);
      end
      taking_part[m]   = cfg_member_enable[m] && group_exists && cfg_group_enable[group] && member_locked[m] && member_mfi_valid[m];
      accepted[m]      = taking_part[m] && !member_delay_alarm[m];
      live_carrying[m] = accepted[m] && carries;
      live_code[m]     = (cfg_member_enable[m] && group_exists) ? sequence_code(ctrl[m]) : CODE_NONE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lcas_mst <= '1;
    end
    else begin
      lcas_mst <= 64'(~accepted);
    end
  end

  assign member_live = ~lcas_mst[MEMBERS-1:0];

  // ==========================================================================
  // Rank sweep
  // ==========================================================================
  // The next table is copied into a snapshot, and one member of it is
  // compared with all members each cycle. A member's rank is the number of
  // carrying members of its group before it in (SQ, member) order. The sweep
  // has three stages: the member of step s is fetched in cycle s, compared in
  // cycle s + 1 and counted in cycle s + 2. Step 64 is empty, and in step 65
  // the ranks and their snapshot are published together as the next table,
  // so a table change always takes a consistent set.
  localparam logic [STEP_W-1:0] PUBLISH_STEP = STEP_W'(MEMBERS + 1);

  logic [STEP_W-1:0]                sweep_step;
  logic                             sweep_fetch;
  logic                             sweep_publish;
  logic [MEMBERS-1:0]               snap_carrying;
  logic [MEMBERS-1:0][1:0]          snap_code;
  logic [MEMBERS-1:0][GROUP_W-1:0]  snap_group;
  logic [MEMBERS-1:0][5:0]          snap_sq;

  logic                             fetch_valid;
  logic [MEMBER_W-1:0]              fetch_member;
  logic                             fetch_carrying;
  logic                             fetch_accepted;
  logic [GROUP_W-1:0]               fetch_group;
  logic [5:0]                       fetch_sq;

  logic [MEMBERS-1:0]               rank_add;
  logic [GROUPS-1:0]                count_add;
  logic [GROUPS-1:0]                seen_add;
  logic [GROUPS-1:0]                group_seen;
  logic [MEMBERS-1:0][MEMBER_W-1:0] rank_count;
  logic [GROUPS-1:0][6:0]           group_count;
  logic [MEMBERS-1:0][MEMBER_W-1:0] rank_sum;
  logic [GROUPS-1:0][6:0]           count_sum;

  logic [MEMBERS-1:0][5:0]          next_sq;
  logic [MEMBERS-1:0][1:0]          next_code;
  logic [MEMBERS-1:0][MEMBER_W-1:0] next_rank;

  assign sweep_fetch   = (sweep_step < STEP_W'(MEMBERS));
  assign sweep_publish = (sweep_step == PUBLISH_STEP);

  // Octet prefetch
  // Each octet of members registers the entry of the next step one cycle
  // ahead, so that the fetch selects among eight registers and not among all
  // 64 entries, whose wires otherwise meet at one place. Step 0 follows the
  // publish, so its entry is taken from the values that the snapshot loads.
  localparam int OCTETS = MEMBERS / 8;

  logic [2:0]                      prefetch_slot;
  logic [OCTETS-1:0]               octet_carrying;
  logic [OCTETS-1:0][GROUP_W-1:0]  octet_group;
  logic [OCTETS-1:0][5:0]          octet_sq;

  assign prefetch_slot = sweep_step[2:0] + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      octet_carrying <= '0;
      octet_group    <= '0;
      octet_sq       <= '0;
    end
    else begin
      for (int o = 0; o < OCTETS; o++) begin
        if (sweep_publish) begin
          octet_carrying[o] <= live_carrying[o * 8];
          octet_group[o]    <= cfg_member_group[o * 8];
          octet_sq[o]       <= sq[o * 8];
        end
        else begin
          octet_carrying[o] <= snap_carrying[o * 8 + int'(prefetch_slot)];
          octet_group[o]    <= snap_group[o * 8 + int'(prefetch_slot)];
          octet_sq[o]       <= snap_sq[o * 8 + int'(prefetch_slot)];
        end
      end
    end
  end

  // step fetch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_step     <= PUBLISH_STEP;
      fetch_valid    <= 1'b0;
      fetch_member   <= '0;
      fetch_carrying <= 1'b0;
      fetch_accepted <= 1'b0;
      fetch_group    <= '0;
      fetch_sq       <= '0;
    end
    else begin
      sweep_step     <= sweep_publish ? '0 : sweep_step + 1'b1;
      fetch_valid    <= sweep_fetch;
      fetch_member   <= sweep_step[MEMBER_W-1:0];
      fetch_carrying <= octet_carrying[sweep_step[MEMBER_W-1:3]];
      fetch_accepted <= accepted[sweep_step[MEMBER_W-1:0]];
      fetch_group    <= octet_group[sweep_step[MEMBER_W-1:3]];
      fetch_sq       <= octet_sq[sweep_step[MEMBER_W-1:3]];
    end
  end

  // comparison
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_add  <= '0;
      count_add <= '0;
      seen_add  <= '0;
    end
    else begin
      for (int m = 0; m < MEMBERS; m++) begin
        rank_add[m] <= fetch_valid && fetch_carrying && (fetch_group == snap_group[m]) && ({fetch_sq, fetch_member} < {snap_sq[m], MEMBER_W'(m)});
      end
      for (int g = 0; g < GROUPS; g++) begin
        count_add[g] <= fetch_valid && fetch_carrying && (fetch_group == GROUP_W'(g));
        seen_add[g]  <= fetch_valid && fetch_accepted && (fetch_group == GROUP_W'(g));
      end
    end
  end

  // count and publish
  always_comb begin
    for (int m = 0; m < MEMBERS; m++) begin
      rank_sum[m] = rank_count[m] + MEMBER_W'(rank_add[m]);
    end
    for (int g = 0; g < GROUPS; g++) begin
      count_sum[g] = group_count[g] + 7'(count_add[g]);
    end
  end

  // The snapshot and the next table load only at a publish, behind one gate
  // for each quarter of the members, so that no gate drives more than one
  // short spine. sweep_publish is high throughout reset, so the gates are
  // open then.
  localparam int PUBLISH_PARTS = 4;
  localparam int PART_MEMBERS  = MEMBERS / PUBLISH_PARTS;

  for (genvar p = 0; p < PUBLISH_PARTS; p++) begin : g_publish
    logic publish_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (sweep_publish),
      .test_enable (scan_en),
      .gclk        (publish_clock)
    );

    for (genvar k = 0; k < PART_MEMBERS; k++) begin : g_member
      localparam int m = p * PART_MEMBERS + k;

      logic                snap_carrying_q;
      logic [1:0]          snap_code_q;
      logic [GROUP_W-1:0]  snap_group_q;
      logic [5:0]          snap_sq_q;
      logic                next_carrying_q;
      logic [GROUP_W-1:0]  next_group_q;
      logic [5:0]          next_sq_q;
      logic [1:0]          next_code_q;
      logic [MEMBER_W-1:0] next_rank_q;

      always_ff @(posedge publish_clock or negedge rst_n) begin
        if (!rst_n) begin
          snap_carrying_q <= 1'b0;
          snap_code_q     <= '0;
          snap_group_q    <= '0;
          snap_sq_q       <= '0;
          next_carrying_q <= 1'b0;
          next_group_q    <= '0;
          next_sq_q       <= '0;
          next_code_q     <= '0;
          next_rank_q     <= '0;
        end
        else begin
          next_carrying_q <= snap_carrying_q;
          next_group_q    <= snap_group_q;
          next_sq_q       <= snap_sq_q;
          next_code_q     <= snap_code_q;
          next_rank_q     <= rank_sum[m];
          snap_carrying_q <= live_carrying[m];
          snap_code_q     <= live_code[m];
          snap_group_q    <= cfg_member_group[m];
          snap_sq_q       <= sq[m];
        end
      end

      assign snap_carrying[m] = snap_carrying_q;
      assign snap_code[m]     = snap_code_q;
      assign snap_group[m]    = snap_group_q;
      assign snap_sq[m]       = snap_sq_q;
      assign next_carrying[m] = next_carrying_q;
      assign next_group[m]    = next_group_q;
      assign next_sq[m]       = next_sq_q;
      assign next_code[m]     = next_code_q;
      assign next_rank[m]     = next_rank_q;

      // The aligner reads the next table only at ranks 0 and 1 (a cursor
      // that has just entered a multiframe stands at rank 0), so only these
      // two flags of the rank leave the unit.
      assign next_rank_zero[m] = (next_rank_q == MEMBER_W'(0));
      assign next_rank_one[m]  = (next_rank_q == MEMBER_W'(1));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_count  <= '0;
      group_count <= '0;
      next_count  <= '0;
    end
    else if (sweep_publish) begin
      next_count  <= count_sum;
      rank_count  <= '0;
      group_count <= '0;
    end
    else begin
      rank_count  <= rank_sum;
      group_count <= count_sum;
    end
  end

  // ==========================================================================
  // Groups without an accepted member
  // ==========================================================================
  // A group none of whose members was accepted when the sweep passed it is
  // flagged for one cycle at the publish, and the aligner clears its
  // reference.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_seen   <= '0;
      group_vacant <= '0;
    end
    else if (sweep_publish) begin
      group_seen   <= '0;
      group_vacant <= ~(group_seen | seen_add);
    end
    else begin
      group_seen   <= group_seen | seen_add;
      group_vacant <= '0;
    end
  end

  // ==========================================================================
  // Words not yet in the next table
  // ==========================================================================
  // A word enters the snapshot at the next publish and the next table at the
  // one after, up to 133 cycles after it arrives. Its group is marked stale
  // until then, and the aligner holds the group's table change meanwhile.
  logic [GROUPS-1:0] word_arrives;
  logic [GROUPS-1:0] word_waiting;
  logic [GROUPS-1:0] word_sweeping;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      word_arrives[g] = word_valid && (cfg_member_group[word_member] == GROUP_W'(g));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_waiting  <= '0;
      word_sweeping <= '0;
    end
    else if (sweep_publish) begin
      word_waiting  <= word_arrives;
      word_sweeping <= word_waiting;
    end
    else begin
      word_waiting  <= word_waiting | word_arrives;
    end
  end

  assign next_stale = word_waiting | word_sweeping;

  // ==========================================================================
  // Current table
  // ==========================================================================
  // table_change arrives late from the aligner, while table_change_group
  // comes from a register. Everything that needs only the group is formed
  // ahead, and table_change just enables the load.
  logic [MEMBERS-1:0][5:0] current_sq;
  logic [MEMBERS-1:0][1:0] current_code;
  logic [SELECT_W-1:0]     change_select;
  logic [MEMBERS-1:0]      takes;
  logic [MEMBERS-1:0]      leaves;

  assign change_select = table_change_group[SELECT_W-1:0];

  always_comb begin
    for (int m = 0; m < MEMBERS; m++) begin
      takes[m]  = (next_group[m] == table_change_group);
      leaves[m] = (current_group[m] == table_change_group);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_carrying <= '0;
      current_group    <= '0;
      current_rank     <= '0;
      current_sq       <= '0;
      current_code     <= '0;
    end
    else if (table_change) begin
      for (int m = 0; m < MEMBERS; m++) begin
        if (takes[m]) begin
          current_carrying[m] <= next_carrying[m];
          current_group[m]    <= next_group[m];
          current_rank[m]     <= next_rank[m];
          current_sq[m]       <= next_sq[m];
          current_code[m]     <= next_code[m];
        end
        else if (leaves[m]) begin
          current_carrying[m] <= 1'b0;
          current_code[m]     <= CODE_NONE;
        end
      end
    end
  end

  // ==========================================================================
  // RS-Ack
  // ==========================================================================
  // The decision is taken from the tables alone, in two stages. In the
  // cycle of the change each member is judged against the changing group,
  // as it stands before the change, and the results are reduced to eight
  // partial terms. One cycle later the terms are joined and RS-Ack toggles.
  // A member counts for its current group and for its next group. A
  // disabled group loses its current table, whose entries then count as
  // empty.
  localparam int PARTS     = 8;
  localparam int PART_SIZE   = MEMBERS / PARTS;

  logic [MEMBERS-1:0]      kept_differs;
  logic [MEMBERS-1:0]      lost_differs;
  logic                    change_enabled;
  logic                    change_lost;
  logic [PARTS-1:0]        kept_part;
  logic [PARTS-1:0]        lost_part;

  logic                    decide_valid;
  logic [SELECT_W-1:0]     decide_select;
  logic                    decide_lost;
  logic [PARTS-1:0]        decide_kept_part;
  logic [PARTS-1:0]        decide_lost_part;
  logic                    decide_differs;

  logic [GROUPS-1:0]       table_lost;
  logic [GROUPS-1:0]       rs_ack;

  // member terms against the changing group
  always_comb begin
    for (int m = 0; m < MEMBERS; m++) begin
      logic same_group;
      logic before_in;
      logic after_in;
      logic both_differ;
      same_group      = (current_group[m] == next_group[m]);
      before_in       = (current_code[m] != CODE_NONE);
      after_in        = (next_code[m] != CODE_NONE);
      both_differ     = (before_in || after_in) && ((current_code[m] != next_code[m]) || (current_sq[m] != next_sq[m]));
      kept_differs[m] = (leaves[m] && (same_group ? both_differ : before_in)) || (takes[m] && !same_group && after_in);
      lost_differs[m] = takes[m] && after_in;
    end
    for (int p = 0; p < PARTS; p++) begin
      kept_part[p] = |kept_differs[p*PART_SIZE +: PART_SIZE];
      lost_part[p] = |lost_differs[p*PART_SIZE +: PART_SIZE];
    end
  end

  always_comb begin
    change_enabled = 1'b0;
    change_lost    = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      if (change_select == SELECT_W'(g)) begin
        change_enabled = cfg_group_enable[g];
        change_lost    = table_lost[g];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid     <= 1'b0;
      decide_select    <= '0;
      decide_lost      <= 1'b0;
      decide_kept_part <= '0;
      decide_lost_part <= '0;
    end
    else begin
      decide_valid     <= table_change && change_enabled;
      decide_select    <= change_select;
      decide_lost      <= change_lost;
      decide_kept_part <= kept_part;
      decide_lost_part <= lost_part;
    end
  end

  assign decide_differs = decide_lost ? |decide_lost_part : |decide_kept_part;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_count <= '0;
      table_lost    <= '0;
      rs_ack        <= '0;
    end
    else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (!cfg_group_enable[g]) begin
          current_count[g] <= '0;
          table_lost[g]    <= 1'b1;
        end
        else if (table_change && (change_select == SELECT_W'(g))) begin
          current_count[g] <= next_count[g];
          table_lost[g]    <= 1'b0;
        end
        if (decide_valid && decide_differs && (decide_select == SELECT_W'(g))) begin
          rs_ack[g] <= !rs_ack[g];
        end
      end
    end
  end

  assign lcas_rs_ack = rs_ack;

  // ==========================================================================
  // Status read port
  // ==========================================================================
  // The register bank reads one member and one group at a time, by the low
  // bits of its held address. The select sits here beside the tables, so
  // only the index and one register's fields travel to the bank. The fields
  // are data only, loaded every cycle, so they have no reset.
  logic       group_rs_ack;
  logic [6:0] group_carrying_count;

  always_comb begin
    group_rs_ack         = 1'b0;
    group_carrying_count = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (status_index[GROUP_W-1:0] == GROUP_W'(g)) begin
        group_rs_ack         = rs_ack[g];
        group_carrying_count = current_count[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    status_member_enable  <= cfg_member_enable[status_index];
    status_member_group   <= cfg_member_group[status_index];
    status_carrying       <= current_carrying[status_index] && accepted[status_index];
    status_ctrl           <= ctrl[status_index];
    status_sq             <= sq[status_index];
    status_mst            <= lcas_mst[status_index];
    status_rs_ack         <= group_rs_ack;
    status_carrying_count <= group_carrying_count;
  end

endmodule
