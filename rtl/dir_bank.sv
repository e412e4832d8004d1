// Directory bank partition. Requests from three queues are looked up in a
// six-edge pipeline against 256 sets of four ways held in four SRAMs, and each
// lookup updates its set, sends at most one message through an in-order output
// queue and makes at most one table operation on the engine's port.
module dir_bank
  import dir_pkg::*;
#(
  parameter int TABLE_DEPTH = DEFAULT_TABLE_DEPTH,
  parameter int SCAN_CHAINS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // requests, one queue per source
  input  logic                       req_lf_valid,
  input  logic [MSG_BITS-1:0]        req_lf_msg,
  output logic                       req_lf_credit,
  input  logic                       req_rl_valid,
  input  logic [MSG_BITS-1:0]        req_rl_msg,
  output logic                       req_rl_credit,
  input  logic                       req_rp_valid,
  input  logic [MSG_BITS-1:0]        req_rp_msg,
  output logic                       req_rp_credit,

  // responses, one in-order queue for all sinks
  output logic                       rsp_valid,
  output logic [1:0]                 rsp_sink,
  output logic [CMD_BITS-1:0]        rsp_msg,
  input  logic                       rsp_lf_credit,
  input  logic                       rsp_rl_credit,
  input  logic                       rsp_prx_credit,

  // table port
  output logic                       tbl_lookup_valid,
  output logic [LOCAL_ADDR_BITS-1:0] tbl_lookup_addr,
  input  logic                       tbl_match_hit,
  input  logic [INDEX_BITS-1:0]      tbl_match_index,
  input  logic [1:0]                 tbl_match_kind,
  input  logic                       tbl_match_mark,
  input  logic                       tbl_grant_valid,
  input  logic [INDEX_BITS-1:0]      tbl_grant_index,
  output logic                       tbl_alloc0_valid,
  output logic [INDEX_BITS-1:0]      tbl_alloc0_index,
  output logic [1:0]                 tbl_alloc0_kind,
  output logic [LOCAL_ADDR_BITS-1:0] tbl_alloc0_addr,
  output logic                       tbl_alloc1_valid,
  output logic [INDEX_BITS-1:0]      tbl_alloc1_index,
  output logic [LOCAL_ADDR_BITS-1:0] tbl_alloc1_addr,
  output logic                       tbl_retire_valid,
  output logic [INDEX_BITS-1:0]      tbl_retire_index,

  // configuration and status
  input  logic                       csr_inject_valid,
  input  logic                       csr_inject_double,
  output logic                       csr_lookup,
  output logic                       csr_retry,
  output logic                       csr_forward,
  output logic                       err_ce,
  output logic                       err_ue,
  output logic [7:0]                 err_set,

  // scan
  input  logic                       scan_en,
  input  logic                       scan_mode,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  localparam int LINE_LSB = ADDR_LSB + LINE_SET_LSB;

  logic                              reset_n;

  // request queues
  logic [2:0]                        head_valid;
  logic [2:0][MSG_BITS-1:0]          head_msg;
  logic [2:0]                        take;

  // B1
  logic                              issue_valid;
  logic [2:0]                        issue_source;
  logic [MSG_BITS-1:0]               issue_msg;
  logic [1:0]                        read_enable;
  logic [6:0]                        read_address;
  logic [127:0]                      raw_set;

  // B2
  logic                              read_valid;
  logic [2:0]                        read_source;
  logic [MSG_BITS-1:0]               read_msg;
  logic [119:0]                      read_set;
  logic [6:0]                        read_syndrome;
  logic                              read_parity_error;

  // B3
  logic                              correct_valid;
  logic [2:0]                        correct_source;
  logic [MSG_BITS-1:0]               correct_msg;
  logic [119:0]                      correct_set;
  logic [WAYS-1:0]                   correct_match;
  logic                              forward_last;
  logic                              same_line_last;
  logic                              match_hit;
  logic [INDEX_BITS-1:0]             match_index;
  logic [1:0]                        match_kind;
  logic                              match_mark;
  logic                              window_hit;
  logic [INDEX_BITS-1:0]             window_index;
  logic [1:0]                        window_kind;
  logic [2:0]                        window_retire_valid;
  logic [2:0][INDEX_BITS-1:0]        window_retire_index;

  // update stage and B4
  logic [INDEX_BITS-1:0]             pool_index0;
  logic [INDEX_BITS-1:0]             pool_index1;
  logic                              snoop_allowed;
  logic                              alloc_one_allowed;
  logic                              alloc_two_allowed;
  logic [1:0]                        pool_take;
  logic                              deferred;
  logic                              deferred_any;
  logic                              defer_set_valid;
  logic [INDEX_BITS-1:0]             defer_set_index;
  logic                              defer_clear_valid;
  logic [INDEX_BITS-1:0]             defer_clear_index;
  logic                              message_valid;
  logic [2:0]                        message_to;
  logic [1:0]                        message_sink;
  logic                              message_back_invalidate;
  logic [CMD_BITS-1:0]               message;
  logic                              issue_fire;
  logic                              room;
  logic                              update_valid;
  logic [LOCAL_ADDR_BITS-1:0]        update_line;
  logic [119:0]                      update_set;
  logic [20:0]                       victim_tag;

  // B5
  logic                              ready;
  logic [1:0]                        write_enable;
  logic [6:0]                        write_address;
  logic [127:0]                      write_set;

  // partition reset register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // request queues
  dir_bank_request_queue u_queue_lf (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_mode  (scan_mode),
    .in_valid   (req_lf_valid),
    .in_msg     (req_lf_msg),
    .credit     (req_lf_credit),
    .head_valid (head_valid[0]),
    .head_msg   (head_msg[0]),
    .take       (take[0])
  );

  dir_bank_request_queue u_queue_rl (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_mode  (scan_mode),
    .in_valid   (req_rl_valid),
    .in_msg     (req_rl_msg),
    .credit     (req_rl_credit),
    .head_valid (head_valid[1]),
    .head_msg   (head_msg[1]),
    .take       (take[1])
  );

  dir_bank_request_queue u_queue_rp (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_mode  (scan_mode),
    .in_valid   (req_rp_valid),
    .in_msg     (req_rp_msg),
    .credit     (req_rp_credit),
    .head_valid (head_valid[2]),
    .head_msg   (head_msg[2]),
    .take       (take[2])
  );

  // issue, B1
  dir_bank_issue u_issue (
    .clk           (clk),
    .reset_n       (reset_n),
    .head_valid    (head_valid),
    .head_msg      (head_msg),
    .take          (take),
    .fire          (issue_fire),
    .start         (ready),
    .snoop_allowed (snoop_allowed),
    .room          (room),
    .issue_valid   (issue_valid),
    .issue_source  (issue_source),
    .issue_msg     (issue_msg),
    .lookup_addr   (tbl_lookup_addr),
    .read_enable   (read_enable),
    .read_address  (read_address)
  );

  assign tbl_lookup_valid = issue_valid;

  // SRAMs
  dir_bank_storage u_storage (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_pair     (issue_msg[LINE_LSB + 7]),
    .read_set      (raw_set),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_set     (write_set)
  );

  // read, B2
  dir_bank_read u_read (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_mode         (scan_mode),
    .issue_valid       (issue_valid),
    .issue_source      (issue_source),
    .issue_msg         (issue_msg),
    .raw_set           (raw_set),
    .read_valid        (read_valid),
    .read_source       (read_source),
    .read_msg          (read_msg),
    .read_set          (read_set),
    .read_syndrome     (read_syndrome),
    .read_parity_error (read_parity_error)
  );

  // correct, B3
  dir_bank_correct u_correct (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_mode           (scan_mode),
    .read_valid          (read_valid),
    .read_source         (read_source),
    .read_msg            (read_msg),
    .read_set            (read_set),
    .read_syndrome       (read_syndrome),
    .read_parity_error   (read_parity_error),
    .tbl_match_hit       (tbl_match_hit),
    .tbl_match_index     (tbl_match_index),
    .tbl_match_kind      (tbl_match_kind),
    .tbl_match_mark      (tbl_match_mark),
    .update_valid        (update_valid),
    .update_line         (update_line),
    .update_set          (update_set),
    .alloc0_valid        (tbl_alloc0_valid),
    .alloc0_index        (tbl_alloc0_index),
    .alloc0_kind         (tbl_alloc0_kind),
    .alloc1_valid        (tbl_alloc1_valid),
    .alloc1_index        (tbl_alloc1_index),
    .victim_tag          (victim_tag),
    .retire_valid        (tbl_retire_valid),
    .retire_index        (tbl_retire_index),
    .correct_valid       (correct_valid),
    .correct_source      (correct_source),
    .correct_msg         (correct_msg),
    .correct_set         (correct_set),
    .correct_match       (correct_match),
    .forward_last        (forward_last),
    .same_line_last      (same_line_last),
    .match_hit           (match_hit),
    .match_index         (match_index),
    .match_kind          (match_kind),
    .match_mark          (match_mark),
    .window_hit          (window_hit),
    .window_index        (window_index),
    .window_kind         (window_kind),
    .window_retire_valid (window_retire_valid),
    .window_retire_index (window_retire_index),
    .corrected_error     (err_ce),
    .uncorrectable_error (err_ue)
  );

  assign err_set = correct_msg[LINE_LSB +: 8];

  // table indices and deferred snoops
  dir_bank_index_pool u_pool (
    .clk               (clk),
    .reset_n           (reset_n),
    .grant_valid       (tbl_grant_valid),
    .grant_index       (tbl_grant_index),
    .snoop_in_stage    ({read_valid && read_source[1], issue_valid && issue_source[1]}),
    .snoop_issue       (take[1]),
    .snoop_allowed     (snoop_allowed),
    .alloc_one_allowed (alloc_one_allowed),
    .alloc_two_allowed (alloc_two_allowed),
    .take              (pool_take),
    .taken_two         (tbl_alloc1_valid),
    .index0            (pool_index0),
    .index1            (pool_index1)
  );

  dir_bank_defer_record #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) u_defer (
    .clk          (clk),
    .reset_n      (reset_n),
    .set_valid    (defer_set_valid),
    .set_index    (defer_set_index),
    .clear_valid  (defer_clear_valid),
    .clear_index  (defer_clear_index),
    .query_index  (correct_msg[INDEX_BITS-1:0]),
    .deferred     (deferred),
    .deferred_any (deferred_any)
  );

  // update, B4
  dir_bank_update u_update (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .scan_mode               (scan_mode),
    .lookup_valid            (correct_valid),
    .lookup_source           (correct_source),
    .lookup_msg              (correct_msg),
    .lookup_set              (correct_set),
    .lookup_match            (correct_match),
    .forward_last            (forward_last),
    .same_line_last          (same_line_last),
    .match_hit               (match_hit),
    .match_index             (match_index),
    .match_kind              (match_kind),
    .match_mark              (match_mark),
    .window_hit              (window_hit),
    .window_index            (window_index),
    .window_kind             (window_kind),
    .window_retire_valid     (window_retire_valid),
    .window_retire_index     (window_retire_index),
    .pool_index0             (pool_index0),
    .pool_index1             (pool_index1),
    .alloc_one_allowed       (alloc_one_allowed),
    .alloc_two_allowed       (alloc_two_allowed),
    .pool_take               (pool_take),
    .deferred                (deferred),
    .deferred_any            (deferred_any),
    .defer_set_valid         (defer_set_valid),
    .defer_set_index         (defer_set_index),
    .defer_clear_valid       (defer_clear_valid),
    .defer_clear_index       (defer_clear_index),
    .message_valid           (message_valid),
    .message_to              (message_to),
    .message_sink            (message_sink),
    .message_back_invalidate (message_back_invalidate),
    .message                 (message),
    .update_valid            (update_valid),
    .update_line             (update_line),
    .update_set              (update_set),
    .alloc0_valid            (tbl_alloc0_valid),
    .alloc0_index            (tbl_alloc0_index),
    .alloc0_kind             (tbl_alloc0_kind),
    .alloc1_valid            (tbl_alloc1_valid),
    .alloc1_index            (tbl_alloc1_index),
    .victim_tag              (victim_tag),
    .retire_valid            (tbl_retire_valid),
    .retire_index            (tbl_retire_index),
    .count_retry             (csr_retry),
    .count_forward           (csr_forward)
  );

  assign tbl_alloc0_addr = update_line;
  assign tbl_alloc1_addr = {victim_tag, update_line[7:0]};
  assign csr_lookup      = update_valid;

  // output queue
  dir_bank_output_queue u_output (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .scan_mode               (scan_mode),
    .issue                   (issue_fire),
    .room                    (room),
    .lookup_valid            (correct_valid),
    .message_valid           (message_valid),
    .message_to              (message_to),
    .message_sink            (message_sink),
    .message_back_invalidate (message_back_invalidate),
    .message                 (message),
    .update_valid            (update_valid),
    .rsp_valid               (rsp_valid),
    .rsp_sink                (rsp_sink),
    .rsp_msg                 (rsp_msg),
    .rsp_lf_credit           (rsp_lf_credit),
    .rsp_rl_credit           (rsp_rl_credit),
    .rsp_prx_credit          (rsp_prx_credit)
  );

  // write, B5
  dir_bank_write u_write (
    .clk              (clk),
    .reset_n          (reset_n),
    .inject_valid     (csr_inject_valid),
    .inject_double    (csr_inject_double),
    .update_valid     (update_valid),
    .update_set_index (update_line[7:0]),
    .update_set       (update_set),
    .ready            (ready),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_set        (write_set)
  );

  // Chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
