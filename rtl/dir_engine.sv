// Engine partition: transient-transaction table and remote-request proxy. The table compares every bank lookup
// with all entries and grants free indices to the banks. The proxy runs each entry's back-invalidates, link request
// and replay, and answers merged snoops. Entries hold only state. Each of the two output channels picks an entry,
// reads the fields that its messages need through one read port, which it shares with the check of an incoming
// message, and forms the message once, in front of its port register. The ports carry only the fields that vary, and
// the top adds the rest.
//
// The engine has no clock gates. The entries' fields load through enables, because the gated clocks of their many
// small groups came out of the tree up to 90 ps apart, the location-ordered scan chains then needed hold buffers on
// most hops, and the gated clock nets crossed the middle of the block, where horizontal tracks run short.
module dir_engine
  import dir_pkg::*;
#(
  parameter int TABLE_DEPTH = DEFAULT_TABLE_DEPTH,
  parameter int SCAN_CHAINS = 5
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // table ports, one per bank
  input  logic [3:0]                   tbl_lookup_valid,
  input  logic [4*LOCAL_ADDR_BITS-1:0] tbl_lookup_addr,
  output logic [3:0]                   tbl_match_hit,
  output logic [4*INDEX_BITS-1:0]      tbl_match_index,
  output logic [7:0]                   tbl_match_kind,
  output logic [3:0]                   tbl_match_mark,
  output logic [3:0]                   tbl_grant_valid,
  output logic [4*INDEX_BITS-1:0]      tbl_grant_index,
  input  logic [3:0]                   tbl_alloc0_valid,
  input  logic [4*INDEX_BITS-1:0]      tbl_alloc0_index,
  input  logic [7:0]                   tbl_alloc0_kind,
  input  logic [4*LOCAL_ADDR_BITS-1:0] tbl_alloc0_addr,
  input  logic [3:0]                   tbl_alloc1_valid,
  input  logic [4*INDEX_BITS-1:0]      tbl_alloc1_index,
  input  logic [4*LINE_TAG_BITS-1:0]   tbl_alloc1_tag,
  input  logic [3:0]                   tbl_retire_valid,
  input  logic [4*INDEX_BITS-1:0]      tbl_retire_index,

  // bank commands, merged by the crossbar
  input  logic                         prx_cmd_valid,
  input  logic [2:0]                   prx_cmd_opcode,
  input  logic [5:0]                   prx_cmd_node,
  input  logic [1:0]                   prx_cmd_socket,
  input  logic [9:0]                   prx_cmd_tag,
  input  logic [SLICE_LINE_BITS-1:0]   prx_cmd_line,
  input  logic [2:0]                   prx_cmd_aux,
  input  logic [INDEX_BITS-1:0]        prx_cmd_entry_a,
  input  logic [INDEX_BITS-1:0]        prx_cmd_entry_b,
  input  logic [3:0]                   prx_cmd_inv_mask,
  input  logic [3:0]                   prx_cmd_victim_mask,

  // INV_ACK from the local fabric
  input  logic                         prx_lf_in_valid,
  input  logic [1:0]                   prx_lf_in_socket,
  input  logic [9:0]                   prx_lf_in_tag,
  input  logic [SLICE_LINE_BITS-1:0]   prx_lf_in_line,

  // fills and evict acks from the remote link
  input  logic                         prx_rl_in_valid,
  input  logic [1:0]                   prx_rl_in_opcode,
  input  logic [9:0]                   prx_rl_in_tag,
  input  logic [SLICE_LINE_BITS-1:0]   prx_rl_in_line,

  // back-invalidates to the local fabric
  output logic                         prx_lf_out_valid,
  output logic [1:0]                   prx_lf_out_socket,
  output logic [INDEX_BITS-1:0]        prx_lf_out_index,
  output logic [SLICE_LINE_BITS-1:0]   prx_lf_out_line,
  input  logic                         prx_lf_out_credit,

  // link reads and link evicts
  output logic                         prx_rl_req_valid,
  output logic                         prx_rl_req_evict,
  output logic [1:0]                   prx_rl_req_socket,
  output logic [INDEX_BITS-1:0]        prx_rl_req_index,
  output logic [SLICE_LINE_BITS-1:0]   prx_rl_req_line,
  output logic                         prx_rl_req_flag,
  input  logic                         prx_rl_req_credit,

  // snoop acks of merged snoops
  output logic                         prx_rl_ack_valid,
  output logic [5:0]                   prx_rl_ack_node,
  output logic [9:0]                   prx_rl_ack_tag,
  output logic [SLICE_LINE_BITS-1:0]   prx_rl_ack_line,
  input  logic                         prx_rl_ack_credit,

  // replays to the banks
  output logic                         prx_rp_valid,
  output logic [2:0]                   prx_rp_opcode,
  output logic [5:0]                   prx_rp_node,
  output logic [1:0]                   prx_rp_socket,
  output logic [9:0]                   prx_rp_tag,
  output logic [SLICE_LINE_BITS-1:0]   prx_rp_line,
  output logic                         prx_rp_answer,
  output logic [INDEX_BITS-1:0]        prx_rp_index,
  input  logic [3:0]                   prx_rp_credit,

  // status
  output logic [INDEX_BITS-1:0]        csr_occupancy,
  output logic [1:0]                   err_unexpected,

  // scan
  input  logic                         scan_en,
  input  logic                         scan_mode,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  localparam int ENTRIES = TABLE_DEPTH;
  localparam int LOCAL_BITS = 41 + SLICE_LINE_BITS;
  localparam int REMOTE_BITS = 21 + SLICE_LINE_BITS;

  // Late merges come only from a home outside the specification's assumption (section Proxy), so two are held.
  localparam int LATE_ANSWERS = 2;

  logic                                    reset_n;

  logic [ENTRIES-1:0]                      entry_valid;
  logic [ENTRIES-1:0][1:0]                 entry_bank;
  logic [ENTRIES-1:0][LOCAL_ADDR_BITS-1:0] entry_addr;
  logic [ENTRIES-1:0]                      entry_written;
  logic [ENTRIES-1:0]                      entry_first;
  logic [ENTRIES-1:0]                      entry_retired;
  logic [3:0][LINE_SET_BITS-1:0]           write_set;
  logic [3:0][LINE_TAG_BITS-1:0]           write_tag0;
  logic [3:0][LINE_TAG_BITS-1:0]           write_tag1;
  logic [3:0][1:0]                         consumed;

  logic [ENTRIES-1:0]                      init;
  logic [ENTRIES-1:0]                      init_victim;
  logic [ENTRIES-1:0]                      merge;
  logic [ENTRIES-1:0]                      defer;
  logic [3:0]                              command_opcode;
  logic [5:0]                              command_node;
  logic [1:0]                              command_socket;
  logic [9:0]                              command_tag;
  logic [2:0]                              command_aux;
  logic [3:0]                              command_inv_mask;
  logic [3:0]                              command_victim_mask;
  logic                                    direct_ack_request;
  logic [5:0]                              direct_ack_node;
  logic [9:0]                              direct_ack_tag;
  logic [SLICE_LINE_BITS-1:0]              direct_ack_line;
  logic                                    command_unexpected;

  logic [ENTRIES-1:0]                      fill_offer;
  logic [ENTRIES-1:0]                      fill_accept;
  logic                                    fill_exclusive;
  logic [ENTRIES-1:0]                      evict_ack_accept;
  logic [ENTRIES-1:0]                      inv_ack_accept;
  logic                                    rl_unexpected;
  logic                                    lf_unexpected;

  logic [ENTRIES-1:0]                      waits_fill;
  logic [ENTRIES-1:0]                      waits_evict_ack;
  logic [ENTRIES-1:0]                      waits_inv_ack;
  logic [ENTRIES-1:0][1:0]                 inv_socket;
  logic [ENTRIES-1:0]                      merge_live;
  logic [ENTRIES-1:0]                      snoop_free;
  logic [ENTRIES-1:0]                      defer_ready;
  logic [ENTRIES-1:0]                      is_snoop;

  logic [ENTRIES-1:0]                      inv_request;
  logic [ENTRIES-1:0]                      inv_grant;
  logic [ENTRIES-1:0]                      link_request;
  logic [ENTRIES-1:0]                      link_grant;
  logic [ENTRIES-1:0]                      ack_request;
  logic [ENTRIES-1:0]                      ack_grant;
  logic                                    direct_ack_sent;
  logic [ENTRIES-1:0]                      replay_wanted;
  logic [ENTRIES-1:0]                      replay_issue;

  logic [ENTRIES-1:0][1:0]                 role;
  logic [ENTRIES-1:0]                      flag;
  logic [ENTRIES-1:0][5:0]                 node;
  logic [ENTRIES-1:0][1:0]                 socket;
  logic [ENTRIES-1:0][9:0]                 tag;
  logic [ENTRIES-1:0][5:0]                 snoop_node;
  logic [ENTRIES-1:0][9:0]                 snoop_tag;
  logic [ENTRIES-1:0]                      snoop_shared;
  logic [ENTRIES-1:0]                      exclusive;
  logic [ENTRIES-1:0]                      defer_replayed;
  logic [ENTRIES-1:0][SLICE_LINE_BITS-1:0] line;
  logic [ENTRIES-1:0][LOCAL_BITS-1:0]      local_fields;
  logic [ENTRIES-1:0][REMOTE_BITS-1:0]     remote_fields;

  // read ports
  logic [ENTRIES-1:0]                      rl_select;
  logic [SLICE_LINE_BITS-1:0]              rl_entry_line;
  logic                                    lf_check_next;
  logic [ENTRIES-1:0]                      lf_check_select;
  logic                                    command_check_next;
  logic [ENTRIES-1:0]                      command_check_select;
  logic [ENTRIES-1:0]                      local_select;
  logic [LOCAL_BITS-1:0]                   local_selected;
  logic [ENTRIES-1:0]                      remote_select;
  logic [REMOTE_BITS-1:0]                  remote_selected;

  // output channels
  logic                                    local_sent;
  logic                                    local_sent_replay;
  logic [INDEX_BITS-1:0]                   local_sent_index;
  logic [ENTRIES-1:0]                      local_sent_select;
  logic                                    remote_sent;
  logic                                    remote_sent_ack;
  logic                                    remote_sent_direct;
  logic [INDEX_BITS-1:0]                   remote_sent_index;
  logic [ENTRIES-1:0]                      remote_sent_select;

  logic [1:0]                              local_inv_socket;
  logic [1:0]                              local_role;
  logic                                    local_exclusive;
  logic                                    local_deferred;
  logic                                    local_shared;
  logic [5:0]                              local_node;
  logic [1:0]                              local_socket;
  logic [9:0]                              local_tag;
  logic [5:0]                              local_snoop_node;
  logic [9:0]                              local_snoop_tag;
  logic [SLICE_LINE_BITS-1:0]              local_line;
  logic [2:0]                              replay_opcode_new;
  logic [5:0]                              replay_node_new;
  logic [1:0]                              replay_socket_new;
  logic [9:0]                              replay_tag_new;

  logic [1:0]                              remote_role;
  logic [1:0]                              remote_socket;
  logic                                    remote_flag;
  logic [5:0]                              remote_snoop_node;
  logic [9:0]                              remote_snoop_tag;
  logic [SLICE_LINE_BITS-1:0]              remote_line;

  // reset register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // table, grants and occupancy
  dir_engine_table #(.ENTRIES(ENTRIES)) u_table (
    .clk           (clk),
    .reset_n       (reset_n),
    .lookup_valid  (tbl_lookup_valid),
    .lookup_addr   (tbl_lookup_addr),
    .match_hit     (tbl_match_hit),
    .match_index   (tbl_match_index),
    .match_kind    (tbl_match_kind),
    .match_mark    (tbl_match_mark),
    .alloc0_valid  (tbl_alloc0_valid),
    .alloc0_index  (tbl_alloc0_index),
    .alloc0_kind   (tbl_alloc0_kind),
    .alloc0_addr   (tbl_alloc0_addr),
    .alloc1_valid  (tbl_alloc1_valid),
    .alloc1_index  (tbl_alloc1_index),
    .alloc1_tag    (tbl_alloc1_tag),
    .retire_valid  (tbl_retire_valid),
    .retire_index  (tbl_retire_index),
    .fill_mark     (fill_accept),
    .entry_valid   (entry_valid),
    .entry_bank    (entry_bank),
    .entry_addr    (entry_addr),
    .entry_written (entry_written),
    .entry_first   (entry_first),
    .entry_retired (entry_retired),
    .write_set     (write_set),
    .write_tag0    (write_tag0),
    .write_tag1    (write_tag1),
    .consumed      (consumed)
  );

  dir_engine_grant #(.ENTRIES(ENTRIES)) u_grant (
    .clk           (clk),
    .reset_n       (reset_n),
    .entry_valid   (entry_valid),
    .entry_written (entry_written),
    .consumed      (consumed),
    .grant_valid   (tbl_grant_valid),
    .grant_index   (tbl_grant_index)
  );

  dir_engine_occupancy #(.ENTRIES(ENTRIES)) u_occupancy (
    .clk         (clk),
    .reset_n     (reset_n),
    .entry_valid (entry_valid),
    .occupancy   (csr_occupancy)
  );

  // bank commands and responses
  dir_engine_command #(
    .ENTRIES      (ENTRIES),
    .LATE_ANSWERS (LATE_ANSWERS)
  ) u_command (
    .clk                 (clk),
    .reset_n             (reset_n),
    .command_valid       (prx_cmd_valid),
    .command_opcode      ({1'b0, prx_cmd_opcode}),
    .command_node        (prx_cmd_node),
    .command_socket      (prx_cmd_socket),
    .command_tag         (prx_cmd_tag),
    .command_line        (prx_cmd_line),
    .command_aux         (prx_cmd_aux),
    .command_entry_a     (prx_cmd_entry_a),
    .command_entry_b     (prx_cmd_entry_b),
    .command_inv_mask    (prx_cmd_inv_mask),
    .command_victim_mask (prx_cmd_victim_mask),
    .check_next          (command_check_next),
    .check_select        (command_check_select),
    .check_line          (remote_selected[SLICE_LINE_BITS-1:0]),
    .entry_written       (entry_written),
    .entry_first         (entry_first),
    .write_set           (write_set),
    .write_tag0          (write_tag0),
    .write_tag1          (write_tag1),
    .entry_valid         (entry_valid),
    .merge_live          (merge_live),
    .snoop_free          (snoop_free),
    .defer_ready         (defer_ready),
    .is_snoop            (is_snoop),
    .init                (init),
    .init_victim         (init_victim),
    .merge               (merge),
    .defer               (defer),
    .opcode              (command_opcode),
    .node                (command_node),
    .socket              (command_socket),
    .tag                 (command_tag),
    .aux                 (command_aux),
    .inv_mask            (command_inv_mask),
    .victim_mask         (command_victim_mask),
    .direct_ack_request  (direct_ack_request),
    .direct_ack_node     (direct_ack_node),
    .direct_ack_tag      (direct_ack_tag),
    .direct_ack_line     (direct_ack_line),
    .direct_ack_sent     (direct_ack_sent),
    .unexpected          (command_unexpected)
  );

  dir_engine_response #(.ENTRIES(ENTRIES)) u_response (
    .clk              (clk),
    .reset_n          (reset_n),
    .lf_valid         (prx_lf_in_valid),
    .lf_socket        (prx_lf_in_socket),
    .lf_tag           (prx_lf_in_tag),
    .lf_line          (prx_lf_in_line),
    .rl_valid         (prx_rl_in_valid),
    .rl_opcode        (prx_rl_in_opcode),
    .rl_tag           (prx_rl_in_tag),
    .rl_line          (prx_rl_in_line),
    .rl_select        (rl_select),
    .rl_entry_line    (rl_entry_line),
    .lf_check_next    (lf_check_next),
    .lf_check_select  (lf_check_select),
    .lf_entry_line    (local_selected[SLICE_LINE_BITS-1:0]),
    .entry_written    (entry_written),
    .entry_first      (entry_first),
    .write_set        (write_set),
    .write_tag0       (write_tag0),
    .write_tag1       (write_tag1),
    .waits_fill       (waits_fill),
    .waits_evict_ack  (waits_evict_ack),
    .waits_inv_ack    (waits_inv_ack),
    .inv_socket       (inv_socket),
    .fill_offer       (fill_offer),
    .fill_accept      (fill_accept),
    .fill_exclusive   (fill_exclusive),
    .evict_ack_accept (evict_ack_accept),
    .inv_ack_accept   (inv_ack_accept),
    .rl_unexpected    (rl_unexpected),
    .lf_unexpected    (lf_unexpected)
  );

  dir_engine_unexpected u_unexpected (
    .clk     (clk),
    .reset_n (reset_n),
    .events  ({command_unexpected, lf_unexpected, rl_unexpected}),
    .count   (err_unexpected)
  );

  // proxy sequencers
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    dir_engine_entry u_entry (
      .clk                 (clk),
      .reset_n             (reset_n),
      .retire              (entry_retired[i]),
      .command_init        (init[i] | init_victim[i]),
      .command_victim      (init_victim[i]),
      .command_merge       (merge[i]),
      .command_defer       (defer[i]),
      .command_opcode      (command_opcode),
      .command_node        (command_node),
      .command_socket      (command_socket),
      .command_tag         (command_tag),
      .command_aux         (command_aux),
      .command_inv_mask    (command_inv_mask),
      .command_victim_mask (command_victim_mask),
      .fill_offer          (fill_offer[i]),
      .fill_accept         (fill_accept[i]),
      .fill_exclusive      (fill_exclusive),
      .evict_ack_accept    (evict_ack_accept[i]),
      .inv_ack_accept      (inv_ack_accept[i]),
      .inv_grant           (inv_grant[i]),
      .link_grant          (link_grant[i]),
      .ack_grant           (ack_grant[i]),
      .replay_issue        (replay_issue[i]),
      .waits_fill          (waits_fill[i]),
      .waits_evict_ack     (waits_evict_ack[i]),
      .waits_inv_ack       (waits_inv_ack[i]),
      .inv_socket          (inv_socket[i]),
      .merge_live          (merge_live[i]),
      .snoop_free          (snoop_free[i]),
      .defer_ready         (defer_ready[i]),
      .is_snoop            (is_snoop[i]),
      .inv_request         (inv_request[i]),
      .link_request        (link_request[i]),
      .ack_request         (ack_request[i]),
      .replay_wanted       (replay_wanted[i]),
      .role                (role[i]),
      .flag                (flag[i]),
      .node                (node[i]),
      .socket              (socket[i]),
      .tag                 (tag[i]),
      .snoop_node          (snoop_node[i]),
      .snoop_tag           (snoop_tag[i]),
      .snoop_shared        (snoop_shared[i]),
      .exclusive           (exclusive[i]),
      .defer_replayed      (defer_replayed[i])
    );

    // fields that each channel reads, the line lowest for the checks
    assign line[i] = {entry_addr[i], entry_bank[i]};
    assign local_fields[i] = {inv_socket[i], role[i], exclusive[i], defer_replayed[i], snoop_shared[i], node[i],
                              socket[i], tag[i], snoop_node[i], snoop_tag[i], line[i]};
    assign remote_fields[i] = {role[i], socket[i], flag[i], snoop_node[i], snoop_tag[i], line[i]};
  end

  // line of a fill or evict ack
  dir_engine_read #(
    .ENTRIES (ENTRIES),
    .WIDTH   (SLICE_LINE_BITS)
  ) u_rl_read (
    .select   (rl_select),
    .fields   (line),
    .selected (rl_entry_line)
  );

  // local channel: back-invalidates and replays, sharing its read with the INV_ACK check
  dir_engine_local #(.ENTRIES(ENTRIES)) u_local (
    .clk           (clk),
    .reset_n       (reset_n),
    .inv_request   (inv_request),
    .replay_wanted (replay_wanted),
    .entry_bank    (entry_bank),
    .hold          (lf_check_next),
    .lf_credit     (prx_lf_out_credit),
    .replay_credit (prx_rp_credit),
    .inv_grant     (inv_grant),
    .replay_issue  (replay_issue),
    .sent          (local_sent),
    .sent_replay   (local_sent_replay),
    .sent_index    (local_sent_index),
    .sent_select   (local_sent_select)
  );

  assign local_select = local_sent_select | lf_check_select;

  dir_engine_read #(
    .ENTRIES (ENTRIES),
    .WIDTH   (LOCAL_BITS)
  ) u_local_read (
    .select   (local_select),
    .fields   (local_fields),
    .selected (local_selected)
  );

  assign {local_inv_socket, local_role, local_exclusive, local_deferred, local_shared, local_node, local_socket,
          local_tag, local_snoop_node, local_snoop_tag, local_line} = local_selected;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prx_lf_out_valid <= 1'b0;
      prx_rp_valid <= 1'b0;
    end else begin
      prx_lf_out_valid <= local_sent & ~local_sent_replay;
      prx_rp_valid <= local_sent & local_sent_replay;
    end
  end

  // The entry has recorded the socket on the grant of its back-invalidate.
  always_ff @(posedge clk) begin
    if (local_sent & ~local_sent_replay) begin
      prx_lf_out_socket <= local_inv_socket;
      prx_lf_out_index <= local_sent_index;
      prx_lf_out_line <= local_line;
    end
  end

  // A read entry's second replay is its deferred snoop, which the entry marks as sent on the grant.
  always_comb begin
    replay_opcode_new = OP_RP_SNOOP[2:0];
    replay_node_new = local_node;
    replay_socket_new = '0;
    replay_tag_new = local_tag;
    case (local_role)
      ROLE_READ: begin
        if (~local_deferred) begin
          replay_opcode_new = local_exclusive ? OP_RP_FILL_EXC[2:0] : OP_RP_FILL_SHD[2:0];
          replay_node_new = '0;
          replay_socket_new = local_socket;
        end else begin
          replay_opcode_new = local_shared ? OP_RP_SNP_SHD[2:0] : OP_RP_SNP_INV[2:0];
          replay_node_new = local_snoop_node;
          replay_tag_new = local_snoop_tag;
        end
      end
      ROLE_VICTIM: begin
        replay_opcode_new = OP_RP_EVICT[2:0];
        replay_node_new = '0;
        replay_tag_new = '0;
      end
      ROLE_LOCAL: begin
        replay_opcode_new = OP_RP_EVICT[2:0];
        replay_node_new = '0;
        replay_socket_new = local_socket;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (local_sent & local_sent_replay) begin
      prx_rp_opcode <= replay_opcode_new;
      prx_rp_node <= replay_node_new;
      prx_rp_socket <= replay_socket_new;
      prx_rp_tag <= replay_tag_new;
      prx_rp_line <= local_line;
      prx_rp_answer <= local_role == ROLE_LOCAL;
      prx_rp_index <= local_sent_index;
    end
  end

  // remote channel: link requests and snoop acks, sharing its read with the command check
  dir_engine_remote #(.ENTRIES(ENTRIES)) u_remote (
    .clk            (clk),
    .reset_n        (reset_n),
    .link_request   (link_request),
    .ack_request    (ack_request),
    .direct_request (direct_ack_request),
    .hold           (command_check_next),
    .request_credit (prx_rl_req_credit),
    .ack_credit     (prx_rl_ack_credit),
    .link_grant     (link_grant),
    .ack_grant      (ack_grant),
    .sent           (remote_sent),
    .sent_ack       (remote_sent_ack),
    .sent_direct    (remote_sent_direct),
    .sent_index     (remote_sent_index),
    .sent_select    (remote_sent_select)
  );

  assign remote_select = remote_sent_select | command_check_select;
  assign direct_ack_sent = remote_sent & remote_sent_direct;

  dir_engine_read #(
    .ENTRIES (ENTRIES),
    .WIDTH   (REMOTE_BITS)
  ) u_remote_read (
    .select   (remote_select),
    .fields   (remote_fields),
    .selected (remote_selected)
  );

  assign {remote_role, remote_socket, remote_flag, remote_snoop_node, remote_snoop_tag, remote_line} = remote_selected;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prx_rl_req_valid <= 1'b0;
      prx_rl_ack_valid <= 1'b0;
    end else begin
      prx_rl_req_valid <= remote_sent & ~remote_sent_ack;
      prx_rl_ack_valid <= remote_sent & remote_sent_ack;
    end
  end

  // A link read names the requesting socket, a link evict none.
  always_ff @(posedge clk) begin
    if (remote_sent & ~remote_sent_ack) begin
      prx_rl_req_evict <= remote_role != ROLE_READ;
      prx_rl_req_socket <= remote_socket & {2{remote_role == ROLE_READ}};
      prx_rl_req_index <= remote_sent_index;
      prx_rl_req_line <= remote_line;
      prx_rl_req_flag <= remote_flag;
    end
  end

  // The answer to a late merge comes from the command's own fields.
  always_ff @(posedge clk) begin
    if (remote_sent & remote_sent_ack) begin
      prx_rl_ack_node <= remote_sent_direct ? direct_ack_node : remote_snoop_node;
      prx_rl_ack_tag <= remote_sent_direct ? direct_ack_tag : remote_snoop_tag;
      prx_rl_ack_line <= remote_sent_direct ? direct_ack_line : remote_line;
    end
  end

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
