// Reference model of the directory slice, used by the top testbench as its scoreboard
package dir_ref_pkg;

  // sizes and fixed timing
  localparam int TABLE_DEPTH    = 40;
  localparam int BANKS          = 4;
  localparam int SETS           = 256;
  localparam int WAYS           = 4;
  localparam int SOCKETS        = 4;
  localparam int BANK_INDICES   = 4;
  localparam int LATENCY        = 9;
  localparam int INGRESS_DEPTH  = 8;
  localparam int FIRST_CREDIT   = 5;
  localparam int EGRESS_CREDITS = 15;
  localparam int CORE_RESET_MIN = 64;
  localparam int REG_RESET_MIN  = 4;
  localparam int CLEAR_CYCLES   = 128;
  // each bank's credits for the local fabric, remote link and proxy sinks
  localparam int BANK_CREDITS [3] = '{4, 4, 2};

  // inbound opcodes
  localparam bit [3:0] OP_RD_SHD    = 4'd1;
  localparam bit [3:0] OP_RD_OWN    = 4'd2;
  localparam bit [3:0] OP_UPGRADE   = 4'd3;
  localparam bit [3:0] OP_EVICT     = 4'd4;
  localparam bit [3:0] OP_INV_ACK   = 4'd5;
  localparam bit [3:0] OP_SNP_INV   = 4'd8;
  localparam bit [3:0] OP_SNP_SHD   = 4'd9;
  localparam bit [3:0] OP_FILL_SHD  = 4'd10;
  localparam bit [3:0] OP_FILL_EXC  = 4'd11;
  localparam bit [3:0] OP_EVICT_ACK = 4'd12;

  // outbound opcodes
  localparam bit [3:0] OP_FORWARD    = 4'd1;
  localparam bit [3:0] OP_BACK_INV   = 4'd2;
  localparam bit [3:0] OP_GRANT      = 4'd3;
  localparam bit [3:0] OP_RETRY      = 4'd4;
  localparam bit [3:0] OP_LINK_READ  = 4'd8;
  localparam bit [3:0] OP_LINK_EVICT = 4'd9;
  localparam bit [3:0] OP_SNP_ACK    = 4'd10;

  // way states and grant kinds
  localparam bit [2:0] ST_INV = 3'd0;
  localparam bit [2:0] ST_SHD = 3'd1;
  localparam bit [2:0] ST_EXC = 3'd2;
  localparam bit [2:0] ST_PND = 3'd3;
  localparam bit [1:0] GRANT_SHARED    = 2'd0;
  localparam bit [1:0] GRANT_EXCLUSIVE = 2'd1;
  localparam bit [1:0] GRANT_EVICTED   = 2'd2;

  // register map
  localparam bit [15:0] REG_ID          = 16'h000;
  localparam bit [15:0] REG_CONFIG      = 16'h004;
  localparam bit [15:0] REG_STATUS      = 16'h008;
  localparam bit [15:0] REG_IRQ_ENABLE  = 16'h00C;
  localparam bit [15:0] REG_INJECT      = 16'h010;
  localparam bit [15:0] REG_OCCUPANCY   = 16'h014;
  localparam bit [15:0] REG_FATAL_CAUSE = 16'h018;
  localparam bit [15:0] REG_BANK_CE     = 16'h020;
  localparam bit [15:0] REG_BANK_UE     = 16'h024;
  localparam bit [15:0] REG_BANK_ERR    = 16'h028;
  localparam bit [15:0] REG_BANK_LOOKUP = 16'h02C;
  localparam bit [15:0] REG_LF_CE       = 16'h060;
  localparam bit [15:0] REG_LF_DROP     = 16'h064;
  localparam bit [15:0] REG_RL_CE       = 16'h068;
  localparam bit [15:0] REG_RL_DROP     = 16'h06C;
  localparam bit [15:0] REG_MISROUTED   = 16'h070;
  localparam bit [15:0] REG_UNEXPECTED  = 16'h074;
  localparam bit [15:0] REG_RETRY_COUNT = 16'h080;
  localparam bit [15:0] REG_FWD_COUNT   = 16'h084;
  localparam bit [31:0] ID_VALUE        = 32'h0D1C_0001;

  // record kinds and phases
  localparam int K_READ        = 0;
  localparam int K_UPGRADE     = 1;
  localparam int K_VICTIM      = 2;
  localparam int K_LOCAL_EVICT = 3;
  localparam int K_SNOOP       = 4;
  localparam int PH_INVAL  = 0;
  localparam int PH_LINK   = 1;
  localparam int PH_WAIT   = 2;
  localparam int PH_REPLAY = 3;

  // expectation kinds
  localparam int X_DIRECT = 0;
  localparam int X_LAZY   = 1;
  localparam int X_FILL   = 2;
  localparam int X_LEVICT = 3;
  localparam int X_REFUSED = 4;
  localparam int S_DIRECT = 0;
  localparam int S_MERGED = 1;
  localparam int S_REPLAY = 2;

  // decisions of a local lookup
  localparam int D_RETRY       = 0;
  localparam int D_GRANT       = 1;
  localparam int D_FORWARD     = 2;
  localparam int D_UPGRADE     = 3;
  localparam int D_MISS        = 4;
  localparam int D_MISS_EVICT  = 5;
  localparam int D_LOCAL_EVICT = 6;
  localparam int D_EVICT_KEEP  = 7;
  localparam int D_LAZY        = 8;

  // socket states
  localparam bit [1:0] SK_I = 2'd0;
  localparam bit [1:0] SK_S = 2'd1;
  localparam bit [1:0] SK_E = 2'd2;

  typedef struct packed {
    bit [20:0] tag;
    bit [2:0]  state;
    bit [3:0]  sharers;
    bit [1:0]  fwd;
  } way_t;

  typedef struct {
    int       kind;
    int       way;
    bit [1:0] grant;
    bit [1:0] target;
    bit       give_up;
    int       alloc;
  } decision_t;

  bit failed;

  function automatic void fail(string text);
    if (!failed) begin
      $display("BENCH FAIL %s", text);
      failed = 1;
    end
    $finish;
  endfunction

  // SEC-DED code: data bit i at the i-th position (from 1) that is not a power of two
  function automatic bit [6:0][63:0] masks64();
    bit [6:0][63:0] masks;
    int i;
    masks = '0;
    i = 0;
    for (int position = 1; i < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int k = 0; k < 7; k++) begin
          if (((position >> k) & 1) != 0) masks[k][i] = 1'b1;
        end
        i++;
      end
    end
    return masks;
  endfunction

  function automatic bit [6:0][119:0] masks120();
    bit [6:0][119:0] masks;
    int i;
    masks = '0;
    i = 0;
    for (int position = 1; i < 120; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int k = 0; k < 7; k++) begin
          if (((position >> k) & 1) != 0) masks[k][i] = 1'b1;
        end
        i++;
      end
    end
    return masks;
  endfunction

  localparam bit [6:0][63:0]  MASK64  = masks64();
  localparam bit [6:0][119:0] MASK120 = masks120();

  function automatic bit [7:0] check64(bit [63:0] data);
    bit [7:0] check;
    for (int k = 0; k < 7; k++) check[k] = ^(data & MASK64[k]);
    check[7] = ^{data, check[6:0]};
    return check;
  endfunction

  function automatic bit [7:0] check120(bit [119:0] data);
    bit [7:0] check;
    for (int k = 0; k < 7; k++) check[k] = ^(data & MASK120[k]);
    check[7] = ^{data, check[6:0]};
    return check;
  endfunction

  function automatic bit [71:0] encode64(bit [63:0] data);
    return {check64(data), data};
  endfunction

  function automatic bit [127:0] encode120(bit [119:0] data);
    return {check120(data), data};
  endfunction

  // 0 clean, 1 corrected, 2 uncorrectable
  function automatic int decode64(bit [71:0] word, output bit [63:0] data);
    bit [6:0] syndrome;
    bit parity;
    int powers;
    int index;
    for (int k = 0; k < 7; k++) syndrome[k] = ^(word[63:0] & MASK64[k]) ^ word[64 + k];
    parity = ^word;
    data = word[63:0];
    if (syndrome == 0 && !parity) return 0;
    if (!parity) return 2;
    if (syndrome == 0 || (syndrome & (syndrome - 1)) == 0) return 1;
    powers = 0;
    for (int k = 0; k < 7; k++) if ((1 << k) <= syndrome) powers++;
    index = int'(syndrome) - powers - 1;
    if (index >= 64) return 2;
    data[index] = ~data[index];
    return 1;
  endfunction

  // message fields
  function automatic bit [63:0] payload(bit [3:0] opcode, bit [5:0] node, bit [1:0] socket, bit [9:0] tag,
                                        bit [34:0] addr, bit [6:0] aux);
    return {opcode, node, socket, tag, addr, aux};
  endfunction

  function automatic bit [3:0]  f_op(bit [63:0] m);     return m[63:60]; endfunction
  function automatic bit [5:0]  f_node(bit [63:0] m);   return m[59:54]; endfunction
  function automatic bit [1:0]  f_sock(bit [63:0] m);   return m[53:52]; endfunction
  function automatic bit [9:0]  f_tag(bit [63:0] m);    return m[51:42]; endfunction
  function automatic bit [34:0] f_addr(bit [63:0] m);   return m[41:7]; endfunction
  function automatic bit [6:0]  f_aux(bit [63:0] m);    return m[6:0]; endfunction

  function automatic bit [34:0] line_of(bit [3:0] slice, int bank, int set, bit [20:0] tag);
    return {tag, 8'(set), 2'(bank), slice};
  endfunction

  function automatic int bank_of(bit [34:0] line);   return int'(line[5:4]); endfunction
  function automatic int set_of(bit [34:0] line);    return int'(line[13:6]); endfunction
  function automatic bit [9:0] set_key(bit [34:0] line); return line[13:4]; endfunction

  // Ingress credits. A request takes one, and gets it back unless the slice drops it for a double-bit error, whose
  // class the slice cannot know. A response takes none.
  function automatic bit is_response(bit rl_port, bit [3:0] op);
    if (rl_port) return op == OP_FILL_SHD || op == OP_FILL_EXC || op == OP_EVICT_ACK;
    return op == OP_INV_ACK;
  endfunction

  function automatic bit takes_credit(bit rl_port, bit [3:0] op);
    return !is_response(rl_port, op);
  endfunction

  function automatic bit returns_credit(bit rl_port, bit [3:0] op, bit uncorrectable);
    return takes_credit(rl_port, op) && !uncorrectable;
  endfunction

  function automatic int lowest(bit [3:0] mask);
    for (int k = 0; k < 4; k++) if (mask[k]) return k;
    return -1;
  endfunction

  function automatic string show(bit [63:0] m);
    return $sformatf("op=%0d node=%0d sock=%0d tag=%0d addr=%h aux=%h", m[63:60], m[59:54], m[53:52], m[51:42],
                     m[41:7], m[6:0]);
  endfunction

  // motion of one lookup, held from its evaluation until its first message is seen
  class motion_t;
    bit [9:0] key;
    bit       live;
  endclass

  // A remote snoop as its bank may still hold it, with the latest edge at which it can have been issued
  class snoop_sample;
    longint at_edge;
    longint issued_by = 64'h7fff_ffff_ffff_ffff;
  endclass

  class merged_t;
    bit [5:0]  node;
    bit [9:0]  tag;
    bit        shared;
  endclass

  // one table entry as the bench sees it
  class txn_rec;
    int        kind;
    int        phase;
    bit [34:0] line;
    int        bank;
    bit [1:0]  sock;
    bit [9:0]  tag;
    bit        own;
    bit        excl;
    bit [5:0]  snp_node;
    bit [9:0]  snp_tag;
    bit        snp_shared;
    int        index = -1;
    int        inv_count[4];
    bit [3:0]  inv_spare;
    bit [3:0]  own_left;
    bit [3:0]  own_out;
    int        inv_out = -1;
    bit        relaxed;
    bit        mark;
    bit        fill_excl;
    bit        deferred;
    bit        defer_shared;
    bit [5:0]  defer_node;
    bit [9:0]  defer_tag;
    motion_t   motion;
    snoop_sample sample;
    longint    created;
    longint    inv_seq;
  endclass

  class lf_exp;
    int        kind;
    bit [63:0] expected;
    txn_rec    rec;
    bit [3:0]  op;
    bit [1:0]  sock;
    bit [9:0]  tag;
    bit [34:0] line;
    bit [1:0]  prior;
    bit        invalidated;
    longint    seq;
    longint    at_edge;
    int        wait_cycles;
    bit        exact;
    motion_t   motion;
    decision_t decision;
    way_t      prior_way;
    txn_rec    made;
    txn_rec    victim;
    int        spare_low;
    bit        busy_may;
  endclass

  class snp_exp;
    int        kind;
    bit [34:0] line;
    bit        shared;
    bit        aux0;
    txn_rec    rec;
    longint    at_edge;
    int        wait_cycles;
    bit        exact;
    motion_t   motion;
    snoop_sample sample;
  endclass

  class dir_model;
    bit [5:0] node_id;
    bit [3:0] slice_id;

    way_t dir [BANKS][SETS][WAYS];
    txn_rec recs [bit [34:0]];
    bit [34:0] index_line [int];
    lf_exp lfx [bit [11:0]];
    snp_exp snx [bit [15:0]];
    int motion [bit [9:0]];
    longint unstable [bit [34:0]];

    bit [7:0] sock [bit [34:0]];
    int perm [bit [34:0]];
    bit lost [bit [34:0]];
    longint evict_seq [bit [36:0]];
    longint fill_at [bit [34:0]];

    int held [BANKS];
    int pool [BANKS];
    longint returning [BANKS][$];
    longint refilling [BANKS][$];
    snoop_sample snoop_samples [BANKS][$];
    lf_exp refusable [bit [11:0]];

    // each bank's output queue, as edges at which its messages leave, counted from the edge that samples the request;
    // for each sink the messages that hold its credits, oldest first
    longint out_last [BANKS];
    longint out_sink [BANKS][3][$];

    // registers
    bit [31:0] config_value;
    bit [2:0]  status;
    bit [2:0]  irq_enable;
    bit [2:0]  fatal_cause;
    bit [1:0]  inject_bank;
    bit [15:0] bank_ce [BANKS];
    bit [15:0] bank_ue [BANKS];
    bit [8:0]  bank_err [BANKS];
    bit [31:0] bank_lookups [BANKS];
    bit [15:0] lf_ce, lf_drop, rl_ce, rl_drop, misrouted, unexpected;
    bit [31:0] retry_count, forward_count;

    // observations
    longint now;
    longint seq;
    int lat_lf_min [BANKS];
    int lat_lf_max [BANKS];
    int lat_rl_min [BANKS];
    int lat_rl_max [BANKS];
    int exact_latency_seen;
    int direct_lf, direct_rl;
    int unexpected_retries;
    bit allow_index_retry;

    function new();
      reset();
      config_value = 0;
    endfunction

    // rst_n: the whole core and the partners
    function void reset();
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SETS; s++) begin
          for (int w = 0; w < WAYS; w++) dir[b][s][w] = '0;
        end
        held[b] = BANK_INDICES;
        returning[b].delete();
        refilling[b].delete();
        snoop_samples[b].delete();
        out_last[b] = -100;
        for (int k = 0; k < 3; k++) out_sink[b][k].delete();
        bank_ce[b] = 0;
        bank_ue[b] = 0;
        bank_err[b] = 0;
        bank_lookups[b] = 0;
        lat_lf_min[b] = 1000000;
        lat_lf_max[b] = 0;
        lat_rl_min[b] = 1000000;
        lat_rl_max[b] = 0;
      end
      for (int b = 0; b < BANKS; b++) pool[b] = TABLE_DEPTH / BANKS - BANK_INDICES;
      recs.delete();
      index_line.delete();
      lfx.delete();
      refusable.delete();
      snx.delete();
      motion.delete();
      unstable.delete();
      sock.delete();
      perm.delete();
      lost.delete();
      evict_seq.delete();
      fill_at.delete();
      config_value = 0;
      node_id = 0;
      slice_id = 0;
      status = 0;
      irq_enable = 0;
      fatal_cause = 0;
      inject_bank = 0;
      lf_ce = 0;
      lf_drop = 0;
      rl_ce = 0;
      rl_drop = 0;
      misrouted = 0;
      unexpected = 0;
      retry_count = 0;
      forward_count = 0;
    endfunction

    // motion bookkeeping
    function motion_t hold(bit [34:0] line, bit enable);
      motion_t token = new;
      token.key = set_key(line);
      token.live = enable;
      if (enable) begin
        if (motion.exists(token.key)) motion[token.key]++;
        else motion[token.key] = 1;
      end
      return token;
    endfunction

    function void release_motion(motion_t token);
      if (token == null || !token.live) return;
      token.live = 0;
      motion[token.key]--;
      if (motion[token.key] == 0) motion.delete(token.key);
    endfunction

    function bit set_quiet(bit [34:0] line);
      return !motion.exists(set_key(line));
    endfunction

    function bit line_stable(bit [34:0] line);
      if (unstable.exists(line) && unstable[line] > now) return 0;
      if (recs.exists(line) && recs[line].phase == PH_REPLAY) return 0;
      return 1;
    endfunction

    // Table indices, estimated for a bank that has had time to refill. Each bank owns a quarter of the table and is
    // granted only its own free entries.
    function void refill();
      for (int b = 0; b < BANKS; b++) begin
        while (held[b] < BANK_INDICES && pool[b] > 0) begin
          held[b]++;
          pool[b]--;
        end
      end
    endfunction

    // A bank holds a taken index again five cycles after the update stage that took it, one a cycle, and the
    // lookup may have waited in its queue, so for a while the bank may hold fewer than the model counts.
    localparam int REFILL_WINDOW = 16;

    function void take_indices(int bank, int count);
      held[bank] -= count;
      for (int k = 0; k < count; k++) refilling[bank].push_back(now + REFILL_WINDOW);
      refill();
    endfunction

    function void retire(txn_rec rec);
      if (!recs.exists(rec.line) || recs[rec.line] != rec) fail($sformatf("model retires a missing entry %h", rec.line));
      recs.delete(rec.line);
      if (rec.index >= 0) index_line.delete(rec.index);
      pool[rec.bank]++;
      refill();
    endfunction

    function txn_rec new_rec(int kind, bit [34:0] line);
      txn_rec rec = new;
      rec.kind = kind;
      rec.line = line;
      rec.bank = bank_of(line);
      rec.created = now;
      for (int k = 0; k < 4; k++) rec.inv_count[k] = 0;
      if (recs.exists(line)) fail($sformatf("model: two entries for line %h", line));
      recs[line] = rec;
      return rec;
    endfunction

    function bit inv_done(txn_rec rec);
      if (rec.inv_out >= 0) return 0;
      for (int k = 0; k < 4; k++) if (rec.inv_count[k] != 0) return 0;
      return 1;
    endfunction

    function int occupancy();
      return recs.num();
    endfunction

    // A bank's messages leave in lookup order, one a cycle, and each takes one of its sink's credits (four for each
    // egress port, two for the proxy), which is back four cycles after the message left. A command that can cause
    // back-invalidates also waits for every local fabric credit. Returns how many cycles the message of a lookup
    // sampled at at_edge waits in the queue.
    function int queue_wait(int bank, int sink, bit back_invalidate, longint at_edge);
      longint leave = at_edge;
      if (leave < out_last[bank] + 1) leave = out_last[bank] + 1;
      if (out_sink[bank][sink].size() == BANK_CREDITS[sink] && leave < out_sink[bank][sink][0] + 4)
        leave = out_sink[bank][sink][0] + 4;
      if (back_invalidate && out_sink[bank][0].size() > 0 && leave < out_sink[bank][0][$] + 4)
        leave = out_sink[bank][0][$] + 4;
      out_sink[bank][sink].push_back(leave);
      if (out_sink[bank][sink].size() > BANK_CREDITS[sink]) void'(out_sink[bank][sink].pop_front());
      out_last[bank] = leave;
      return int'(leave - at_edge);
    endfunction

    function int decision_wait(decision_t d, bit [3:0] op, bit [1:0] s, bit [34:0] line, longint at_edge);
      int b = bank_of(line);
      case (d.kind)
        D_LOCAL_EVICT, D_MISS: return queue_wait(b, 2, 0, at_edge);
        D_MISS_EVICT: return queue_wait(b, 2, 1, at_edge);
        D_UPGRADE: begin
          way_t way = dir[b][set_of(line)][d.way];
          return queue_wait(b, 2, (way.sharers & ~(4'(1 << s))) != 0, at_edge);
        end
        default: return queue_wait(b, 0, 0, at_edge);
      endcase
    endfunction

    // directory lookups
    function int find_way(bit [34:0] line);
      int b = bank_of(line);
      int s = set_of(line);
      for (int w = 0; w < WAYS; w++) begin
        way_t way = dir[b][s][w];
        if (way.state >= ST_SHD && way.state <= ST_PND && way.tag == line[34:14]) return w;
      end
      return -1;
    endfunction

    // A line whose fill replay kept its entry for a deferred snoop must not become a victim, so the bank retries every
    // miss that needs a victim until the snoop's replay.
    function bit deferral_in_bank(int b);
      foreach (recs[line]) if (recs[line].bank == b && recs[line].deferred) return 1;
      return 0;
    endfunction

    function decision_t decide_local(bit [3:0] op, bit [1:0] s, bit [34:0] line);
      decision_t d;
      int b = bank_of(line);
      int st = set_of(line);
      int w;
      way_t way;
      d.kind = D_RETRY;
      d.way = -1;
      d.grant = 0;
      d.target = 0;
      d.give_up = 0;
      d.alloc = 0;
      if (recs.exists(line)) begin
        txn_rec rec = recs[line];
        if (rec.phase == PH_REPLAY && (rec.kind == K_READ || rec.kind == K_UPGRADE)) d.kind = D_LAZY;
        return d;
      end
      w = find_way(line);
      d.way = w;
      if (w >= 0) way = dir[b][st][w];
      if (op == OP_EVICT) begin
        if (w < 0 || !way.sharers[s]) begin
          d.kind = D_GRANT;
          d.grant = GRANT_EVICTED;
        end else if (way.sharers == 4'(1 << s)) begin
          d.kind = D_LOCAL_EVICT;
          d.alloc = 1;
        end else begin
          d.kind = D_EVICT_KEEP;
          d.grant = GRANT_EVICTED;
        end
      end else if (w >= 0) begin
        if (way.state == ST_PND) fail($sformatf("model: pending way without an entry, line %h", line));
        if (way.state == ST_SHD) begin
          if (op == OP_RD_SHD) begin
            if (way.sharers[s]) begin
              d.kind = D_GRANT;
              d.grant = GRANT_SHARED;
            end else begin
              d.kind = D_FORWARD;
              d.target = way.fwd;
            end
          end else begin
            d.kind = D_UPGRADE;
            d.alloc = 1;
          end
        end else begin
          if (way.fwd != s) begin
            d.kind = D_FORWARD;
            d.target = way.fwd;
            d.give_up = 1;
          end else begin
            d.kind = D_GRANT;
            d.grant = GRANT_EXCLUSIVE;
          end
        end
      end else begin
        int free_way = -1;
        int victim = -1;
        for (int k = WAYS - 1; k >= 0; k--) begin
          if (dir[b][st][k].state == ST_INV || dir[b][st][k].state > ST_PND) free_way = k;
          if (dir[b][st][k].state == ST_SHD || dir[b][st][k].state == ST_EXC) victim = k;
        end
        if (free_way >= 0) begin
          d.kind = D_MISS;
          d.way = free_way;
          d.alloc = 1;
        end else if (victim >= 0 && !deferral_in_bank(b)) begin
          d.kind = D_MISS_EVICT;
          d.way = victim;
          d.alloc = 2;
        end else begin
          d.kind = D_RETRY;
        end
      end
      if (d.alloc > 0 && held[b] - d.alloc < 1) begin
        d.kind = D_RETRY;
        d.alloc = 0;
      end
      return d;
    endfunction

    // allocations a local request would make now
    function int would_allocate(bit [3:0] op, bit [1:0] s, bit [34:0] line);
      decision_t d = decide_local(op, s, line);
      return d.alloc;
    endfunction

    function bit [63:0] direct_message(decision_t d, bit [3:0] op, bit [1:0] s, bit [9:0] tag, bit [34:0] line);
      case (d.kind)
        D_RETRY:   return payload(OP_RETRY, node_id, s, tag, line, 0);
        D_GRANT, D_EVICT_KEEP: return payload(OP_GRANT, node_id, s, tag, line, 7'(d.grant));
        D_FORWARD: return payload(OP_FORWARD, node_id, d.target, tag, line, {4'b0, d.give_up, s});
        default:   return 0;
      endcase
    endfunction

    // carries out a decision on the directory; returns 1 when the answer goes straight to lf_out
    function bit apply_local(decision_t d, bit [3:0] op, bit [1:0] s, bit [9:0] tag, bit [34:0] line, motion_t token);
      int b = bank_of(line);
      int st = set_of(line);
      way_t way;
      txn_rec rec;
      if (d.way >= 0) way = dir[b][st][d.way];
      case (d.kind)
        D_RETRY, D_GRANT: return 1;
        D_FORWARD: begin
          if (d.give_up) begin
            way.sharers = 4'(1 << s);
            way.state = ST_EXC;
          end else begin
            way.sharers[s] = 1'b1;
          end
          way.fwd = s;
          dir[b][st][d.way] = way;
          return 1;
        end
        D_EVICT_KEEP: begin
          way.sharers[s] = 1'b0;
          if (way.fwd == s) way.fwd = 2'(lowest(way.sharers));
          dir[b][st][d.way] = way;
          return 1;
        end
        D_LOCAL_EVICT: begin
          rec = new_rec(K_LOCAL_EVICT, line);
          rec.sock = s;
          rec.tag = tag;
          rec.excl = (way.state == ST_EXC);
          rec.phase = PH_LINK;
          rec.motion = token;
          way.state = ST_INV;
          dir[b][st][d.way] = way;
          take_indices(b, 1);
          return 0;
        end
        D_UPGRADE: begin
          rec = new_rec(K_UPGRADE, line);
          rec.sock = s;
          rec.tag = tag;
          rec.own = 1;
          for (int k = 0; k < 4; k++) rec.inv_count[k] = (way.sharers[k] && k != s) ? 1 : 0;
          rec.own_left = way.sharers & ~(4'(1 << s));
          rec.inv_seq = seq;
          rec.phase = inv_done(rec) ? PH_LINK : PH_INVAL;
          rec.motion = token;
          way.state = ST_PND;
          dir[b][st][d.way] = way;
          take_indices(b, 1);
          return 0;
        end
        D_MISS, D_MISS_EVICT: begin
          if (d.kind == D_MISS_EVICT) begin
            txn_rec victim = new_rec(K_VICTIM, line_of(slice_id, b, st, way.tag));
            for (int k = 0; k < 4; k++) victim.inv_count[k] = way.sharers[k] ? 1 : 0;
            victim.inv_seq = seq;
            victim.excl = (way.state == ST_EXC);
            victim.phase = inv_done(victim) ? PH_LINK : PH_INVAL;
            victim.motion = token;
          end
          rec = new_rec(K_READ, line);
          rec.sock = s;
          rec.tag = tag;
          rec.own = (op != OP_RD_SHD);
          rec.phase = PH_LINK;
          rec.motion = token;
          way = '0;
          way.tag = line[34:14];
          way.state = ST_PND;
          dir[b][st][d.way] = way;
          take_indices(b, d.alloc);
          return 0;
        end
        default: return 0;
      endcase
    endfunction

    // a local request as the slice samples it at at_edge
    function void local_request(bit [3:0] op, bit [1:0] s, bit [9:0] tag, bit [34:0] line, longint at_edge, bit exact,
                                bit gated);
      decision_t d;
      lf_exp e;
      bit [11:0] key = {s, tag};
      int b = bank_of(line);
      motion_t token;
      if (lfx.exists(key)) fail($sformatf("bench reused socket %0d tag %0d", s, tag));
      seq++;
      bank_lookups[b]++;
      token = hold(line, gated);
      d = decide_local(op, s, line);
      e = new;
      e.wait_cycles = decision_wait(d, op, s, line, at_edge);
      e.op = op;
      e.sock = s;
      e.tag = tag;
      e.line = line;
      e.at_edge = at_edge;
      e.exact = exact;
      e.motion = token;
      e.seq = seq;
      e.prior = socket_state(line, s);
      if (op == OP_EVICT) begin
        set_socket(line, s, SK_I);
        evict_seq[{s, line}] = seq;
      end
      if (d.kind == D_LAZY) begin
        e.kind = X_LAZY;
        e.rec = recs[line];
        e.exact = 0;
        lfx[key] = e;
        return;
      end
      e.decision = d;
      if (d.way >= 0) e.prior_way = dir[b][set_of(line)][d.way];
      e.busy_may = unstable.exists(line) && unstable[line] > at_edge && find_way(line) < 0;
      e.spare_low = lowest_held(b, at_edge) - d.alloc;
      if (refusable.exists(key)) refusable.delete(key);
      if (apply_local(d, op, s, tag, line, token)) begin
        e.kind = X_DIRECT;
        e.expected = direct_message(d, op, s, tag, line);
        lfx[key] = e;
      end else if (d.alloc > 0) begin
        e.kind = X_REFUSED;
        e.made = recs[line];
        if (d.kind == D_MISS_EVICT) e.victim = recs[line_of(slice_id, b, set_of(line), e.prior_way.tag)];
        refusable[key] = e;
      end
    endfunction

    // Bank indices and the snoop reserve, where the bench sees them only through message times
    //
    // The model returns a victim's index when the home's EVICT_ACK is sent, but the bank gets it back only after the
    // RP_EVICT replay's update stage retires the entry and the engine grants it again (specification, Replays and
    // Table indices), which the bench cannot see. Until the line's settle time has passed the bank may hold fewer
    // indices than the model counts.
    function int lowest_held(int b, longint at_edge);
      int pending = 0;
      int low;
      while (returning[b].size() > 0 && returning[b][0] <= at_edge) void'(returning[b].pop_front());
      while (refilling[b].size() > 0 && refilling[b][0] <= at_edge) void'(refilling[b].pop_front());
      pending = returning[b].size();
      low = held[b] + pool[b] - pending;
      if (low > held[b]) low = held[b];
      return low - refilling[b].size();
    endfunction

    // A local lookup in its update stage takes its indices only if the bank still holds more than there are remote
    // snoops behind it in the pipeline, at most two (specification, Table indices). A snoop can be behind a lookup
    // sampled at edge E and answered at edge R only if it was issued in the two cycles after the lookup's issue, so
    // it was sampled by edge R - 7 and was not issued before edge E + 4. A snoop's earliest answer or back-invalidate
    // comes six cycles after its issue (specification, Latency without contention), which bounds its issue edge.
    function void snoop_answered(snoop_sample sample);
      if (sample != null && sample.issued_by > now - 6) sample.issued_by = now - 6;
    endfunction

    function int snoops_maybe_behind(int b, longint at_edge);
      int count = 0;
      foreach (snoop_samples[b][k]) begin
        if (snoop_samples[b][k].at_edge <= now - 7 && snoop_samples[b][k].issued_by >= at_edge + 4) count++;
      end
      return (count > 2) ? 2 : count;
    endfunction

    // A RETRY for a lookup that the model sent to the proxy: allowed only while its line may still be busy with a
    // victim's entry, or when the indices that the bank may hold, less the lookup's own, are no more than the snoops
    // that may be behind it. The lookup then changed nothing, so the model takes its allocation back.
    function void refused_allocation(bit [11:0] key);
      lf_exp e = refusable[key];
      int b = bank_of(e.line);
      int behind = snoops_maybe_behind(b, e.at_edge);
      refusable.delete(key);
      if (!e.busy_may && e.spare_low > behind)
        fail($sformatf("lf_out: RETRY for socket %0d tag %0d (line %h), which the model sent to the proxy with %0d indices to spare and room for at most %0d snoops behind it",
                       e.sock, e.tag, e.line, e.spare_low, behind));
      if (!recs.exists(e.made.line) || recs[e.made.line] != e.made || e.made.index >= 0)
        fail($sformatf("lf_out: RETRY for line %h after its transaction was seen", e.line));
      recs.delete(e.made.line);
      if (e.victim != null) begin
        if (!recs.exists(e.victim.line) || recs[e.victim.line] != e.victim || e.victim.index >= 0)
          fail($sformatf("lf_out: RETRY for line %h after its victim %h was seen", e.line, e.victim.line));
        recs.delete(e.victim.line);
      end
      dir[b][set_of(e.line)][e.decision.way] = e.prior_way;
      pool[b] += e.decision.alloc;
      refill();
      e.kind = X_REFUSED;
      e.exact = 0;
      e.expected = payload(OP_RETRY, node_id, e.sock, e.tag, e.line, 0);
      lfx[key] = e;
    endfunction

    // An allocation is seen once its entry sends a message, so it can no longer be refused.
    function void allocation_seen(txn_rec rec);
      foreach (refusable[key]) begin
        if (refusable[key].made == rec || refusable[key].victim == rec) begin
          refusable.delete(key);
          return;
        end
      end
    endfunction

    // a remote snoop as the slice samples it at at_edge
    function void remote_snoop(bit shared, bit [5:0] node, bit [9:0] tag, bit [34:0] line, longint at_edge, bit exact,
                               bit gated);
      int b = bank_of(line);
      int st = set_of(line);
      bit [15:0] key = {node, tag};
      snp_exp e;
      motion_t token;
      int w;
      if (snx.exists(key)) fail($sformatf("bench reused snoop node %0d tag %0d", node, tag));
      seq++;
      bank_lookups[b]++;
      token = hold(line, gated);
      while (snoop_samples[b].size() > 0 && snoop_samples[b][0].issued_by < now - 1000) void'(snoop_samples[b].pop_front());
      e = new;
      e.sample = new;
      e.sample.at_edge = at_edge;
      snoop_samples[b].push_back(e.sample);
      e.line = line;
      e.shared = shared;
      e.at_edge = at_edge;
      e.exact = exact;
      e.motion = token;
      e.kind = S_DIRECT;
      if (recs.exists(line)) begin
        txn_rec rec = recs[line];
        if ((rec.kind == K_READ || rec.kind == K_UPGRADE) && rec.mark) begin
          if (rec.deferred) fail("bench: two snoops deferred on one entry");
          rec.deferred = 1;
          rec.defer_shared = shared;
          rec.defer_node = node;
          rec.defer_tag = tag;
          e.kind = S_REPLAY;
          e.rec = rec;
          e.exact = 0;
          e.aux0 = 1;
          e.wait_cycles = queue_wait(b, 2, 0, at_edge);
          snx[key] = e;
          return;
        end
        if (rec.kind == K_READ) begin
          e.aux0 = 0;
          e.wait_cycles = queue_wait(b, 1, 0, at_edge);
        end else if (rec.kind == K_UPGRADE && shared) begin
          e.aux0 = 1;
          e.wait_cycles = queue_wait(b, 1, 0, at_edge);
        end else begin
          e.wait_cycles = queue_wait(b, 2, 1, at_edge);
          if (rec.kind == K_UPGRADE) begin
            way_t way;
            w = find_way(line);
            if (w < 0) fail($sformatf("model: upgrade of %h without its way", line));
            way = dir[b][st][w];
            if (rec.phase != PH_WAIT) rec.relaxed = 1;
            // A socket that the upgrade has still to back-invalidate gets one BACK_INV for both when the merge
            // reaches the proxy first, and a second one otherwise.
            for (int k = 0; k < 4; k++) begin
              if (way.sharers[k] && rec.inv_count[k] != 0) rec.inv_spare[k] = 1'b1;
              else if (way.sharers[k]) rec.inv_count[k] = 1;
            end
            rec.inv_seq = seq;
          end
          if (rec.kind == K_SNOOP) begin
            unexpected++;
            status[2] = 1'b1;
          end
          e.kind = S_MERGED;
          e.rec = rec;
          e.exact = 0;
          e.aux0 = 1;
        end
        snx[key] = e;
        return;
      end
      w = find_way(line);
      if (w < 0) begin
        e.aux0 = 0;
        e.wait_cycles = queue_wait(b, 1, 0, at_edge);
      end else begin
        way_t way = dir[b][st][w];
        if (way.state == ST_PND) fail($sformatf("model: pending way without an entry, line %h", line));
        if (way.state == ST_SHD && shared) begin
          e.aux0 = 1;
          e.wait_cycles = queue_wait(b, 1, 0, at_edge);
        end else begin
          txn_rec rec = new_rec(K_SNOOP, line);
          rec.sample = e.sample;
          e.wait_cycles = queue_wait(b, 2, 1, at_edge);
          rec.snp_node = node;
          rec.snp_tag = tag;
          rec.snp_shared = shared;
          for (int k = 0; k < 4; k++) rec.inv_count[k] = way.sharers[k] ? 1 : 0;
          rec.inv_seq = seq;
          rec.phase = PH_INVAL;
          rec.motion = token;
          way.state = ST_INV;
          dir[b][st][w] = way;
          take_indices(b, 1);
          e.kind = S_REPLAY;
          e.rec = rec;
          e.exact = 0;
          e.aux0 = 1;
          e.motion = null;
        end
      end
      snx[key] = e;
    endfunction

    // responses that the bench sends
    function bit inv_ack_sent(bit [1:0] s, bit [9:0] tag, bit [34:0] line);
      txn_rec rec;
      if (!recs.exists(line)) return 0;
      rec = recs[line];
      if (rec.inv_out != s || rec.index != tag) return 0;
      rec.inv_out = -1;
      if (rec.own_out[s]) begin
        rec.own_out[s] = 1'b0;
        rec.own_left[s] = 1'b0;
      end
      if (!inv_done(rec)) return 1;
      if (rec.phase == PH_INVAL) begin
        if (rec.kind == K_SNOOP) begin
          rec.phase = PH_REPLAY;
          bank_lookups[rec.bank]++;
        end else begin
          rec.phase = PH_LINK;
        end
      end
      return 1;
    endfunction

    function bit fill_sent(bit [9:0] tag, bit [34:0] line, bit excl, bit gated);
      txn_rec rec;
      lf_exp e;
      if (!recs.exists(line)) return 0;
      rec = recs[line];
      if (!(rec.kind == K_READ || rec.kind == K_UPGRADE) || rec.phase != PH_WAIT || rec.index != tag) return 0;
      seq++;
      rec.mark = 1;
      rec.fill_excl = excl;
      rec.phase = PH_REPLAY;
      bank_lookups[rec.bank]++;
      perm[line] = excl ? 2 : 1;
      fill_at[line] = now + 1;
      e = new;
      e.kind = X_FILL;
      e.rec = rec;
      e.sock = rec.sock;
      e.tag = rec.tag;
      e.line = line;
      e.at_edge = now;
      e.seq = seq;
      e.motion = hold(line, gated);
      if (lfx.exists({rec.sock, rec.tag})) fail("model: grant key in use");
      lfx[{rec.sock, rec.tag}] = e;
      return 1;
    endfunction

    function bit evict_ack_sent(bit [9:0] tag, bit [34:0] line, longint settle);
      txn_rec rec;
      if (!recs.exists(line)) return 0;
      rec = recs[line];
      if (!(rec.kind == K_VICTIM || rec.kind == K_LOCAL_EVICT) || rec.phase != PH_WAIT || rec.index != tag) return 0;
      bank_lookups[rec.bank]++;
      if (rec.kind == K_LOCAL_EVICT) begin
        lf_exp e = new;
        rec.phase = PH_REPLAY;
        e.kind = X_LEVICT;
        e.rec = rec;
        e.sock = rec.sock;
        e.tag = rec.tag;
        e.line = line;
        e.at_edge = now;
        e.expected = payload(OP_GRANT, node_id, rec.sock, rec.tag, line, 7'(GRANT_EVICTED));
        if (lfx.exists({rec.sock, rec.tag})) fail("model: grant key in use");
        lfx[{rec.sock, rec.tag}] = e;
      end else begin
        retire(rec);
        unstable[line] = now + settle;
        returning[rec.bank].push_back(now + settle);
      end
      return 1;
    endfunction

    function void unexpected_response();
      unexpected++;
      status[2] = 1'b1;
    endfunction

    // socket and home state
    function bit [1:0] socket_state(bit [34:0] line, int s);
      if (!sock.exists(line)) return SK_I;
      return sock[line][2 * s +: 2];
    endfunction

    function void set_socket(bit [34:0] line, int s, bit [1:0] state);
      bit [7:0] states = sock.exists(line) ? sock[line] : 8'h00;
      int owners;
      int readers;
      states[2 * s +: 2] = state;
      if (states == 0) begin
        if (sock.exists(line)) sock.delete(line);
      end else begin
        sock[line] = states;
      end
      if (lost.exists(line)) return;
      owners = 0;
      readers = 0;
      for (int k = 0; k < 4; k++) begin
        if (states[2 * k +: 2] == SK_E) owners++;
        if (states[2 * k +: 2] == SK_S) readers++;
      end
      if (owners > 1 || (owners == 1 && readers > 0))
        fail($sformatf("line %h held by two writers in the node (sockets %b)", line, states));
      if (state != SK_I && (!perm.exists(line) || perm[line] < int'(state)))
        fail($sformatf("socket %0d holds line %h beyond the node's permission from the home", s, line));
    endfunction

    function bit node_holds(bit [34:0] line);
      return sock.exists(line);
    endfunction

    // A socket that sent EVICT after its read drops the read's data when it arrives, as the directory has dropped it.
    function bit evicted_since(bit [1:0] s, bit [34:0] line, lf_exp e);
      return e != null && evict_seq.exists({s, line}) && evict_seq[{s, line}] > e.seq;
    endfunction

    function void apply_lf_effects(bit [63:0] m, lf_exp e);
      bit [34:0] line = f_addr(m);
      bit [1:0] requester = 2'(f_aux(m) & 7'h03);
      case (f_op(m))
        OP_GRANT: begin
          if (!evicted_since(f_sock(m), line, e)) begin
            if (f_aux(m) == GRANT_SHARED && socket_state(line, f_sock(m)) != SK_E) set_socket(line, f_sock(m), SK_S);
            if (f_aux(m) == GRANT_EXCLUSIVE) set_socket(line, f_sock(m), SK_E);
          end
        end
        OP_FORWARD: begin
          if (f_aux(m) & 7'h04) begin
            set_socket(line, f_sock(m), SK_I);
            if (!evicted_since(requester, line, e)) set_socket(line, requester, SK_E);
          end else if (!evicted_since(requester, line, e)) begin
            set_socket(line, requester, SK_S);
          end
        end
        OP_RETRY: begin
          if (e != null && e.op == OP_EVICT && evict_seq.exists({e.sock, line}) && evict_seq[{e.sock, line}] == e.seq)
            evict_seq.delete({e.sock, line});
          if (e != null && e.op == OP_EVICT && e.prior != SK_I && !e.invalidated) set_socket(line, e.sock, e.prior);
        end
        default: ;
      endcase
    endfunction

    // evaluation of a fill's replay when its answer is seen
    function bit [63:0] fill_replay(txn_rec rec);
      int b = rec.bank;
      int st = set_of(rec.line);
      int w = -1;
      bit [63:0] answer;
      for (int k = 0; k < WAYS; k++) begin
        if (dir[b][st][k].state == ST_PND && dir[b][st][k].tag == rec.line[34:14]) w = k;
      end
      if (w < 0) begin
        answer = payload(OP_RETRY, node_id, rec.sock, rec.tag, rec.line, 0);
      end else begin
        way_t way = '0;
        way.tag = rec.line[34:14];
        way.state = rec.fill_excl ? ST_EXC : ST_SHD;
        way.sharers = 4'(1 << rec.sock);
        way.fwd = rec.sock;
        dir[b][st][w] = way;
        answer = payload(OP_GRANT, node_id, rec.sock, rec.tag, rec.line, rec.fill_excl ? 7'd1 : 7'd0);
      end
      return answer;
    endfunction

    // the snoop deferred on an entry, performed right after the fill's replay
    function void deferred_snoop(txn_rec rec);
      int b = rec.bank;
      int st = set_of(rec.line);
      int w = find_way(rec.line);
      bit [15:0] key = {rec.defer_node, rec.defer_tag};
      snp_exp e = snx[key];
      seq++;
      bank_lookups[b]++;
      rec.deferred = 0;
      if (w < 0 || (dir[b][st][w].state == ST_SHD && rec.defer_shared)) begin
        e.kind = S_DIRECT;
        e.aux0 = (w >= 0);
        retire(rec);
        return;
      end
      begin
        way_t way = dir[b][st][w];
        rec.kind = K_SNOOP;
        rec.snp_node = rec.defer_node;
        rec.snp_tag = rec.defer_tag;
        rec.snp_shared = rec.defer_shared;
        for (int k = 0; k < 4; k++) rec.inv_count[k] = way.sharers[k] ? 1 : 0;
        rec.inv_spare = '0;
        rec.inv_seq = seq;
        rec.inv_out = -1;
        rec.phase = PH_INVAL;
        way.state = ST_INV;
        dir[b][st][w] = way;
        e.kind = S_REPLAY;
        e.rec = rec;
        e.aux0 = 1;
      end
    endfunction

    function void note_latency(int bank, longint at_edge, bit rl_path);
      int latency = int'(now - at_edge);
      if (rl_path) begin
        if (latency < lat_rl_min[bank]) lat_rl_min[bank] = latency;
        if (latency > lat_rl_max[bank]) lat_rl_max[bank] = latency;
      end else begin
        if (latency < lat_lf_min[bank]) lat_lf_min[bank] = latency;
        if (latency > lat_lf_max[bank]) lat_lf_max[bank] = latency;
      end
    endfunction

    // an lf_out message sampled by the partner at at_edge now
    function void observe_lf(bit [71:0] word);
      bit [63:0] m = word[63:0];
      bit [34:0] line = m[41:7];
      if (word[71:64] != check64(m))
        fail($sformatf("lf_out check bits %h, expected %h for %s", word[71:64], check64(m), show(m)));
      case (f_op(m))
        OP_FORWARD, OP_GRANT, OP_RETRY: begin
          bit [11:0] key = (f_op(m) == OP_FORWARD) ? {m[1:0], f_tag(m)} : {f_sock(m), f_tag(m)};
          lf_exp e;
          bit [63:0] expected;
          if (!lfx.exists(key) && f_op(m) == OP_RETRY && refusable.exists(key)) refused_allocation(key);
          if (!lfx.exists(key)) fail($sformatf("lf_out: unexpected %s", show(m)));
          e = lfx[key];
          case (e.kind)
            X_DIRECT: begin
              expected = e.expected;
              // a line without a way may still be busy with its victim's entry
              if (e.busy_may && f_op(m) == OP_RETRY && e.decision.kind == D_GRANT) begin
                expected = payload(OP_RETRY, node_id, e.sock, e.tag, e.line, 0);
                e.exact = 0;
              end
            end
            X_LEVICT, X_REFUSED: expected = e.expected;
            X_LAZY: begin
              if (recs.exists(e.line) && recs[e.line] == e.rec) begin
                expected = payload(OP_RETRY, node_id, e.sock, e.tag, e.line, 0);
              end else begin
                decision_t d = decide_local(e.op, e.sock, e.line);
                if (d.kind == D_LAZY) fail("model: request raced two fills");
                if (!apply_local(d, e.op, e.sock, e.tag, e.line, null))
                  fail($sformatf("bench: request after a fill of %h went to the proxy", e.line));
                expected = direct_message(d, e.op, e.sock, e.tag, e.line);
              end
            end
            X_FILL: expected = fill_replay(e.rec);
            default: expected = 0;
          endcase
          if (m != expected) fail($sformatf("lf_out: got %s, expected %s", show(m), show(expected)));
          if (e.exact) begin
            if (now - e.at_edge != LATENCY + e.wait_cycles)
              fail($sformatf("lf_out: latency %0d cycles for %s, expected %0d", now - e.at_edge, show(m), LATENCY + e.wait_cycles));
            exact_latency_seen++;
          end
          if (e.kind == X_DIRECT) begin
            note_latency(bank_of(line), e.at_edge, 0);
            direct_lf++;
          end
          lfx.delete(key);
          release_motion(e.motion);
          if (f_op(m) == OP_RETRY) retry_count++;
          if (f_op(m) == OP_FORWARD) forward_count++;
          apply_lf_effects(m, e);
          if (e.kind == X_FILL) begin
            if (e.rec.deferred) deferred_snoop(e.rec);
            else retire(e.rec);
          end
          if (e.kind == X_LEVICT) retire(e.rec);
        end
        OP_BACK_INV: begin
          txn_rec rec;
          int s = f_sock(m);
          if (!recs.exists(line)) fail($sformatf("lf_out: back-invalidate for a line without a transaction, %s", show(m)));
          rec = recs[line];
          if (m != payload(OP_BACK_INV, node_id, 2'(s), f_tag(m), line, 0) || f_tag(m) >= TABLE_DEPTH)
            fail($sformatf("lf_out: malformed back-invalidate %s", show(m)));
          if (rec.inv_out >= 0)
            fail($sformatf("lf_out: back-invalidate to socket %0d before socket %0d acknowledged, line %h", s, rec.inv_out, line));
          if (rec.inv_count[s] == 0 && !rec.inv_spare[s])
            fail($sformatf("lf_out: back-invalidate to socket %0d not in the mask, line %h", s, line));
          if (!rec.relaxed) begin
            for (int k = 0; k < s; k++)
              if (rec.inv_count[k] != 0) fail($sformatf("lf_out: back-invalidate to socket %0d ahead of socket %0d, line %h", s, k, line));
          end
          foreach (lfx[key]) begin
            if (lfx[key].line == line && lfx[key].seq < rec.inv_seq)
              fail($sformatf("lf_out: back-invalidate of %h to socket %0d overtook the answer to socket %0d tag %0d of an older lookup",
                             line, s, key[11:10], key[9:0]));
            if (lfx[key].line == line && lfx[key].op == OP_EVICT && lfx[key].sock == s) lfx[key].invalidated = 1;
          end
          learn_index(rec, f_tag(m));
          allocation_seen(rec);
          snoop_answered(rec.sample);
          if (rec.inv_count[s] != 0) rec.inv_count[s]--;
          else rec.inv_spare[s] = 1'b0;
          if (rec.own_left[s]) rec.own_out[s] = 1'b1;
          rec.inv_out = s;
          release_motion(rec.motion);
          set_socket(line, s, SK_I);
        end
        default: fail($sformatf("lf_out: illegal opcode, %s", show(m)));
      endcase
    endfunction

    function void learn_index(txn_rec rec, bit [9:0] tag);
      if (tag >= TABLE_DEPTH) fail($sformatf("entry index %0d beyond the table", tag));
      if (rec.index >= 0) begin
        if (rec.index != tag) fail($sformatf("line %h: entry index %0d, earlier %0d", rec.line, tag, rec.index));
        return;
      end
      if (index_line.exists(int'(tag))) fail($sformatf("entry index %0d given to lines %h and %h", tag, index_line[int'(tag)], rec.line));
      rec.index = tag;
      index_line[int'(tag)] = rec.line;
    endfunction

    // an rl_out message sampled by the home at at_edge now; returns the kind of service it asks for
    function void observe_rl(bit [71:0] word);
      bit [63:0] m = word[63:0];
      bit [34:0] line = m[41:7];
      txn_rec rec;
      if (word[71:64] != check64(m))
        fail($sformatf("rl_out check bits %h, expected %h for %s", word[71:64], check64(m), show(m)));
      case (f_op(m))
        OP_LINK_READ: begin
          if (!recs.exists(line)) fail($sformatf("rl_out: link read without a transaction, %s", show(m)));
          rec = recs[line];
          // A snoop merged into an upgrade may reach the proxy only after the link read has left, so then only the
          // upgrade's own back-invalidates must be acknowledged.
          if (!(rec.kind == K_READ || rec.kind == K_UPGRADE) || !(rec.phase == PH_LINK && inv_done(rec) ||
              rec.relaxed && rec.phase != PH_WAIT && rec.own_left == 0))
            fail($sformatf("rl_out: link read out of step (kind %0d phase %0d), %s", rec.kind, rec.phase, show(m)));
          if (m != payload(OP_LINK_READ, node_id, rec.sock, f_tag(m), line, {6'b0, rec.own}))
            fail($sformatf("rl_out: got %s, expected link read from socket %0d own %0d", show(m), rec.sock, rec.own));
          learn_index(rec, f_tag(m));
          allocation_seen(rec);
          rec.phase = PH_WAIT;
          release_motion(rec.motion);
        end
        OP_LINK_EVICT: begin
          if (!recs.exists(line)) fail($sformatf("rl_out: link evict without a transaction, %s", show(m)));
          rec = recs[line];
          if (!(rec.kind == K_VICTIM || rec.kind == K_LOCAL_EVICT) || rec.phase != PH_LINK || !inv_done(rec))
            fail($sformatf("rl_out: link evict out of step (kind %0d phase %0d), %s", rec.kind, rec.phase, show(m)));
          if (m != payload(OP_LINK_EVICT, node_id, f_sock(m), f_tag(m), line, {6'b0, rec.excl}))
            fail($sformatf("rl_out: got %s, expected link evict exclusive %0d", show(m), rec.excl));
          learn_index(rec, f_tag(m));
          allocation_seen(rec);
          if (node_holds(line) && !lost.exists(line)) fail($sformatf("rl_out: link evict of %h while a socket holds it", line));
          perm[line] = 0;
          rec.phase = PH_WAIT;
          release_motion(rec.motion);
        end
        OP_SNP_ACK: begin
          bit [15:0] key = {f_node(m), f_tag(m)};
          snp_exp e;
          if (!snx.exists(key)) fail($sformatf("rl_out: unexpected %s", show(m)));
          e = snx[key];
          snoop_answered(e.sample);
          if (m != payload(OP_SNP_ACK, f_node(m), f_sock(m), f_tag(m), e.line, {6'b0, e.aux0}))
            fail($sformatf("rl_out: got %s, expected snoop ack of %h with aux %0d", show(m), e.line, e.aux0));
          if (e.kind == S_MERGED && !inv_done(e.rec))
            fail($sformatf("rl_out: merged snoop ack of %h before the back-invalidates were acknowledged", e.line));
          if (e.kind == S_REPLAY) begin
            if (e.rec.phase != PH_REPLAY || e.rec.kind != K_SNOOP || !inv_done(e.rec))
              fail($sformatf("rl_out: snoop ack of %h before its back-invalidates completed", e.line));
            retire(e.rec);
          end
          if (e.exact) begin
            if (now - e.at_edge != LATENCY + e.wait_cycles)
              fail($sformatf("rl_out: latency %0d cycles for %s, expected %0d", now - e.at_edge, show(m), LATENCY + e.wait_cycles));
            exact_latency_seen++;
          end
          if (e.kind == S_DIRECT && e.rec == null) begin
            note_latency(bank_of(line), e.at_edge, 1);
            direct_rl++;
          end
          if (!lost.exists(e.line)) begin
            if (!e.shared && node_holds(e.line)) fail($sformatf("snoop invalidate of %h acknowledged while a socket holds it", e.line));
            if (e.shared) begin
              for (int k = 0; k < 4; k++)
                if (socket_state(e.line, k) == SK_E) fail($sformatf("snoop shared of %h acknowledged while socket %0d owns it", e.line, k));
            end
          end
          // a fill that the home sent after the snoop keeps the permission that it gave
          if (perm.exists(e.line) && !(fill_at.exists(e.line) && fill_at[e.line] > e.at_edge)) begin
            if (!e.shared) perm[e.line] = 0;
            else if (perm[e.line] > 1) perm[e.line] = 1;
          end
          release_motion(e.motion);
          if (e.rec != null && e.kind == S_REPLAY) release_motion(e.rec.motion);
          snx.delete(key);
        end
        default: fail($sformatf("rl_out: illegal opcode, %s", show(m)));
      endcase
    endfunction

    // error events
    function void bank_error(int bank, int set, bit uncorrectable);
      bank_err[bank] = {uncorrectable, 8'(set)};
      if (uncorrectable) begin
        if (bank_ue[bank] != 16'hFFFF) bank_ue[bank]++;
        status[0] = 1'b1;
        fatal_cause[2] = 1'b1;
        for (int w = 0; w < WAYS; w++) begin
          way_t way = dir[bank][set][w];
          if (way.state != ST_INV) lost[line_of(slice_id, bank, set, way.tag)] = 1;
          dir[bank][set][w] = '0;
        end
      end else begin
        if (bank_ce[bank] != 16'hFFFF) bank_ce[bank]++;
        status[1] = 1'b1;
      end
    endfunction

    function void ingress_error(bit rl_port, bit uncorrectable);
      if (uncorrectable) begin
        if (rl_port) rl_drop++;
        else lf_drop++;
        status[0] = 1'b1;
        fatal_cause[rl_port ? 1 : 0] = 1'b1;
      end else begin
        if (rl_port) rl_ce++;
        else lf_ce++;
        status[1] = 1'b1;
      end
    endfunction

    function void misrouted_message();
      misrouted++;
      status[2] = 1'b1;
    endfunction

    // register map
    function bit [31:0] reg_value(bit [15:0] addr);
      bit [15:0] a = {addr[15:2], 2'b00};
      if (a >= 16'h020 && a < 16'h060) begin
        int b = (a - 16'h020) >> 4;
        case (a[3:0])
          4'h0: return 32'(bank_ce[b]);
          4'h4: return 32'(bank_ue[b]);
          4'h8: return 32'(bank_err[b]);
          default: return bank_lookups[b];
        endcase
      end
      case (a)
        REG_ID:          return ID_VALUE;
        REG_CONFIG:      return config_value;
        REG_STATUS:      return 32'(status);
        REG_IRQ_ENABLE:  return 32'(irq_enable);
        REG_INJECT:      return {26'b0, inject_bank, 4'b0000};
        REG_OCCUPANCY:   return 32'(occupancy());
        REG_FATAL_CAUSE: return 32'(fatal_cause);
        REG_LF_CE:       return 32'(lf_ce);
        REG_LF_DROP:     return 32'(lf_drop);
        REG_RL_CE:       return 32'(rl_ce);
        REG_RL_DROP:     return 32'(rl_drop);
        REG_MISROUTED:   return 32'(misrouted);
        REG_UNEXPECTED:  return 32'(unexpected);
        REG_RETRY_COUNT: return retry_count;
        REG_FWD_COUNT:   return forward_count;
        default:         return 0;
      endcase
    endfunction

    function void reg_write(bit [15:0] addr, bit [31:0] data);
      bit [15:0] a = {addr[15:2], 2'b00};
      if (a >= 16'h020 && a < 16'h060) begin
        int b = (a - 16'h020) >> 4;
        case (a[3:0])
          4'h0: bank_ce[b] = 0;
          4'h4: bank_ue[b] = 0;
          4'hC: bank_lookups[b] = 0;
          default: ;
        endcase
        return;
      end
      case (a)
        REG_CONFIG: begin
          config_value = data & 32'h0000_0F3F;
          node_id = data[5:0];
          slice_id = data[11:8];
        end
        REG_STATUS: begin
          status = status & ~data[2:0];
          if (data[0]) fatal_cause = 0;
        end
        REG_IRQ_ENABLE: irq_enable = data[2:0];
        REG_INJECT:      inject_bank = data[5:4];
        REG_LF_CE:       lf_ce = 0;
        REG_LF_DROP:     lf_drop = 0;
        REG_RL_CE:       rl_ce = 0;
        REG_RL_DROP:     rl_drop = 0;
        REG_MISROUTED:   misrouted = 0;
        REG_UNEXPECTED:  unexpected = 0;
        REG_RETRY_COUNT: retry_count = 0;
        REG_FWD_COUNT:   forward_count = 0;
        default: ;
      endcase
    endfunction

    function bit irq();
      return |(status & irq_enable);
    endfunction

    // end of a run: nothing in flight, and the sockets agree with the directory
    function void check_quiet();
      if (recs.num() != 0) begin
        foreach (recs[line]) fail($sformatf("drain: entry for %h (kind %0d phase %0d) never completed", line, recs[line].kind, recs[line].phase));
      end
      if (lfx.num() != 0) begin
        foreach (lfx[key]) fail($sformatf("drain: no answer to socket %0d tag %0d (line %h)", key[11:10], key[9:0], lfx[key].line));
      end
      if (snx.num() != 0) begin
        foreach (snx[key]) fail($sformatf("drain: no snoop ack to node %0d tag %0d (line %h)", key[15:10], key[9:0], snx[key].line));
      end
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SETS; s++) begin
          for (int w = 0; w < WAYS; w++) begin
            way_t way = dir[b][s][w];
            bit [34:0] line = line_of(slice_id, b, s, way.tag);
            if (way.state == ST_PND) fail($sformatf("drain: way %0d of bank %0d set %0d still pending", w, b, s));
            if ((way.state == ST_SHD || way.state == ST_EXC) && !lost.exists(line)) begin
              for (int k = 0; k < 4; k++) begin
                bit [1:0] want = !way.sharers[k] ? SK_I : (way.state == ST_EXC ? SK_E : SK_S);
                if (socket_state(line, k) != want)
                  fail($sformatf("drain: socket %0d holds %h in state %0d, directory says %0d", k, line, socket_state(line, k), want));
              end
            end
          end
        end
      end
      foreach (sock[line]) begin
        if (!lost.exists(line) && find_way(line) < 0) fail($sformatf("drain: sockets hold %h, which the directory does not list", line));
      end
    endfunction
  endclass

endpackage
