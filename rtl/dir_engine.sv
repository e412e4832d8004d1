// Engine partition: transient-transaction table and remote-request proxy. The table compares every bank lookup
// with all entries and grants free indices to the banks. The proxy runs each entry's back-invalidates, link request
// and replay, and answers merged snoops.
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
  input  logic [4*LOCAL_ADDR_BITS-1:0] tbl_alloc1_addr,
  input  logic [3:0]                   tbl_retire_valid,
  input  logic [4*INDEX_BITS-1:0]      tbl_retire_index,

  // bank commands, merged by the crossbar
  input  logic                         prx_cmd_valid,
  input  logic [CMD_BITS-1:0]          prx_cmd_msg,

  // responses from the ingress ports
  input  logic                         prx_lf_in_valid,
  input  logic [MSG_BITS-1:0]          prx_lf_in_msg,
  input  logic                         prx_rl_in_valid,
  input  logic [MSG_BITS-1:0]          prx_rl_in_msg,

  // egress ports
  output logic                         prx_lf_out_valid,
  output logic [MSG_BITS-1:0]          prx_lf_out_msg,
  input  logic                         prx_lf_out_credit,
  output logic                         prx_rl_req_valid,
  output logic [MSG_BITS-1:0]          prx_rl_req_msg,
  input  logic                         prx_rl_req_credit,
  output logic                         prx_rl_ack_valid,
  output logic [MSG_BITS-1:0]          prx_rl_ack_msg,
  input  logic                         prx_rl_ack_credit,

  // replays to the banks
  output logic                         prx_rp_valid,
  output logic [MSG_BITS-1:0]          prx_rp_msg,
  input  logic [3:0]                   prx_rp_credit,

  // configuration and status
  input  logic [5:0]                   csr_node_id,
  input  logic [3:0]                   csr_slice_id,
  output logic [INDEX_BITS-1:0]        csr_occupancy,
  output logic                         err_unexpected,

  // scan
  input  logic                         scan_en,
  input  logic                         scan_mode,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  localparam int ENTRIES = TABLE_DEPTH;

  logic                                    reset_n;
  logic [5:0]                              node_id;
  logic [3:0]                              slice_id;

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
  logic [MSG_BITS-1:0]                     direct_ack_payload;
  logic                                    command_touch_valid;
  logic [INDEX_BITS-1:0]                   command_touch_index;
  logic                                    command_unexpected;

  logic [ENTRIES-1:0]                      fill_offer;
  logic [ENTRIES-1:0]                      fill_accept;
  logic                                    fill_exclusive;
  logic [ENTRIES-1:0]                      evict_ack_accept;
  logic [ENTRIES-1:0]                      inv_ack_accept;
  logic                                    rl_touch_valid;
  logic [INDEX_BITS-1:0]                   rl_touch_index;
  logic                                    lf_touch_valid;
  logic [INDEX_BITS-1:0]                   lf_touch_index;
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
  logic [ENTRIES-1:0][MSG_BITS-1:0]        inv_payload;
  logic [ENTRIES-1:0]                      inv_grant;
  logic [ENTRIES-1:0]                      link_request;
  logic [ENTRIES-1:0][MSG_BITS-1:0]        link_payload;
  logic [ENTRIES-1:0]                      link_grant;
  logic [ENTRIES-1:0]                      ack_request;
  logic [ENTRIES-1:0][MSG_BITS-1:0]        ack_payload;
  logic [ENTRIES:0]                        ack_grant;
  logic [ENTRIES-1:0]                      replay_wanted;
  logic [ENTRIES-1:0]                      replay_stays;
  logic [ENTRIES-1:0][MSG_BITS-1:0]        replay_payload;
  logic [ENTRIES-1:0]                      replay_issue;

  logic                                    ack_sent;
  logic [INDEX_BITS-1:0]                   ack_sent_index;
  logic                                    ack_touch_valid;
  logic [MSG_BITS-1:0]                     inv_common;
  logic [MSG_BITS-1:0]                     link_common;
  logic [MSG_BITS-1:0]                     ack_common;
  logic [MSG_BITS-1:0]                     replay_common;

  // reset and configuration registers
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      node_id <= '0;
      slice_id <= '0;
    end else begin
      node_id <= csr_node_id;
      slice_id <= csr_slice_id;
    end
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
    .alloc1_addr   (tbl_alloc1_addr),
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
    .clk                (clk),
    .reset_n            (reset_n),
    .command_valid      (prx_cmd_valid),
    .command_msg        (prx_cmd_msg),
    .entry_valid        (entry_valid),
    .entry_bank         (entry_bank),
    .entry_addr         (entry_addr),
    .merge_live         (merge_live),
    .snoop_free         (snoop_free),
    .defer_ready        (defer_ready),
    .is_snoop           (is_snoop),
    .init               (init),
    .init_victim        (init_victim),
    .merge              (merge),
    .defer              (defer),
    .opcode             (command_opcode),
    .node               (command_node),
    .socket             (command_socket),
    .tag                (command_tag),
    .aux                (command_aux),
    .inv_mask           (command_inv_mask),
    .victim_mask        (command_victim_mask),
    .direct_ack_request (direct_ack_request),
    .direct_ack_payload (direct_ack_payload),
    .direct_ack_grant   (ack_grant[ENTRIES]),
    .touch_valid        (command_touch_valid),
    .touch_index        (command_touch_index),
    .unexpected         (command_unexpected)
  );

  dir_engine_response #(.ENTRIES(ENTRIES)) u_response (
    .clk              (clk),
    .reset_n          (reset_n),
    .lf_valid         (prx_lf_in_valid),
    .lf_msg           (prx_lf_in_msg),
    .rl_valid         (prx_rl_in_valid),
    .rl_msg           (prx_rl_in_msg),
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
    .rl_touch_valid   (rl_touch_valid),
    .rl_touch_index   (rl_touch_index),
    .lf_touch_valid   (lf_touch_valid),
    .lf_touch_index   (lf_touch_index),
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
    dir_engine_entry #(.INDEX(i)) u_entry (
      .clk                 (clk),
      .reset_n             (reset_n),
      .scan_mode           (scan_mode),
      .line_addr           (entry_addr[i]),
      .line_bank           (entry_bank[i]),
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
      .inv_payload         (inv_payload[i]),
      .link_request        (link_request[i]),
      .link_payload        (link_payload[i]),
      .ack_request         (ack_request[i]),
      .ack_payload         (ack_payload[i]),
      .replay_wanted       (replay_wanted[i]),
      .replay_stays        (replay_stays[i]),
      .replay_payload      (replay_payload[i])
    );
  end

  // fields shared by every message of a channel
  always_comb begin
    inv_common = '0;
    inv_common[OPCODE_LSB+:4] = OP_BACK_INV;
    inv_common[NODE_LSB+:6] = node_id;
    inv_common[ADDR_LSB+LINE_SLICE_LSB+:4] = slice_id;

    link_common = '0;
    link_common[OPCODE_LSB+:4] = OP_LINK_READ;
    link_common[NODE_LSB+:6] = node_id;
    link_common[ADDR_LSB+LINE_SLICE_LSB+:4] = slice_id;

    ack_common = '0;
    ack_common[OPCODE_LSB+:4] = OP_SNP_ACK;
    ack_common[ADDR_LSB+LINE_SLICE_LSB+:4] = slice_id;
    ack_common[AUX_LSB] = 1'b1;

    replay_common = '0;
    replay_common[ADDR_LSB+LINE_SLICE_LSB+:4] = slice_id;
  end

  // back-invalidates to the local fabric
  dir_engine_sender #(
    .REQUESTERS (ENTRIES),
    .CREDITS    (2)
  ) u_inv_sender (
    .clk        (clk),
    .reset_n    (reset_n),
    .request    (inv_request),
    .payload    (inv_payload),
    .common     (inv_common),
    .credit     (prx_lf_out_credit),
    .grant      (inv_grant),
    .sent       (),
    .sent_index (),
    .valid      (prx_lf_out_valid),
    .message    (prx_lf_out_msg)
  );

  // link reads and link evicts
  dir_engine_sender #(
    .REQUESTERS (ENTRIES),
    .CREDITS    (2)
  ) u_link_sender (
    .clk        (clk),
    .reset_n    (reset_n),
    .request    (link_request),
    .payload    (link_payload),
    .common     (link_common),
    .credit     (prx_rl_req_credit),
    .grant      (link_grant),
    .sent       (),
    .sent_index (),
    .valid      (prx_rl_req_valid),
    .message    (prx_rl_req_msg)
  );

  // snoop acks of merged snoops, the late-merge answer last
  dir_engine_sender #(
    .REQUESTERS (ENTRIES + 1),
    .CREDITS    (2)
  ) u_ack_sender (
    .clk        (clk),
    .reset_n    (reset_n),
    .request    ({direct_ack_request, ack_request}),
    .payload    ({direct_ack_payload, ack_payload}),
    .common     (ack_common),
    .credit     (prx_rl_ack_credit),
    .grant      (ack_grant),
    .sent       (ack_sent),
    .sent_index (ack_sent_index),
    .valid      (prx_rl_ack_valid),
    .message    (prx_rl_ack_msg)
  );

  // the late-merge answer touches no entry
  assign ack_touch_valid = ack_sent & (ack_sent_index != INDEX_BITS'(ENTRIES));

  // replays
  dir_engine_replay #(.ENTRIES(ENTRIES)) u_replay (
    .clk             (clk),
    .reset_n         (reset_n),
    .wanted          (replay_wanted),
    .stays           (replay_stays),
    .entry_bank      (entry_bank),
    .payload         (replay_payload),
    .common          (replay_common),
    .touch_valid     ({command_touch_valid, lf_touch_valid, rl_touch_valid}),
    .touch_index     ({command_touch_index, lf_touch_index, rl_touch_index}),
    .ack_touch_valid (ack_touch_valid),
    .ack_touch_index (ack_sent_index),
    .credit          (prx_rp_credit),
    .issue           (replay_issue),
    .valid           (prx_rp_valid),
    .message         (prx_rp_msg)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
