// Update stage, the same-set loop. The input set is the B3 set with its
// registered tag matches, or the new set in B4 when the lookup right ahead
// wrote the same set (a registered select). The outcome of the request against the way state, the
// table hit and the held indices give the new set, the one message of the lookup
// and its table operations, all registered at B4.
module dir_bank_update
  import dir_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_mode,

  // B3 register
  input  logic                       lookup_valid,
  input  logic [2:0]                 lookup_source,
  input  msg_t                       lookup_msg,
  input  logic [119:0]               lookup_set,
  input  logic [WAYS-1:0]            lookup_match,
  input  logic                       forward_last,
  input  logic                       same_line_last,
  input  logic                       match_hit,
  input  logic [INDEX_BITS-1:0]      match_index,
  input  logic [1:0]                 match_kind,
  input  logic                       match_mark,
  input  logic                       window_hit,
  input  logic [INDEX_BITS-1:0]      window_index,
  input  logic [1:0]                 window_kind,
  input  logic [2:0]                 window_retire_valid,
  input  logic [2:0][INDEX_BITS-1:0] window_retire_index,

  // held table indices
  input  logic [INDEX_BITS-1:0]      pool_index0,
  input  logic [INDEX_BITS-1:0]      pool_index1,
  input  logic                       alloc_one_allowed,
  input  logic                       alloc_two_allowed,
  output logic [1:0]                 pool_take,

  // deferred snoops
  input  logic                       deferred,
  input  logic                       deferred_any,
  output logic                       defer_set_valid,
  output logic [INDEX_BITS-1:0]      defer_set_index,
  output logic                       defer_clear_valid,
  output logic [INDEX_BITS-1:0]      defer_clear_index,

  // message into the output queue
  output logic                       message_valid,
  output logic [2:0]                 message_to,
  output logic [1:0]                 message_sink,
  output logic                       message_back_invalidate,
  output logic [CMD_BITS-1:0]        message,

  // B4 register
  output logic                       update_valid,
  output logic [LOCAL_ADDR_BITS-1:0] update_line,
  output logic [119:0]               update_set,
  output logic                       alloc0_valid,
  output logic [INDEX_BITS-1:0]      alloc0_index,
  output logic [1:0]                 alloc0_kind,
  output logic                       alloc1_valid,
  output logic [INDEX_BITS-1:0]      alloc1_index,
  output logic [20:0]                victim_tag,
  output logic                       retire_valid,
  output logic [INDEX_BITS-1:0]      retire_index,
  output logic                       count_retry,
  output logic                       count_forward
);

  // request fields
  logic [20:0]           line_tag;
  logic [3:0]            opcode;
  logic [1:0]            socket;
  logic [3:0]            socket_bit;
  logic [INDEX_BITS-1:0] own_index;
  logic                  is_local;
  logic                  is_remote;
  logic                  is_replay;

  // way decode
  logic [119:0]          set;
  logic [WAYS-1:0]       last_match;
  logic [WAYS-1:0]       changed_last;
  logic                  live_last;
  logic [WAYS-1:0]       match;
  logic [WAYS-1:0]       first_free;
  logic [WAYS-1:0]       first_stable;
  logic                  any_free;
  logic                  any_stable;
  logic                  hit;
  logic                  hit_shared;
  logic                  hit_exclusive;
  logic                  hit_pending;
  logic [3:0]            hit_sharers;
  logic [1:0]            hit_forwarder;
  logic [20:0]           next_victim_tag;
  logic [3:0]            victim_sharers;
  logic                  victim_exclusive;
  logic                  holder;
  logic                  sole_holder;
  logic                  stable_hit;

  // busy line
  logic                  retired;
  logic                  engine_busy;
  logic                  last_alloc0;
  logic                  last_alloc1;
  logic                  busy;
  logic [INDEX_BITS-1:0] busy_index;
  logic [1:0]            busy_kind;
  logic                  busy_mark;

  // outcomes
  logic                  read_shared;
  logic                  read_own;
  logic                  local_evict;
  logic                  fill;
  logic                  fill_exclusive;
  logic                  deferred_snoop;
  logic                  snoop_shared;
  logic                  local_free;
  logic                  grant_shared_hit;
  logic                  grant_exclusive_hit;
  logic                  forward_shared;
  logic                  forward_exclusive;
  logic                  upgrade;
  logic                  miss;
  logic                  miss_free;
  logic                  miss_victim;
  logic                  evict_drop;
  logic                  evict_last;
  logic                  evict_none;
  logic                  take_upgrade;
  logic                  take_miss_free;
  logic                  take_miss_victim;
  logic                  take_evict_last;
  logic                  local_retry;
  logic                  snoop_like;
  logic                  snoop_busy;
  logic                  snoop_idle;
  logic                  snoop_invalidate;
  logic                  snoop_ack_held;
  logic                  snoop_ack_empty;
  logic                  snoop_merge;
  logic                  snoop_defer;
  logic                  fill_install;
  logic                  fill_lost;
  logic                  evict_done_grant;
  logic                  snoop_done;

  // messages
  logic                  send_forward;
  logic                  send_grant;
  logic                  send_retry;
  logic                  send_ack;
  logic                  send_read;
  logic                  send_read_evict;
  logic                  send_local_evict;
  logic                  send_snoop;
  logic                  send_merge;
  logic                  send_defer;
  logic                  send_command;
  logic [1:0]            grant_kind;
  logic [3:0]            invalidate_mask;
  msg_t                  payload;

  // new set
  logic                  change_match;
  logic [WAYS-1:0]       changed_way;
  logic                  to_pending;
  logic                  to_shared;
  logic                  to_exclusive;
  logic [2:0]            new_state;
  logic [3:0]            new_sharers;
  logic [3:0]            remaining;
  logic [1:0]            lowest_remaining;
  logic [1:0]            new_forwarder;
  logic [29:0]           new_way;
  logic [119:0]          next_set;

  // table operations
  logic                  next_alloc0_valid;
  logic [INDEX_BITS-1:0] next_alloc0_index;
  logic [1:0]            next_alloc0_kind;
  logic                  next_alloc1_valid;
  logic                  next_retire_valid;
  logic                  data_clk;

  assign line_tag   = lookup_msg.addr[LINE_TAG_LSB +: 21];
  assign opcode     = lookup_msg.opcode;
  assign socket     = lookup_msg.socket;
  assign socket_bit = 4'b0001 << socket;
  assign own_index  = lookup_msg.aux[INDEX_BITS-1:0];
  assign is_local   = lookup_valid && lookup_source[0];
  assign is_remote  = lookup_valid && lookup_source[1];
  assign is_replay  = lookup_valid && lookup_source[2];

  // loop input and way decode
  // The B3 set of this lookup is the input set of the lookup ahead, so its
  // matches hold for the new set except in the way that lookup changed, which
  // now holds the line ahead and matches when it is the same line and not free.
  assign last_match = (lookup_match & ~changed_last) | (changed_last & {WAYS{same_line_last && live_last}});

  assign set   = forward_last ? update_set : lookup_set;
  assign match = forward_last ? last_match : lookup_match;

  dir_bank_way_select u_ways (
    .set              (set),
    .match            (match),
    .first_free       (first_free),
    .first_stable     (first_stable),
    .any_free         (any_free),
    .any_stable       (any_stable),
    .hit              (hit),
    .hit_shared       (hit_shared),
    .hit_exclusive    (hit_exclusive),
    .hit_pending      (hit_pending),
    .hit_sharers      (hit_sharers),
    .hit_forwarder    (hit_forwarder),
    .victim_tag       (next_victim_tag),
    .victim_sharers   (victim_sharers),
    .victim_exclusive (victim_exclusive)
  );

  assign holder      = |(hit_sharers & socket_bit);
  assign sole_holder = hit_sharers == socket_bit;
  assign stable_hit  = hit_shared || hit_exclusive;

  // busy line: engine hit less recent retires, then this bank's recent allocations
  assign retired = (retire_valid && retire_index == match_index)
                || (window_retire_valid[0] && window_retire_index[0] == match_index)
                || (window_retire_valid[1] && window_retire_index[1] == match_index)
                || (window_retire_valid[2] && window_retire_index[2] == match_index);
  assign engine_busy = match_hit && !retired;
  assign last_alloc0 = same_line_last && alloc0_valid;
  assign last_alloc1 = forward_last && alloc1_valid && victim_tag == line_tag;
  assign busy        = last_alloc0 || last_alloc1 || window_hit || engine_busy;

  always_comb begin
    if (last_alloc0) begin
      busy_index = alloc0_index;
      busy_kind  = alloc0_kind;
    end else if (last_alloc1) begin
      busy_index = alloc1_index;
      busy_kind  = KIND_EVICT;
    end else if (window_hit) begin
      busy_index = window_index;
      busy_kind  = window_kind;
    end else begin
      busy_index = match_index;
      busy_kind  = match_kind;
    end
  end

  assign busy_mark = match_mark && !(last_alloc0 || last_alloc1 || window_hit);

  // opcodes
  assign read_shared    = opcode == OP_RD_SHD;
  assign read_own       = opcode == OP_RD_OWN || opcode == OP_UPGRADE;
  assign local_evict    = opcode == OP_EVICT;
  assign fill           = opcode == OP_RP_FILL_SHD || opcode == OP_RP_FILL_EXC;
  assign fill_exclusive = opcode == OP_RP_FILL_EXC;
  assign deferred_snoop = opcode == OP_RP_SNP_INV || opcode == OP_RP_SNP_SHD;
  assign snoop_shared   = is_remote ? opcode == OP_SNP_SHD : opcode == OP_RP_SNP_SHD;

  // local requests
  assign local_free          = is_local && !busy;
  assign grant_shared_hit    = local_free && read_shared && hit_shared && holder;
  assign forward_shared      = local_free && read_shared && hit_shared && !holder;
  assign grant_exclusive_hit = local_free && (read_shared || read_own) && hit_exclusive && holder;
  assign forward_exclusive   = local_free && (read_shared || read_own) && hit_exclusive && !holder;
  assign upgrade             = local_free && read_own && hit_shared;
  assign miss                = local_free && (read_shared || read_own) && !hit;
  assign miss_free           = miss && any_free;
  assign miss_victim         = miss && !any_free && any_stable;
  assign evict_drop          = local_free && local_evict && stable_hit && holder && !sole_holder;
  assign evict_last          = local_free && local_evict && stable_hit && sole_holder;
  assign evict_none          = local_free && local_evict && !hit_pending && !(stable_hit && holder);

  // Victims wait while a deferred snoop is pending, because the filled line of
  // that snoop stays busy in a stable way until the snoop's replay.
  assign take_upgrade     = upgrade && alloc_one_allowed;
  assign take_miss_free   = miss_free && alloc_one_allowed;
  assign take_evict_last  = evict_last && alloc_one_allowed;
  assign take_miss_victim = miss_victim && alloc_two_allowed && !deferred_any;

  assign local_retry = is_local && !(grant_shared_hit || forward_shared || grant_exclusive_hit
                                     || forward_exclusive || take_upgrade || take_miss_free
                                     || take_miss_victim || evict_drop || take_evict_last
                                     || evict_none);

  // remote snoops and deferred snoop replays
  assign snoop_like       = is_remote || (is_replay && deferred_snoop);
  assign snoop_busy       = is_remote && busy;
  assign snoop_idle       = snoop_like && !snoop_busy;
  assign snoop_invalidate = snoop_idle && (hit_exclusive || (hit_shared && !snoop_shared));
  assign snoop_ack_held   = (snoop_idle && hit_shared && snoop_shared)
                         || (snoop_busy && busy_kind == KIND_UPGRADE && !busy_mark && snoop_shared);
  assign snoop_ack_empty  = (snoop_idle && !stable_hit)
                         || (snoop_busy && busy_kind == KIND_READ && !busy_mark);
  assign snoop_merge      = snoop_busy && ((busy_kind == KIND_UPGRADE && !busy_mark && !snoop_shared)
                                           || busy_kind == KIND_EVICT || busy_kind == KIND_SNOOP);
  assign snoop_defer      = snoop_busy && busy_mark
                         && (busy_kind == KIND_READ || busy_kind == KIND_UPGRADE);

  // other replays
  assign fill_install     = is_replay && fill && hit_pending;
  assign fill_lost        = is_replay && fill && !hit_pending;
  assign evict_done_grant = is_replay && opcode == OP_RP_EVICT && lookup_msg.aux[6];
  assign snoop_done       = is_replay && opcode == OP_RP_SNOOP;

  // message kind
  assign send_forward     = forward_shared || forward_exclusive;
  assign send_grant       = grant_shared_hit || grant_exclusive_hit || evict_drop || evict_none
                         || fill_install || evict_done_grant;
  assign send_retry       = local_retry || fill_lost;
  assign send_ack         = snoop_ack_held || snoop_ack_empty || snoop_done;
  assign send_read        = take_upgrade || take_miss_free;
  assign send_read_evict  = take_miss_victim;
  assign send_local_evict = take_evict_last;
  assign send_snoop       = snoop_invalidate;
  assign send_merge       = snoop_merge;
  assign send_defer       = snoop_defer;
  assign send_command     = send_read || send_read_evict || send_local_evict || send_snoop
                         || send_merge || send_defer;

  always_comb begin
    if (evict_drop || evict_none || evict_done_grant) begin
      grant_kind = GRANT_EVICTED;
    end else if (grant_exclusive_hit || (fill_install && fill_exclusive)) begin
      grant_kind = GRANT_EXCLUSIVE;
    end else begin
      grant_kind = GRANT_SHARED;
    end
  end

  assign invalidate_mask = take_upgrade ? (hit_sharers & ~socket_bit) : hit_sharers;

  // payload: the request's fields with the outcome's opcode, socket and aux
  always_comb begin
    payload        = lookup_msg;
    payload.opcode = '0;
    payload.aux    = '0;
    if (send_forward) begin
      payload.opcode = OP_FORWARD;
      payload.socket = hit_forwarder;
      payload.aux    = {4'd0, forward_exclusive, socket};
    end
    if (send_grant) begin
      payload.opcode = OP_GRANT;
      payload.aux    = {5'd0, grant_kind};
    end
    if (send_retry) begin
      payload.opcode = OP_RETRY;
    end
    if (send_ack) begin
      payload.opcode = OP_SNP_ACK;
      payload.aux    = {6'd0, snoop_ack_held || snoop_done};
    end
    if (send_read) begin
      payload.opcode = CMD_READ;
      payload.aux    = {6'd0, read_own};
    end
    if (send_read_evict) begin
      payload.opcode = CMD_READ_EVICT;
      payload.aux    = {5'd0, victim_exclusive, read_own};
    end
    if (send_local_evict) begin
      payload.opcode = CMD_LOCAL_EVICT;
      payload.aux    = {5'd0, hit_exclusive, 1'b0};
    end
    if (send_snoop) begin
      payload.opcode = CMD_SNOOP;
      payload.aux    = {4'd0, snoop_shared, 2'd0};
    end
    if (send_merge) begin
      payload.opcode = CMD_MERGE;
      payload.aux    = {4'd0, snoop_shared, 2'd0};
    end
    if (send_defer) begin
      payload.opcode = CMD_DEFER;
      payload.aux    = {4'd0, snoop_shared, 2'd0};
    end
  end

  assign message_valid = send_forward || send_grant || send_retry || send_ack || send_command;
  assign message_to    = {send_command, send_ack, send_forward || send_grant || send_retry};

  always_comb begin
    if (send_command) begin
      message_sink = SINK_PRX;
    end else if (send_ack) begin
      message_sink = SINK_RL;
    end else begin
      message_sink = SINK_LF;
    end
  end

  // A read of a missing line has no sharers, so only an upgrade's read can carry a mask.
  assign message_back_invalidate = (take_upgrade && remaining != 4'd0) || send_read_evict
                                || send_snoop || send_merge;

  assign message[MSG_BITS-1:0] = payload;
  assign message[CMD_ENTRY_A_LSB +: INDEX_BITS] = (send_merge || send_defer) ? busy_index : next_alloc0_index;
  assign message[CMD_ENTRY_B_LSB +: INDEX_BITS] = pool_index1;
  assign message[CMD_INV_MASK_LSB +: 4]         = invalidate_mask;
  assign message[CMD_VIC_MASK_LSB +: 4]         = victim_sharers;
  assign message[CMD_VIC_TAG_LSB +: 21]         = next_victim_tag;
  assign message[CMD_BITS-1:CMD_VIC_TAG_LSB+21] = '0;

  // new way
  assign change_match = forward_shared || forward_exclusive || take_upgrade || evict_drop
                     || take_evict_last || snoop_invalidate || fill_install;
  assign changed_way  = (match & {WAYS{change_match}})
                      | (first_free & {WAYS{take_miss_free}})
                      | (first_stable & {WAYS{take_miss_victim}});

  assign to_pending   = take_upgrade || take_miss_free || take_miss_victim;
  assign to_shared    = forward_shared || evict_drop || (fill_install && !fill_exclusive);
  assign to_exclusive = forward_exclusive || (fill_install && fill_exclusive);
  assign new_state    = {1'b0, to_exclusive || to_pending, to_shared || to_pending};

  assign remaining = hit_sharers & ~socket_bit;

  always_comb begin
    if (remaining[0]) begin
      lowest_remaining = 2'd0;
    end else if (remaining[1]) begin
      lowest_remaining = 2'd1;
    end else if (remaining[2]) begin
      lowest_remaining = 2'd2;
    end else begin
      lowest_remaining = 2'd3;
    end
  end

  always_comb begin
    new_sharers   = '0;
    new_forwarder = '0;
    if (forward_shared) begin
      new_sharers   = hit_sharers | socket_bit;
      new_forwarder = socket;
    end
    if (forward_exclusive || fill_install) begin
      new_sharers   = socket_bit;
      new_forwarder = socket;
    end
    if (take_upgrade) begin
      new_sharers   = hit_sharers;
      new_forwarder = hit_forwarder;
    end
    if (evict_drop) begin
      new_sharers   = remaining;
      new_forwarder = hit_forwarder == socket ? lowest_remaining : hit_forwarder;
    end
  end

  assign new_way = {line_tag, new_state, new_sharers, new_forwarder};

  for (genvar w = 0; w < WAYS; w++) begin : g_new_set
    assign next_set[30*w +: 30] = changed_way[w] ? new_way : set[30*w +: 30];
  end

  // table operations
  assign next_alloc0_valid = take_upgrade || take_miss_free || take_miss_victim || take_evict_last
                          || snoop_invalidate;
  assign next_alloc0_index = is_replay ? own_index : pool_index0;
  assign next_alloc1_valid = take_miss_victim;
  assign next_retire_valid = is_replay && !(fill && deferred) && !snoop_invalidate;

  always_comb begin
    if (take_upgrade) begin
      next_alloc0_kind = KIND_UPGRADE;
    end else if (take_evict_last) begin
      next_alloc0_kind = KIND_EVICT;
    end else if (snoop_invalidate) begin
      next_alloc0_kind = KIND_SNOOP;
    end else begin
      next_alloc0_kind = KIND_READ;
    end
  end

  // A deferred snoop replay reuses its own entry, so only new allocations use the pool.
  always_comb begin
    if (take_miss_victim) begin
      pool_take = 2'd2;
    end else if (take_upgrade || take_miss_free || take_evict_last || (is_remote && snoop_invalidate)) begin
      pool_take = 2'd1;
    end else begin
      pool_take = 2'd0;
    end
  end

  assign defer_set_valid   = snoop_defer;
  assign defer_set_index   = busy_index;
  assign defer_clear_valid = is_replay && deferred_snoop;
  assign defer_clear_index = own_index;

  // B4 register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_valid  <= 1'b0;
      alloc0_valid  <= 1'b0;
      alloc1_valid  <= 1'b0;
      retire_valid  <= 1'b0;
      count_retry   <= 1'b0;
      count_forward <= 1'b0;
    end else begin
      update_valid  <= lookup_valid;
      alloc0_valid  <= next_alloc0_valid;
      alloc1_valid  <= next_alloc1_valid;
      retire_valid  <= next_retire_valid;
      count_retry   <= send_retry;
      count_forward <= send_forward;
    end
  end

  dir_clock_gate u_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    update_line  <= lookup_msg.addr[LINE_SET_LSB +: LOCAL_ADDR_BITS];
    update_set   <= next_set;
    alloc0_index <= next_alloc0_index;
    alloc0_kind  <= next_alloc0_kind;
    alloc1_index <= pool_index1;
    victim_tag   <= next_victim_tag;
    retire_index <= own_index;
    changed_last <= changed_way;
    live_last    <= to_pending || to_shared || to_exclusive;
  end

endmodule
