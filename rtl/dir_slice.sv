// Coherence directory slice, top level
module dir_slice
  import dir_pkg::*;
#(
  parameter int SCAN_CHAINS = 28
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // local fabric
  input  logic                   lf_in_valid,
  input  logic [CHAN_BITS-1:0]   lf_in_msg,
  output logic                   lf_in_credit,
  output logic                   lf_out_valid,
  output logic [CHAN_BITS-1:0]   lf_out_msg,
  input  logic                   lf_out_credit,

  // remote link
  input  logic                   rl_in_valid,
  input  logic [CHAN_BITS-1:0]   rl_in_msg,
  output logic                   rl_in_credit,
  output logic                   rl_out_valid,
  output logic [CHAN_BITS-1:0]   rl_out_msg,
  input  logic                   rl_out_credit,

  // register port
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  output logic                   reg_irq,

  // test
  input  logic                   test_mode,
  input  logic                   scan_en,
  // The top's own chains are stitched by the flow, so their inputs are read only after scan insertion.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic core_rst_n;
  logic reg_domain_rst_n;

  // ingress
  logic                     lf_request_valid;
  logic [MSG_BITS-1:0]      lf_request_msg;
  logic                     lf_drop_credit;
  logic                     lf_head_valid;
  logic [MSG_BITS-1:0]      lf_head_msg;
  logic                     lf_take;
  logic                     rl_request_valid;
  logic [MSG_BITS-1:0]      rl_request_msg;
  logic                     rl_drop_credit;
  logic                     rl_head_valid;
  logic [MSG_BITS-1:0]      rl_head_msg;
  logic                     rl_take;
  logic                     lf_corrected;
  logic                     lf_double;
  logic                     lf_misrouted;
  logic                     rl_corrected;
  logic                     rl_double;
  logic                     rl_misrouted;

  // bank request ports
  logic [3:0]               req_lf_valid;
  logic [3:0][MSG_BITS-1:0] req_lf_msg;
  logic [3:0]               req_lf_credit;
  logic [3:0]               req_rl_valid;
  logic [3:0][MSG_BITS-1:0] req_rl_msg;
  logic [3:0]               req_rl_credit;
  logic [3:0]               req_rp_valid;
  logic [3:0][MSG_BITS-1:0] req_rp_msg;
  logic [3:0]               req_rp_credit;

  // bank response ports
  logic [3:0]               rsp_valid;
  logic [3:0][1:0]          rsp_sink;
  logic [3:0][CMD_BITS-1:0] rsp_msg;
  logic [3:0][MSG_BITS-1:0] rsp_payload;
  logic [3:0]               rsp_lf_credit;
  logic [3:0]               rsp_rl_credit;
  logic [3:0]               rsp_prx_credit;

  // table ports
  logic [3:0]                      tbl_lookup_valid;
  logic [3:0][LOCAL_ADDR_BITS-1:0] tbl_lookup_addr;
  logic [3:0]                      tbl_match_hit;
  logic [3:0][INDEX_BITS-1:0]      tbl_match_index;
  logic [3:0][1:0]                 tbl_match_kind;
  logic [3:0]                      tbl_match_mark;
  logic [3:0]                      tbl_grant_valid;
  logic [3:0][INDEX_BITS-1:0]      tbl_grant_index;
  logic [3:0]                      tbl_alloc0_valid;
  logic [3:0][INDEX_BITS-1:0]      tbl_alloc0_index;
  logic [3:0][1:0]                 tbl_alloc0_kind;
  logic [3:0][LOCAL_ADDR_BITS-1:0] tbl_alloc0_addr;
  logic [3:0]                      tbl_alloc1_valid;
  logic [3:0][INDEX_BITS-1:0]      tbl_alloc1_index;
  logic [3:0][LOCAL_ADDR_BITS-1:0] tbl_alloc1_addr;
  logic [3:0][LINE_TAG_BITS-1:0]   tbl_alloc1_tag;
  logic [3:0]                      tbl_retire_valid;
  logic [3:0][INDEX_BITS-1:0]      tbl_retire_index;

  // bank status
  logic [3:0]               bank_inject_valid;
  logic                     bank_inject_double;
  logic [3:0]               bank_lookup;
  logic [3:0]               bank_retry;
  logic [3:0]               bank_forward;
  logic [3:0]               bank_ce;
  logic [3:0]               bank_ue;
  logic [3:0][7:0]          bank_err_set;

  // merge registers
  logic                     lf_merge_valid;
  logic [MSG_BITS-1:0]      lf_merge_msg;
  logic                     lf_merge_take;
  logic                     rl_merge_valid;
  logic [MSG_BITS-1:0]      rl_merge_msg;
  logic                     rl_merge_take;

  // engine ports
  logic                       prx_cmd_valid;
  logic [CMD_BITS-1:0]        prx_cmd_msg;
  logic                       prx_lf_in_valid;
  logic [MSG_BITS-1:0]        prx_lf_in_msg;
  logic                       prx_rl_in_valid;
  logic [MSG_BITS-1:0]        prx_rl_in_msg;
  logic                       prx_lf_out_valid;
  logic [1:0]                 prx_lf_out_socket;
  logic [INDEX_BITS-1:0]      prx_lf_out_index;
  logic [SLICE_LINE_BITS-1:0] prx_lf_out_line;
  logic [MSG_BITS-1:0]        prx_lf_out_msg;
  logic                       prx_lf_out_credit;
  logic                       prx_rl_req_valid;
  logic                       prx_rl_req_evict;
  logic [1:0]                 prx_rl_req_socket;
  logic [INDEX_BITS-1:0]      prx_rl_req_index;
  logic [SLICE_LINE_BITS-1:0] prx_rl_req_line;
  logic                       prx_rl_req_flag;
  logic [MSG_BITS-1:0]        prx_rl_req_msg;
  logic                       prx_rl_req_credit;
  logic                       prx_rl_ack_valid;
  logic [5:0]                 prx_rl_ack_node;
  logic [9:0]                 prx_rl_ack_tag;
  logic [SLICE_LINE_BITS-1:0] prx_rl_ack_line;
  logic [MSG_BITS-1:0]        prx_rl_ack_msg;
  logic                       prx_rl_ack_credit;
  logic                       prx_rp_valid;
  logic [2:0]                 prx_rp_opcode;
  logic [5:0]                 prx_rp_node;
  logic [1:0]                 prx_rp_socket;
  logic [9:0]                 prx_rp_tag;
  logic [SLICE_LINE_BITS-1:0] prx_rp_line;
  logic                       prx_rp_answer;
  logic [INDEX_BITS-1:0]      prx_rp_index;
  logic [MSG_BITS-1:0]        prx_rp_msg;
  logic [5:0]               node_id;
  logic [3:0]               slice_id;
  logic [INDEX_BITS-1:0]    engine_occupancy;
  logic [1:0]               engine_unexpected;

  // register port crossing
  logic                     request_level;
  logic                     held_write;
  logic [13:0]              held_address;
  logic [31:0]              held_wdata;
  logic                     ack_level;
  logic [31:0]              core_read_data;
  logic                     core_ready;
  logic                     irq_level;
  logic                     access_valid;
  logic                     access_write;
  logic [13:0]              access_address;
  logic [31:0]              access_wdata;
  logic [31:0]              access_rdata;

  // resets
  dir_reset_tree u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .test_mode        (test_mode),
    .core_rst_n       (core_rst_n),
    .reg_domain_rst_n (reg_domain_rst_n)
  );

  // local fabric ingress
  dir_ingress_port #(
    .REMOTE (1'b0)
  ) u_lf_in (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .in_valid        (lf_in_valid),
    .in_msg          (lf_in_msg),
    .slice_id        (slice_id),
    .request_valid   (lf_request_valid),
    .request_msg     (lf_request_msg),
    .drop_credit     (lf_drop_credit),
    .response_valid  (prx_lf_in_valid),
    .response_msg    (prx_lf_in_msg),
    .event_corrected (lf_corrected),
    .event_double    (lf_double),
    .event_misrouted (lf_misrouted)
  );

  dir_ingress_buffer u_lf_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .request_valid  (lf_request_valid),
    .request_msg    (lf_request_msg),
    .drop_credit    (lf_drop_credit),
    .head_valid     (lf_head_valid),
    .head_msg       (lf_head_msg),
    .take           (lf_take),
    .partner_credit (lf_in_credit)
  );

  dir_request_crossbar u_lf_crossbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .head_valid  (lf_head_valid),
    .head_msg    (lf_head_msg),
    .take        (lf_take),
    .bank_valid  (req_lf_valid),
    .bank_msg    (req_lf_msg),
    .bank_credit (req_lf_credit)
  );

  // remote link ingress
  dir_ingress_port #(
    .REMOTE (1'b1)
  ) u_rl_in (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .in_valid        (rl_in_valid),
    .in_msg          (rl_in_msg),
    .slice_id        (slice_id),
    .request_valid   (rl_request_valid),
    .request_msg     (rl_request_msg),
    .drop_credit     (rl_drop_credit),
    .response_valid  (prx_rl_in_valid),
    .response_msg    (prx_rl_in_msg),
    .event_corrected (rl_corrected),
    .event_double    (rl_double),
    .event_misrouted (rl_misrouted)
  );

  dir_ingress_buffer u_rl_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .request_valid  (rl_request_valid),
    .request_msg    (rl_request_msg),
    .drop_credit    (rl_drop_credit),
    .head_valid     (rl_head_valid),
    .head_msg       (rl_head_msg),
    .take           (rl_take),
    .partner_credit (rl_in_credit)
  );

  dir_request_crossbar u_rl_crossbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .head_valid  (rl_head_valid),
    .head_msg    (rl_head_msg),
    .take        (rl_take),
    .bank_valid  (req_rl_valid),
    .bank_msg    (req_rl_msg),
    .bank_credit (req_rl_credit)
  );

  // Replay credits are held by the engine, so the banks' credits pass straight through.
  dir_replay_router u_replay_router (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .replay_valid (prx_rp_valid),
    .replay_msg   (prx_rp_msg),
    .bank_valid   (req_rp_valid),
    .bank_msg     (req_rp_msg)
  );

  // response merge
  for (genvar b = 0; b < 4; b++) begin : g_payload
    assign rsp_payload[b] = rsp_msg[b][MSG_BITS-1:0];
  end

  dir_response_merge #(
    .WIDTH   (MSG_BITS),
    .SINK    (SINK_LF),
    .CREDITS (4)
  ) u_lf_merge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .rsp_valid   (rsp_valid),
    .rsp_sink    (rsp_sink),
    .rsp_msg     (rsp_payload),
    .bank_credit (rsp_lf_credit),
    .merge_valid (lf_merge_valid),
    .merge_msg   (lf_merge_msg),
    .merge_take  (lf_merge_take)
  );

  dir_response_merge #(
    .WIDTH   (MSG_BITS),
    .SINK    (SINK_RL),
    .CREDITS (4)
  ) u_rl_merge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .rsp_valid   (rsp_valid),
    .rsp_sink    (rsp_sink),
    .rsp_msg     (rsp_payload),
    .bank_credit (rsp_rl_credit),
    .merge_valid (rl_merge_valid),
    .merge_msg   (rl_merge_msg),
    .merge_take  (rl_merge_take)
  );

  // The engine takes a command every cycle. Two credits a bank keep a burst of late merges within the engine's
  // late answer queue.
  dir_response_merge #(
    .WIDTH   (CMD_BITS),
    .SINK    (SINK_PRX),
    .CREDITS (2)
  ) u_prx_merge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .rsp_valid   (rsp_valid),
    .rsp_sink    (rsp_sink),
    .rsp_msg     (rsp_msg),
    .bank_credit (rsp_prx_credit),
    .merge_valid (prx_cmd_valid),
    .merge_msg   (prx_cmd_msg),
    .merge_take  (1'b1)
  );

  // egress ports
  dir_lf_egress u_lf_out (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .merge_valid  (lf_merge_valid),
    .merge_msg    (lf_merge_msg),
    .merge_take   (lf_merge_take),
    .proxy_valid  (prx_lf_out_valid),
    .proxy_msg    (prx_lf_out_msg),
    .proxy_credit (prx_lf_out_credit),
    .node_id      (node_id),
    .out_valid    (lf_out_valid),
    .out_msg      (lf_out_msg),
    .out_credit   (lf_out_credit)
  );

  dir_rl_egress u_rl_out (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .merge_valid    (rl_merge_valid),
    .merge_msg      (rl_merge_msg),
    .merge_take     (rl_merge_take),
    .ack_valid      (prx_rl_ack_valid),
    .ack_msg        (prx_rl_ack_msg),
    .ack_credit     (prx_rl_ack_credit),
    .request_valid  (prx_rl_req_valid),
    .request_msg    (prx_rl_req_msg),
    .request_credit (prx_rl_req_credit),
    .out_valid      (rl_out_valid),
    .out_msg        (rl_out_msg),
    .out_credit     (rl_out_credit)
  );

  // register port
  dir_reg_port u_reg_port (
    .reg_clk       (reg_clk),
    .rst_n         (reg_domain_rst_n),
    .test_mode     (test_mode),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_irq       (reg_irq),
    .request_level (request_level),
    .held_write    (held_write),
    .held_address  (held_address),
    .held_wdata    (held_wdata),
    .ack_level     (ack_level),
    .read_data     (core_read_data),
    .core_ready    (core_ready),
    .irq_level     (irq_level)
  );

  dir_reg_core u_reg_core (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .request_level  (request_level),
    .held_write     (held_write),
    .held_address   (held_address),
    .held_wdata     (held_wdata),
    .ack_level      (ack_level),
    .read_data      (core_read_data),
    .core_ready     (core_ready),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  dir_csr u_csr (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_rdata      (access_rdata),
    .lf_corrected      (lf_corrected),
    .lf_double         (lf_double),
    .lf_misrouted      (lf_misrouted),
    .rl_corrected      (rl_corrected),
    .rl_double         (rl_double),
    .rl_misrouted      (rl_misrouted),
    .bank_lookup       (bank_lookup),
    .bank_retry        (bank_retry),
    .bank_forward      (bank_forward),
    .bank_ce           (bank_ce),
    .bank_ue           (bank_ue),
    .bank_err_set      (bank_err_set),
    .engine_unexpected (engine_unexpected),
    .engine_occupancy  (engine_occupancy),
    .node_id           (node_id),
    .slice_id          (slice_id),
    .inject_valid      (bank_inject_valid),
    .inject_double     (bank_inject_double),
    .irq_level         (irq_level)
  );

  // banks
  dir_bank u_bank0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .req_lf_valid      (req_lf_valid[0]),
    .req_lf_msg        (req_lf_msg[0]),
    .req_lf_credit     (req_lf_credit[0]),
    .req_rl_valid      (req_rl_valid[0]),
    .req_rl_msg        (req_rl_msg[0]),
    .req_rl_credit     (req_rl_credit[0]),
    .req_rp_valid      (req_rp_valid[0]),
    .req_rp_msg        (req_rp_msg[0]),
    .req_rp_credit     (req_rp_credit[0]),
    .rsp_valid         (rsp_valid[0]),
    .rsp_sink          (rsp_sink[0]),
    .rsp_msg           (rsp_msg[0]),
    .rsp_lf_credit     (rsp_lf_credit[0]),
    .rsp_rl_credit     (rsp_rl_credit[0]),
    .rsp_prx_credit    (rsp_prx_credit[0]),
    .tbl_lookup_valid  (tbl_lookup_valid[0]),
    .tbl_lookup_addr   (tbl_lookup_addr[0]),
    .tbl_match_hit     (tbl_match_hit[0]),
    .tbl_match_index   (tbl_match_index[0]),
    .tbl_match_kind    (tbl_match_kind[0]),
    .tbl_match_mark    (tbl_match_mark[0]),
    .tbl_grant_valid   (tbl_grant_valid[0]),
    .tbl_grant_index   (tbl_grant_index[0]),
    .tbl_alloc0_valid  (tbl_alloc0_valid[0]),
    .tbl_alloc0_index  (tbl_alloc0_index[0]),
    .tbl_alloc0_kind   (tbl_alloc0_kind[0]),
    .tbl_alloc0_addr   (tbl_alloc0_addr[0]),
    .tbl_alloc1_valid  (tbl_alloc1_valid[0]),
    .tbl_alloc1_index  (tbl_alloc1_index[0]),
    .tbl_alloc1_addr   (tbl_alloc1_addr[0]),
    .tbl_retire_valid  (tbl_retire_valid[0]),
    .tbl_retire_index  (tbl_retire_index[0]),
    .csr_inject_valid  (bank_inject_valid[0]),
    .csr_inject_double (bank_inject_double),
    .csr_lookup        (bank_lookup[0]),
    .csr_retry         (bank_retry[0]),
    .csr_forward       (bank_forward[0]),
    .err_ce            (bank_ce[0]),
    .err_ue            (bank_ue[0]),
    .err_set           (bank_err_set[0]),
    .scan_en           (scan_en),
    .scan_mode         (test_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  dir_bank u_bank1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .req_lf_valid      (req_lf_valid[1]),
    .req_lf_msg        (req_lf_msg[1]),
    .req_lf_credit     (req_lf_credit[1]),
    .req_rl_valid      (req_rl_valid[1]),
    .req_rl_msg        (req_rl_msg[1]),
    .req_rl_credit     (req_rl_credit[1]),
    .req_rp_valid      (req_rp_valid[1]),
    .req_rp_msg        (req_rp_msg[1]),
    .req_rp_credit     (req_rp_credit[1]),
    .rsp_valid         (rsp_valid[1]),
    .rsp_sink          (rsp_sink[1]),
    .rsp_msg           (rsp_msg[1]),
    .rsp_lf_credit     (rsp_lf_credit[1]),
    .rsp_rl_credit     (rsp_rl_credit[1]),
    .rsp_prx_credit    (rsp_prx_credit[1]),
    .tbl_lookup_valid  (tbl_lookup_valid[1]),
    .tbl_lookup_addr   (tbl_lookup_addr[1]),
    .tbl_match_hit     (tbl_match_hit[1]),
    .tbl_match_index   (tbl_match_index[1]),
    .tbl_match_kind    (tbl_match_kind[1]),
    .tbl_match_mark    (tbl_match_mark[1]),
    .tbl_grant_valid   (tbl_grant_valid[1]),
    .tbl_grant_index   (tbl_grant_index[1]),
    .tbl_alloc0_valid  (tbl_alloc0_valid[1]),
    .tbl_alloc0_index  (tbl_alloc0_index[1]),
    .tbl_alloc0_kind   (tbl_alloc0_kind[1]),
    .tbl_alloc0_addr   (tbl_alloc0_addr[1]),
    .tbl_alloc1_valid  (tbl_alloc1_valid[1]),
    .tbl_alloc1_index  (tbl_alloc1_index[1]),
    .tbl_alloc1_addr   (tbl_alloc1_addr[1]),
    .tbl_retire_valid  (tbl_retire_valid[1]),
    .tbl_retire_index  (tbl_retire_index[1]),
    .csr_inject_valid  (bank_inject_valid[1]),
    .csr_inject_double (bank_inject_double),
    .csr_lookup        (bank_lookup[1]),
    .csr_retry         (bank_retry[1]),
    .csr_forward       (bank_forward[1]),
    .err_ce            (bank_ce[1]),
    .err_ue            (bank_ue[1]),
    .err_set           (bank_err_set[1]),
    .scan_en           (scan_en),
    .scan_mode         (test_mode),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  dir_bank u_bank2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .req_lf_valid      (req_lf_valid[2]),
    .req_lf_msg        (req_lf_msg[2]),
    .req_lf_credit     (req_lf_credit[2]),
    .req_rl_valid      (req_rl_valid[2]),
    .req_rl_msg        (req_rl_msg[2]),
    .req_rl_credit     (req_rl_credit[2]),
    .req_rp_valid      (req_rp_valid[2]),
    .req_rp_msg        (req_rp_msg[2]),
    .req_rp_credit     (req_rp_credit[2]),
    .rsp_valid         (rsp_valid[2]),
    .rsp_sink          (rsp_sink[2]),
    .rsp_msg           (rsp_msg[2]),
    .rsp_lf_credit     (rsp_lf_credit[2]),
    .rsp_rl_credit     (rsp_rl_credit[2]),
    .rsp_prx_credit    (rsp_prx_credit[2]),
    .tbl_lookup_valid  (tbl_lookup_valid[2]),
    .tbl_lookup_addr   (tbl_lookup_addr[2]),
    .tbl_match_hit     (tbl_match_hit[2]),
    .tbl_match_index   (tbl_match_index[2]),
    .tbl_match_kind    (tbl_match_kind[2]),
    .tbl_match_mark    (tbl_match_mark[2]),
    .tbl_grant_valid   (tbl_grant_valid[2]),
    .tbl_grant_index   (tbl_grant_index[2]),
    .tbl_alloc0_valid  (tbl_alloc0_valid[2]),
    .tbl_alloc0_index  (tbl_alloc0_index[2]),
    .tbl_alloc0_kind   (tbl_alloc0_kind[2]),
    .tbl_alloc0_addr   (tbl_alloc0_addr[2]),
    .tbl_alloc1_valid  (tbl_alloc1_valid[2]),
    .tbl_alloc1_index  (tbl_alloc1_index[2]),
    .tbl_alloc1_addr   (tbl_alloc1_addr[2]),
    .tbl_retire_valid  (tbl_retire_valid[2]),
    .tbl_retire_index  (tbl_retire_index[2]),
    .csr_inject_valid  (bank_inject_valid[2]),
    .csr_inject_double (bank_inject_double),
    .csr_lookup        (bank_lookup[2]),
    .csr_retry         (bank_retry[2]),
    .csr_forward       (bank_forward[2]),
    .err_ce            (bank_ce[2]),
    .err_ue            (bank_ue[2]),
    .err_set           (bank_err_set[2]),
    .scan_en           (scan_en),
    .scan_mode         (test_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  dir_bank u_bank3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .req_lf_valid      (req_lf_valid[3]),
    .req_lf_msg        (req_lf_msg[3]),
    .req_lf_credit     (req_lf_credit[3]),
    .req_rl_valid      (req_rl_valid[3]),
    .req_rl_msg        (req_rl_msg[3]),
    .req_rl_credit     (req_rl_credit[3]),
    .req_rp_valid      (req_rp_valid[3]),
    .req_rp_msg        (req_rp_msg[3]),
    .req_rp_credit     (req_rp_credit[3]),
    .rsp_valid         (rsp_valid[3]),
    .rsp_sink          (rsp_sink[3]),
    .rsp_msg           (rsp_msg[3]),
    .rsp_lf_credit     (rsp_lf_credit[3]),
    .rsp_rl_credit     (rsp_rl_credit[3]),
    .rsp_prx_credit    (rsp_prx_credit[3]),
    .tbl_lookup_valid  (tbl_lookup_valid[3]),
    .tbl_lookup_addr   (tbl_lookup_addr[3]),
    .tbl_match_hit     (tbl_match_hit[3]),
    .tbl_match_index   (tbl_match_index[3]),
    .tbl_match_kind    (tbl_match_kind[3]),
    .tbl_match_mark    (tbl_match_mark[3]),
    .tbl_grant_valid   (tbl_grant_valid[3]),
    .tbl_grant_index   (tbl_grant_index[3]),
    .tbl_alloc0_valid  (tbl_alloc0_valid[3]),
    .tbl_alloc0_index  (tbl_alloc0_index[3]),
    .tbl_alloc0_kind   (tbl_alloc0_kind[3]),
    .tbl_alloc0_addr   (tbl_alloc0_addr[3]),
    .tbl_alloc1_valid  (tbl_alloc1_valid[3]),
    .tbl_alloc1_index  (tbl_alloc1_index[3]),
    .tbl_alloc1_addr   (tbl_alloc1_addr[3]),
    .tbl_retire_valid  (tbl_retire_valid[3]),
    .tbl_retire_index  (tbl_retire_index[3]),
    .csr_inject_valid  (bank_inject_valid[3]),
    .csr_inject_double (bank_inject_double),
    .csr_lookup        (bank_lookup[3]),
    .csr_retry         (bank_retry[3]),
    .csr_forward       (bank_forward[3]),
    .err_ce            (bank_ce[3]),
    .err_ue            (bank_ue[3]),
    .err_set           (bank_err_set[3]),
    .scan_en           (scan_en),
    .scan_mode         (test_mode),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  // engine
  // The victim of a lookup is always in the lookup's own set, so the engine takes only its tag.
  for (genvar b = 0; b < 4; b++) begin : g_victim_tag
    assign tbl_alloc1_tag[b] = tbl_alloc1_addr[b][LINE_SET_BITS+:LINE_TAG_BITS];
  end

  dir_engine u_engine (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .tbl_lookup_valid    (tbl_lookup_valid),
    .tbl_lookup_addr     (tbl_lookup_addr),
    .tbl_match_hit       (tbl_match_hit),
    .tbl_match_index     (tbl_match_index),
    .tbl_match_kind      (tbl_match_kind),
    .tbl_match_mark      (tbl_match_mark),
    .tbl_grant_valid     (tbl_grant_valid),
    .tbl_grant_index     (tbl_grant_index),
    .tbl_alloc0_valid    (tbl_alloc0_valid),
    .tbl_alloc0_index    (tbl_alloc0_index),
    .tbl_alloc0_kind     (tbl_alloc0_kind),
    .tbl_alloc0_addr     (tbl_alloc0_addr),
    .tbl_alloc1_valid    (tbl_alloc1_valid),
    .tbl_alloc1_index    (tbl_alloc1_index),
    .tbl_alloc1_tag      (tbl_alloc1_tag),
    .tbl_retire_valid    (tbl_retire_valid),
    .tbl_retire_index    (tbl_retire_index),
    .prx_cmd_valid       (prx_cmd_valid),
    .prx_cmd_opcode      (prx_cmd_msg[OPCODE_LSB+:3]),
    .prx_cmd_node        (prx_cmd_msg[NODE_LSB+:6]),
    .prx_cmd_socket      (prx_cmd_msg[SOCKET_LSB+:2]),
    .prx_cmd_tag         (prx_cmd_msg[TAG_LSB+:10]),
    .prx_cmd_line        (prx_cmd_msg[ADDR_LSB+LINE_BANK_LSB+:SLICE_LINE_BITS]),
    .prx_cmd_aux         (prx_cmd_msg[AUX_LSB+:3]),
    .prx_cmd_entry_a     (prx_cmd_msg[CMD_ENTRY_A_LSB+:INDEX_BITS]),
    .prx_cmd_entry_b     (prx_cmd_msg[CMD_ENTRY_B_LSB+:INDEX_BITS]),
    .prx_cmd_inv_mask    (prx_cmd_msg[CMD_INV_MASK_LSB+:4]),
    .prx_cmd_victim_mask (prx_cmd_msg[CMD_VIC_MASK_LSB+:4]),
    .prx_lf_in_valid     (prx_lf_in_valid),
    .prx_lf_in_socket    (prx_lf_in_msg[SOCKET_LSB+:2]),
    .prx_lf_in_tag       (prx_lf_in_msg[TAG_LSB+:10]),
    .prx_lf_in_line      (prx_lf_in_msg[ADDR_LSB+LINE_BANK_LSB+:SLICE_LINE_BITS]),
    .prx_rl_in_valid     (prx_rl_in_valid),
    .prx_rl_in_opcode    (prx_rl_in_msg[OPCODE_LSB+:2]),
    .prx_rl_in_tag       (prx_rl_in_msg[TAG_LSB+:10]),
    .prx_rl_in_line      (prx_rl_in_msg[ADDR_LSB+LINE_BANK_LSB+:SLICE_LINE_BITS]),
    .prx_lf_out_valid    (prx_lf_out_valid),
    .prx_lf_out_socket   (prx_lf_out_socket),
    .prx_lf_out_index    (prx_lf_out_index),
    .prx_lf_out_line     (prx_lf_out_line),
    .prx_lf_out_credit   (prx_lf_out_credit),
    .prx_rl_req_valid    (prx_rl_req_valid),
    .prx_rl_req_evict    (prx_rl_req_evict),
    .prx_rl_req_socket   (prx_rl_req_socket),
    .prx_rl_req_index    (prx_rl_req_index),
    .prx_rl_req_line     (prx_rl_req_line),
    .prx_rl_req_flag     (prx_rl_req_flag),
    .prx_rl_req_credit   (prx_rl_req_credit),
    .prx_rl_ack_valid    (prx_rl_ack_valid),
    .prx_rl_ack_node     (prx_rl_ack_node),
    .prx_rl_ack_tag      (prx_rl_ack_tag),
    .prx_rl_ack_line     (prx_rl_ack_line),
    .prx_rl_ack_credit   (prx_rl_ack_credit),
    .prx_rp_valid        (prx_rp_valid),
    .prx_rp_opcode       (prx_rp_opcode),
    .prx_rp_node         (prx_rp_node),
    .prx_rp_socket       (prx_rp_socket),
    .prx_rp_tag          (prx_rp_tag),
    .prx_rp_line         (prx_rp_line),
    .prx_rp_answer       (prx_rp_answer),
    .prx_rp_index        (prx_rp_index),
    .prx_rp_credit       (req_rp_credit),
    .csr_occupancy       (engine_occupancy),
    .err_unexpected      (engine_unexpected),
    .scan_en             (scan_en),
    .scan_mode           (test_mode),
    .scan_in             (scan_in[20:16]),
    .scan_out            (scan_out[20:16])
  );

  // proxy messages
  // The engine sends only the fields that vary, and the constant ones are added here. The local fabric egress port
  // puts CONFIG.node_id into every message, so a back-invalidate leaves the node field empty.
  assign prx_lf_out_msg = {OP_BACK_INV, 6'd0, prx_lf_out_socket, 4'd0, prx_lf_out_index, prx_lf_out_line, slice_id,
                           7'd0};
  assign prx_rl_req_msg = {OP_LINK_READ[3:1], prx_rl_req_evict, node_id, prx_rl_req_socket, 4'd0, prx_rl_req_index,
                           prx_rl_req_line, slice_id, 6'd0, prx_rl_req_flag};
  assign prx_rl_ack_msg = {OP_SNP_ACK, prx_rl_ack_node, 2'd0, prx_rl_ack_tag, prx_rl_ack_line, slice_id, 7'd1};
  assign prx_rp_msg = {1'b0, prx_rp_opcode, prx_rp_node, prx_rp_socket, prx_rp_tag, prx_rp_line, slice_id,
                       prx_rp_answer, prx_rp_index};

  // The flow stitches the top's own chains, in the core and register port domains.
  assign scan_out[27:21] = 7'd0;

endmodule
