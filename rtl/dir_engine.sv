// Engine partition: transient-transaction table and remote-request proxy. The table compares every bank lookup
// with all entries and grants free indices to the banks. The proxy runs each entry's back-invalidates, link request
// and replay, and answers merged snoops. Entries hold only state: each output channel picks an entry, reads the fields
// that its message needs and forms the message once, in front of its port register. The ports carry only the fields
// that vary, and the top adds the rest.
module dir_engine
  import dir_pkg::*;
#(
  parameter int TABLE_DEPTH = DEFAULT_TABLE_DEPTH,
  parameter int SCAN_CHAINS = 4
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
  output logic                         err_unexpected,

  // scan
  input  logic                         scan_en,
  input  logic                         scan_mode,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  localparam int ENTRIES = TABLE_DEPTH;
  localparam int INV_BITS = 2 + SLICE_LINE_BITS;
  localparam int LINK_BITS = 5 + SLICE_LINE_BITS;
  localparam int ACK_BITS = 16 + SLICE_LINE_BITS;
  localparam int REPLAY_BITS = 39 + SLICE_LINE_BITS;

  logic                                    reset_n;

  logic [ENTRIES-1:0]                      entry_valid;
  logic [ENTRIES-1:0][1:0]                 entry_bank;
  logic [ENTRIES-1:0][LOCAL_ADDR_BITS-1:0] entry_addr;
  logic [ENTRIES-1:0]                      entry_written;
  logic [ENTRIES-1:0]                      entry_retired;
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
  logic [ENTRIES:0]                        ack_grant;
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

  logic [ENTRIES-1:0][INV_BITS-1:0]        inv_fields;
  logic [ENTRIES-1:0][LINK_BITS-1:0]       link_fields;
  logic [ENTRIES:0][ACK_BITS-1:0]          ack_fields;
  logic [ENTRIES-1:0][REPLAY_BITS-1:0]     replay_fields;

  logic                                    inv_sent;
  logic [INDEX_BITS-1:0]                   inv_index;
  logic [INV_BITS-1:0]                     inv_selected;
  logic                                    link_sent;
  logic [INDEX_BITS-1:0]                   link_index;
  logic [LINK_BITS-1:0]                    link_selected;
  logic                                    ack_sent;
  logic [ACK_BITS-1:0]                     ack_selected;
  logic                                    replay_chosen;
  logic [INDEX_BITS-1:0]                   replay_index;
  logic [REPLAY_BITS-1:0]                  replay_selected;

  logic [1:0]                              link_role;
  logic [1:0]                              link_socket;
  logic                                    link_flag;
  logic [SLICE_LINE_BITS-1:0]              link_line;

  logic [1:0]                              replay_role;
  logic                                    replay_exclusive;
  logic                                    replay_deferred;
  logic                                    replay_shared;
  logic [5:0]                              replay_node;
  logic [1:0]                              replay_socket;
  logic [9:0]                              replay_tag;
  logic [5:0]                              replay_snoop_node;
  logic [9:0]                              replay_snoop_tag;
  logic [SLICE_LINE_BITS-1:0]              replay_line;
  logic [2:0]                              replay_opcode_new;
  logic [5:0]                              replay_node_new;
  logic [1:0]                              replay_socket_new;
  logic [9:0]                              replay_tag_new;

  // reset register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // table, grants and occupancy
  dir_engine_table #(.ENTRIES(ENTRIES)) u_table (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_mode     (scan_mode),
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
    .entry_retired (entry_retired),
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
  dir_engine_command #(.ENTRIES(ENTRIES)) u_command (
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
    .entry_valid         (entry_valid),
    .entry_bank          (entry_bank),
    .entry_addr          (entry_addr),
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
    .direct_ack_grant    (ack_grant[ENTRIES]),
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
    .entry_bank       (entry_bank),
    .entry_addr       (entry_addr),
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
    .pulse   (err_unexpected)
  );

  // proxy sequencers
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    dir_engine_entry u_entry (
      .clk                 (clk),
      .reset_n             (reset_n),
      .scan_mode           (scan_mode),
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

    // fields that each channel reads
    assign line[i] = {entry_addr[i], entry_bank[i]};
    assign inv_fields[i] = {inv_socket[i], line[i]};
    assign link_fields[i] = {role[i], socket[i], flag[i], line[i]};
    assign ack_fields[i] = {snoop_node[i], snoop_tag[i], line[i]};
    assign replay_fields[i] = {role[i], exclusive[i], defer_replayed[i], snoop_shared[i], node[i], socket[i], tag[i],
                               snoop_node[i], snoop_tag[i], line[i]};
  end

  // the late-merge answer is the snoop acknowledge channel's last requester
  assign ack_fields[ENTRIES] = {direct_ack_node, direct_ack_tag, direct_ack_line};

  // back-invalidates
  dir_engine_sender #(
    .REQUESTERS (ENTRIES),
    .FIELD_BITS (INV_BITS),
    .CREDITS    (2)
  ) u_inv_sender (
    .clk        (clk),
    .reset_n    (reset_n),
    .request    (inv_request),
    .fields     (inv_fields),
    .credit     (prx_lf_out_credit),
    .grant      (inv_grant),
    .sent       (inv_sent),
    .sent_index (inv_index),
    .selected   (inv_selected)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prx_lf_out_valid <= 1'b0;
    end else begin
      prx_lf_out_valid <= inv_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (inv_sent) begin
      prx_lf_out_index <= inv_index;
      {prx_lf_out_socket, prx_lf_out_line} <= inv_selected;
    end
  end

  // link reads and link evicts
  dir_engine_sender #(
    .REQUESTERS (ENTRIES),
    .FIELD_BITS (LINK_BITS),
    .CREDITS    (2)
  ) u_link_sender (
    .clk        (clk),
    .reset_n    (reset_n),
    .request    (link_request),
    .fields     (link_fields),
    .credit     (prx_rl_req_credit),
    .grant      (link_grant),
    .sent       (link_sent),
    .sent_index (link_index),
    .selected   (link_selected)
  );

  assign {link_role, link_socket, link_flag, link_line} = link_selected;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prx_rl_req_valid <= 1'b0;
    end else begin
      prx_rl_req_valid <= link_sent;
    end
  end

  // A link read names the requesting socket, a link evict none.
  always_ff @(posedge clk) begin
    if (link_sent) begin
      prx_rl_req_evict <= link_role != ROLE_READ;
      prx_rl_req_socket <= link_socket & {2{link_role == ROLE_READ}};
      prx_rl_req_index <= link_index;
      prx_rl_req_line <= link_line;
      prx_rl_req_flag <= link_flag;
    end
  end

  // snoop acks of merged snoops
  dir_engine_sender #(
    .REQUESTERS (ENTRIES + 1),
    .FIELD_BITS (ACK_BITS),
    .CREDITS    (2)
  ) u_ack_sender (
    .clk        (clk),
    .reset_n    (reset_n),
    .request    ({direct_ack_request, ack_request}),
    .fields     (ack_fields),
    .credit     (prx_rl_ack_credit),
    .grant      (ack_grant),
    .sent       (ack_sent),
    .sent_index (),
    .selected   (ack_selected)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prx_rl_ack_valid <= 1'b0;
    end else begin
      prx_rl_ack_valid <= ack_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_sent) begin
      {prx_rl_ack_node, prx_rl_ack_tag, prx_rl_ack_line} <= ack_selected;
    end
  end

  // replays
  dir_engine_replay #(
    .ENTRIES    (ENTRIES),
    .FIELD_BITS (REPLAY_BITS)
  ) u_replay (
    .clk          (clk),
    .reset_n      (reset_n),
    .wanted       (replay_wanted),
    .entry_bank   (entry_bank),
    .fields       (replay_fields),
    .credit       (prx_rp_credit),
    .issue        (replay_issue),
    .chosen       (replay_chosen),
    .chosen_index (replay_index),
    .selected     (replay_selected)
  );

  assign {replay_role, replay_exclusive, replay_deferred, replay_shared, replay_node, replay_socket, replay_tag,
          replay_snoop_node, replay_snoop_tag, replay_line} = replay_selected;

  // A read entry's second replay is its deferred snoop, which the entry marks as sent on the grant.
  always_comb begin
    replay_opcode_new = OP_RP_SNOOP[2:0];
    replay_node_new = replay_node;
    replay_socket_new = '0;
    replay_tag_new = replay_tag;
    case (replay_role)
      ROLE_READ: begin
        if (~replay_deferred) begin
          replay_opcode_new = replay_exclusive ? OP_RP_FILL_EXC[2:0] : OP_RP_FILL_SHD[2:0];
          replay_node_new = '0;
          replay_socket_new = replay_socket;
        end else begin
          replay_opcode_new = replay_shared ? OP_RP_SNP_SHD[2:0] : OP_RP_SNP_INV[2:0];
          replay_node_new = replay_snoop_node;
          replay_tag_new = replay_snoop_tag;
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
        replay_socket_new = replay_socket;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prx_rp_valid <= 1'b0;
    end else begin
      prx_rp_valid <= replay_chosen;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_chosen) begin
      prx_rp_opcode <= replay_opcode_new;
      prx_rp_node <= replay_node_new;
      prx_rp_socket <= replay_socket_new;
      prx_rp_tag <= replay_tag_new;
      prx_rp_line <= replay_line;
      prx_rp_answer <= replay_role == ROLE_LOCAL;
      prx_rp_index <= replay_index;
    end
  end

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
