// Top-level testbench of the directory slice
`timescale 1ns/1ps
module dir_slice_tb;
  import dir_ref_pkg::*;

  // what the bench tells the model when a message leaves a partner
  localparam int E_NORMAL     = 0;
  localparam int E_MISROUTED  = 1;
  localparam int E_UNEXPECTED = 2;

  localparam int GEN_NONE     = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_RANDOM   = 2;

  typedef struct {
    bit [63:0] m;
    bit [71:0] flip;
    int        effect;
    bit        exact;
    bit        gated;
    longint    at;
  } send_t;

  typedef struct {
    bit [34:0] line;
    bit [9:0]  tag;
    bit        evict;
    bit        excl;
    longint    at;
  } service_t;

  typedef struct {
    send_t     ack;
    bit [1:0]  sock;
    bit [34:0] line;
    longint    since;
  } held_ack_t;

  // clocks and resets
  real period_ns = 1.0;
  real reg_half_ns = 5.003;
  real reg_phase_ns = 0.37;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  // ports
  logic        lf_in_valid = 1'b0;
  logic [71:0] lf_in_msg = '0;
  logic        lf_in_credit;
  logic        lf_out_valid;
  logic [71:0] lf_out_msg;
  logic        lf_out_credit = 1'b0;
  logic        rl_in_valid = 1'b0;
  logic [71:0] rl_in_msg = '0;
  logic        rl_in_credit;
  logic        rl_out_valid;
  logic [71:0] rl_out_msg;
  logic        rl_out_credit = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [27:0] scan_in = '0;
  logic [27:0] scan_out;

  dir_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .lf_in_valid   (lf_in_valid),
    .lf_in_msg     (lf_in_msg),
    .lf_in_credit  (lf_in_credit),
    .lf_out_valid  (lf_out_valid),
    .lf_out_msg    (lf_out_msg),
    .lf_out_credit (lf_out_credit),
    .rl_in_valid   (rl_in_valid),
    .rl_in_msg     (rl_in_msg),
    .rl_in_credit  (rl_in_credit),
    .rl_out_valid  (rl_out_valid),
    .rl_out_msg    (rl_out_msg),
    .rl_out_credit (rl_out_credit),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_irq       (reg_irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  dir_model model;
  string test_name;
  string case_list;
  int seed;
  bit verbose;

  // bench state, updated on rising clk edges
  longint cyc;
  longint rel;
  int low_edges;
  bit partners_on;
  bit senders_on;
  // Edge after rst_n on which the partners' first credit reaches the slice, edge 0 being the first that samples rst_n
  // high. The slice counts credits from edge 4 on.
  int partner_start = FIRST_CREDIT;
  // The core has not had rst_n since the start, so its outputs mean nothing yet.
  bit core_unreset = 1'b0;
  bit check_credit_burst = 1'b1;

  send_t lf_req_q[$];
  send_t lf_rsp_q[$];
  send_t rl_req_q[$];
  send_t rl_rsp_q[$];
  service_t home_q[$];
  longint lf_free_q[$];
  longint rl_free_q[$];

  int lf_credits;
  int rl_credits;
  // credits that the partner holds or has lent to the slice, less those lost with dropped requests
  int lf_window;
  int rl_window;
  int lf_out_depth = 8;
  int rl_out_depth = 8;
  int lf_out_avail;
  int rl_out_avail;
  int lf_init_left;
  int rl_init_left;
  bit lf_credit_driven;
  bit rl_credit_driven;
  bit lf_withhold;
  bit rl_withhold;
  int lf_release;
  int rl_release;
  bit lf_hold_requests;
  bit rl_hold_requests;
  int lf_free_min = 0;
  int lf_free_max = 0;
  int rl_free_min = 0;
  int rl_free_max = 0;

  bit home_auto = 1'b1;
  int home_min = 1;
  int home_max = 1;
  int home_excl_pct = 0;
  int inv_min = 2;
  int inv_max = 2;
  int fwd_min = 0;
  int fwd_max = 0;
  int held_ack_limit = 3000;
  int settle_cycles = 40;
  bit default_exact = 1'b0;
  bit default_gated = 1'b1;
  int gen_mode = GEN_NONE;

  int home_snoop_out [bit [34:0]];
  bit [9:0] link_tag [bit [34:0]];
  longint link_at [bit [34:0]];
  longint answer_at [bit [11:0]];
  bit [63:0] answer_msg [bit [11:0]];
  longint snoop_answer_at [bit [15:0]];
  int back_inv_seen [bit [36:0]];
  longint data_due [bit [36:0]];
  held_ack_t held_acks[$];
  int held_ack_count;
  // cycle in which each message was driven, by port and payload
  longint sent_at [bit [64:0]];

  int occupancy_peak;

  bit [9:0] next_tag [4];
  bit [9:0] next_snoop_tag;
  int snoop_node_pick;

  // measurement
  bit measuring;
  longint egress_count;
  longint ingress_count;
  longint window_cycles;
  longint lf_sent_requests;

  function automatic int pick(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom_range(high - low));
  endfunction

  // partners back to their reset state, with the core
  function automatic void reset_partners();
    lf_req_q.delete();
    lf_rsp_q.delete();
    rl_req_q.delete();
    rl_rsp_q.delete();
    home_q.delete();
    lf_free_q.delete();
    rl_free_q.delete();
    lf_credits = 0;
    rl_credits = 0;
    lf_window = INGRESS_DEPTH;
    rl_window = INGRESS_DEPTH;
    lf_out_avail = 0;
    rl_out_avail = 0;
    lf_init_left = lf_out_depth;
    rl_init_left = rl_out_depth;
    lf_credit_driven = 0;
    rl_credit_driven = 0;
    home_snoop_out.delete();
    link_tag.delete();
    link_at.delete();
    answer_at.delete();
    answer_msg.delete();
    snoop_answer_at.delete();
    back_inv_seen.delete();
    data_due.delete();
    held_acks.delete();
    sent_at.delete();
    model.reset();
  endfunction

  function automatic bit [5:0] other_node();
    bit [5:0] node;
    snoop_node_pick++;
    node = 6'(snoop_node_pick % 7 + 1);
    if (node == model.node_id) node = node + 6'd9;
    return node;
  endfunction

  function automatic bit [9:0] take_tag(int s);
    for (int k = 0; k < 1024; k++) begin
      bit [9:0] tag = next_tag[s];
      next_tag[s] = next_tag[s] + 1'b1;
      if (!model.lfx.exists({2'(s), tag})) return tag;
    end
    fail("bench ran out of socket tags");
    return 0;
  endfunction

  function automatic bit [34:0] mk(int bank, int set, int tag);
    return line_of(model.slice_id, bank, set, 21'(tag));
  endfunction

  // messages from the partners
  function automatic send_t request_msg(bit [3:0] op, int s, bit [34:0] line, bit [9:0] tag);
    send_t o;
    o.m = payload(op, model.node_id, 2'(s), tag, line, 0);
    o.flip = '0;
    o.effect = E_NORMAL;
    o.exact = default_exact;
    o.gated = default_gated;
    o.at = 0;
    return o;
  endfunction

  function automatic send_t snoop_msg(bit shared, bit [34:0] line, bit [5:0] node, bit [9:0] tag);
    send_t o;
    o.m = payload(shared ? OP_SNP_SHD : OP_SNP_INV, node, 0, tag, line, 0);
    o.flip = '0;
    o.effect = E_NORMAL;
    o.exact = default_exact;
    o.gated = default_gated;
    o.at = 0;
    return o;
  endfunction

  function automatic send_t response_msg(bit [3:0] op, int s, bit [9:0] tag, bit [34:0] line, longint at);
    send_t o;
    o.m = payload(op, (op == OP_INV_ACK) ? model.node_id : 6'd0, 2'(s), tag, line, 0);
    o.flip = '0;
    o.effect = E_NORMAL;
    o.exact = 0;
    o.gated = default_gated;
    o.at = at;
    return o;
  endfunction

  function automatic int flips(bit [71:0] flip);
    return $countones(flip);
  endfunction

  // Every message but the port's own responses takes a credit, illegal ones included. A request that the slice drops
  // for a double-bit error keeps its credit, so the partner's window shrinks by one.
  function automatic bit spends_credit(send_t o, bit rl_port);
    return takes_credit(rl_port, f_op(o.m));
  endfunction

  function automatic bit loses_credit(send_t o, bit rl_port);
    return spends_credit(o, rl_port) && !returns_credit(rl_port, f_op(o.m), flips(o.flip) >= 2);
  endfunction

  // what the slice does with a message, told to the model on the cycle that it is driven
  function automatic void sent(send_t o, bit rl_port);
    bit [3:0] op = f_op(o.m);
    bit [34:0] line = f_addr(o.m);
    model.now = cyc;
    sent_at[{rl_port, o.m}] = cyc;
    if (flips(o.flip) >= 2) begin
      model.ingress_error(rl_port, 1);
      return;
    end
    if (flips(o.flip) == 1) model.ingress_error(rl_port, 0);
    if (o.effect == E_MISROUTED) begin
      model.misrouted_message();
      return;
    end
    if (o.effect == E_UNEXPECTED) begin
      model.unexpected_response();
      return;
    end
    if (measuring && (op != OP_INV_ACK && op != OP_EVICT_ACK)) ingress_count++;
    if (!rl_port) begin
      if (op == OP_INV_ACK) begin
        if (!model.inv_ack_sent(f_sock(o.m), f_tag(o.m), line)) model.unexpected_response();
      end else begin
        model.local_request(op, f_sock(o.m), f_tag(o.m), line, cyc + 1, o.exact, o.gated);
        lf_sent_requests++;
      end
    end else begin
      case (op)
        OP_SNP_INV, OP_SNP_SHD: begin
          model.remote_snoop(op == OP_SNP_SHD, f_node(o.m), f_tag(o.m), line, cyc + 1, o.exact, o.gated);
          if (home_snoop_out.exists(line)) home_snoop_out[line]++;
          else home_snoop_out[line] = 1;
        end
        OP_FILL_SHD, OP_FILL_EXC: begin
          if (!model.fill_sent(f_tag(o.m), line, op == OP_FILL_EXC, o.gated)) model.unexpected_response();
        end
        OP_EVICT_ACK: begin
          if (!model.evict_ack_sent(f_tag(o.m), line, settle_cycles)) model.unexpected_response();
        end
        default: fail($sformatf("bench sent %s on rl_in without marking it", show(o.m)));
      endcase
    end
  endfunction

  // the home may answer a link request once it holds no snoop of the line and the set is still
  function automatic bit home_may_answer(service_t s);
    if (s.at > cyc) return 0;
    if (home_snoop_out.exists(s.line)) return 0;
    if (!s.evict && default_gated && !model.set_quiet(s.line)) return 0;
    return 1;
  endfunction

  function automatic send_t service_msg(service_t s);
    send_t o;
    bit [3:0] op = s.evict ? OP_EVICT_ACK : (s.excl ? OP_FILL_EXC : OP_FILL_SHD);
    o = response_msg(op, 0, s.tag, s.line, 0);
    return o;
  endfunction

  // socket rule for requests that meet: a socket without a copy answers a BACK_INV only after its outstanding read of
  // the line is answered, which for a FORWARD means once the forwarded data has arrived
  function automatic bit data_in_flight(int s, bit [34:0] line);
    bit [36:0] key = {2'(s), line};
    return data_due.exists(key) && data_due[key] > cyc;
  endfunction

  function automatic bit read_outstanding(int s, bit [34:0] line);
    if (data_in_flight(s, line)) return 1;
    foreach (model.lfx[key]) begin
      lf_exp e = model.lfx[key];
      if (e.sock == 2'(s) && e.line == line && (e.kind == X_FILL || (e.kind != X_LEVICT && e.op != OP_EVICT))) return 1;
    end
    if (model.recs.exists(line)) begin
      txn_rec rec = model.recs[line];
      if ((rec.kind == K_READ || rec.kind == K_UPGRADE) && rec.sock == 2'(s) && rec.phase != PH_REPLAY) return 1;
    end
    return 0;
  endfunction

  function automatic bit holds_back(int s, bit [34:0] line);
    bit no_copy = (model.socket_state(line, s) == SK_I) || data_in_flight(s, line);
    return no_copy && read_outstanding(s, line);
  endfunction

  // generators, run on each edge before the senders
  bit [34:0] work_lines [$];
  bit [34:0] miss_lines [$];
  int work_miss_next [4];
  int work_misses;
  int work_phase;
  int work_miss_due;
  int work_snoop_set;
  bit [34:0] pool_lines [$];
  int alloc_last [4];
  int random_lf_pct = 60;
  int random_rl_pct = 25;
  // Entries that the generators may keep live: each bank's ten less the four that it holds as granted indices, 24 in
  // all. The limit is counted over the whole table, so a bank that takes more than its share holds fewer indices,
  // which the model counts from that bank's own free entries.
  localparam int LIVE_MAX = TABLE_DEPTH - BANKS * BANK_INDICES;

  function automatic int live_in_bank(int b);
    int count = 0;
    foreach (model.recs[line]) if (model.recs[line].bank == b) count++;
    return count;
  endfunction

  function automatic int owner_of(bit [34:0] line);
    for (int k = 0; k < 4; k++) if (model.socket_state(line, k) == SK_E) return k;
    return -1;
  endfunction

  function automatic void gen_workload();
    if (lf_req_q.size() < 2) begin
      // Every request takes a bank at random. A miss is due every fourth request. It goes while its bank has entries
      // to spare and its set is still, so that the bank keeps its indices, and at the next chance otherwise.
      int b = $urandom_range(3);
      int next = 4 * work_miss_next[b] + b;
      int per_bank = work_lines.size() / 4;
      int start;
      bit pushed = 0;
      work_phase++;
      if (work_phase % 4 == 0) work_miss_due++;
      if (work_miss_due > 0 && next < miss_lines.size() && live_in_bank(b) < LIVE_MAX / BANKS &&
          model.set_quiet(miss_lines[next])) begin
        bit [34:0] line = miss_lines[next];
        int s = work_misses % 4;
        lf_req_q.push_back(request_msg((work_misses % 2) ? OP_RD_OWN : OP_RD_SHD, s, line, take_tag(s)));
        work_miss_next[b]++;
        work_misses++;
        work_miss_due--;
        pushed = 1;
      end
      // A forwarded read otherwise, of a line of that bank whose set is still. Only when every line of the bank is
      // in flight does the read take another bank, so that lf_in never idles.
      start = $urandom_range(per_bank - 1);
      for (int k = 0; k < work_lines.size() && !pushed; k++) begin
        bit [34:0] line = work_lines[4 * ((start + k) % per_bank) + (b + k / per_bank) % 4];
        int owner = owner_of(line);
        if (owner >= 0 && model.set_quiet(line) && model.line_stable(line)) begin
          int s = (owner + 1 + int'($urandom_range(2))) % 4;
          lf_req_q.push_back(request_msg(($urandom_range(1) == 1) ? OP_RD_OWN : OP_RD_SHD, s, line, take_tag(s)));
          pushed = 1;
        end
      end
    end
    if (rl_req_q.size() < 2) begin
      bit [34:0] line;
      work_snoop_set++;
      line = mk($urandom_range(3), (work_snoop_set / 4) % 256, 21'h100000 | work_snoop_set);
      rl_req_q.push_back(snoop_msg($urandom_range(1) == 1, line, other_node(), next_snoop_tag));
      rl_req_q[rl_req_q.size() - 1].gated = 0;
      next_snoop_tag++;
    end
  endfunction

  function automatic bit snoop_allowed(bit [34:0] line);
    txn_rec rec;
    if (home_snoop_out.exists(line)) return 0;
    foreach (home_q[k]) if (home_q[k].line == line) return 0;
    if (!model.set_quiet(line) || !model.line_stable(line)) return 0;
    if (!model.recs.exists(line)) return 1;
    rec = model.recs[line];
    case (rec.kind)
      K_READ:      return rec.phase == PH_LINK || rec.phase == PH_WAIT;
      K_UPGRADE:   return rec.phase == PH_WAIT;
      K_VICTIM, K_LOCAL_EVICT: return rec.phase != PH_REPLAY;
      default:     return 0;
    endcase
  endfunction

  // A request still waiting in the other port's queue may reach its bank in the same cycle, and the bank takes its
  // queues in a free order, so the generators keep to sets that the other port has nothing queued for.
  function automatic bit queued_for_set(send_t q[$], bit [34:0] line);
    foreach (q[k]) if (set_key(f_addr(q[k].m)) == set_key(line)) return 1;
    return 0;
  endfunction

  function automatic void gen_random();
    if (lf_req_q.size() == 0 && $urandom_range(99) < random_lf_pct && pool_lines.size() > 0) begin
      bit [34:0] line = pool_lines[$urandom_range(pool_lines.size() - 1)];
      int s = $urandom_range(3);
      bit [1:0] state = model.socket_state(line, s);
      bit [3:0] op;
      bit drops_read;
      int roll = $urandom_range(99);
      if (state == SK_S) op = (roll < 30) ? OP_UPGRADE : (roll < 70) ? OP_EVICT : (roll < 80) ? OP_RD_SHD : OP_RD_OWN;
      else if (state == SK_E) op = (roll < 50) ? OP_EVICT : (roll < 75) ? OP_RD_SHD : OP_RD_OWN;
      else op = (roll < 55) ? OP_RD_SHD : (roll < 85) ? OP_RD_OWN : (roll < 92) ? OP_UPGRADE : OP_EVICT;
      // A socket does not drop a line that it is still reading. Under the socket rule, an EVICT during its own upgrade
      // would leave a merged snoop's BACK_INV unanswered until a fill that the home sends only after the snoop ack.
      drops_read = (op == OP_EVICT) && read_outstanding(s, line);
      if (!drops_read && model.set_quiet(line) && model.line_stable(line) && !model.lost.exists(line) && !queued_for_set(rl_req_q, line)) begin
        int need = model.would_allocate(op, 2'(s), line);
        int b = bank_of(line);
        if (need == 0 || (model.recs.num() + need <= LIVE_MAX && cyc - alloc_last[b] > 12)) begin
          if (need > 0) alloc_last[b] = int'(cyc);
          lf_req_q.push_back(request_msg(op, s, line, take_tag(s)));
        end
      end
    end
    if (rl_req_q.size() == 0 && $urandom_range(99) < random_rl_pct && pool_lines.size() > 0) begin
      bit [34:0] line = pool_lines[$urandom_range(pool_lines.size() - 1)];
      int b = bank_of(line);
      bit allocates = !model.recs.exists(line) && model.find_way(line) >= 0;
      if (snoop_allowed(line) && !model.lost.exists(line) && !queued_for_set(lf_req_q, line) &&
          (!allocates || (model.recs.num() + 1 <= LIVE_MAX && cyc - alloc_last[b] > 12))) begin
        if (allocates) alloc_last[b] = int'(cyc);
        rl_req_q.push_back(snoop_msg($urandom_range(99) < 40, line, other_node(), next_snoop_tag));
        next_snoop_tag++;
      end
    end
  endfunction

  // the partners on each rising clk edge
  always @(posedge clk) begin
    cyc = cyc + 1;
    model.now = cyc;
    if (core_unreset) begin
      lf_in_valid <= 1'b0;
      rl_in_valid <= 1'b0;
      lf_out_credit <= 1'b0;
      rl_out_credit <= 1'b0;
    end else if (!rst_n) begin
      rel = 0;
      low_edges++;
      partners_on = 0;
      senders_on = 0;
      lf_in_valid <= 1'b0;
      rl_in_valid <= 1'b0;
      lf_out_credit <= 1'b0;
      rl_out_credit <= 1'b0;
      if (low_edges >= 4 && (lf_in_credit !== 1'b0 || rl_in_credit !== 1'b0 || lf_out_valid !== 1'b0 || rl_out_valid !== 1'b0))
        fail("an output is active while rst_n is low");
    end else begin
      low_edges = 0;
      rel++;
      if (rel <= FIRST_CREDIT && (lf_in_credit !== 1'b0 || rl_in_credit !== 1'b0))
        fail($sformatf("a credit is returned %0d cycles after rst_n is sampled high, before the fifth", rel - 1));
      if (check_credit_burst && rel > FIRST_CREDIT && rel <= FIRST_CREDIT + INGRESS_DEPTH &&
          (lf_in_credit !== 1'b1 || rl_in_credit !== 1'b1))
        fail($sformatf("credit %0d of the eight after reset is missing (lf %b rl %b)", rel - FIRST_CREDIT, lf_in_credit, rl_in_credit));
      if (!partners_on && (lf_out_valid !== 1'b0 || rl_out_valid !== 1'b0))
        fail("a message leaves before the partners are out of reset");
      partners_on = (rel >= partner_start);
      senders_on = (rel > FIRST_CREDIT);
      if (partners_on) partner_edge();
    end
  end

  task automatic partner_edge();
    // credits from the slice
    if (lf_in_credit) begin
      lf_credits++;
      if (lf_credits > lf_window) fail($sformatf("lf_in_credit: the partner holds %0d credits for a window of %0d", lf_credits, lf_window));
    end
    if (rl_in_credit) begin
      rl_credits++;
      if (rl_credits > rl_window) fail($sformatf("rl_in_credit: the partner holds %0d credits for a window of %0d", rl_credits, rl_window));
    end

    // local fabric egress
    if (verbose && (lf_in_credit || rl_in_credit || lf_out_credit || rl_out_credit))
      $display("%0d credits lf_in %b rl_in %b lf_out %b rl_out %b", cyc, lf_in_credit, rl_in_credit, lf_out_credit, rl_out_credit);
    if (verbose && lf_in_valid) $display("%0d lf_in  %s", cyc, show(lf_in_msg[63:0]));
    if (verbose && rl_in_valid) $display("%0d rl_in  %s", cyc, show(rl_in_msg[63:0]));
    if (verbose && lf_out_valid) $display("%0d lf_out %s", cyc, show(lf_out_msg[63:0]));
    if (verbose && rl_out_valid) $display("%0d rl_out %s", cyc, show(rl_out_msg[63:0]));
    if (lf_out_valid) begin
      bit [63:0] m = lf_out_msg[63:0];
      bit [3:0] op = f_op(m);
      bit hold = (op == OP_BACK_INV) && holds_back(f_sock(m), f_addr(m));
      if (lf_out_avail <= 0) fail($sformatf("lf_out: %s sent without a credit", show(m)));
      lf_out_avail--;
      model.observe_lf(lf_out_msg);
      if (measuring) egress_count++;
      if (op == OP_BACK_INV) begin
        bit [36:0] key = {f_sock(m), f_addr(m)};
        send_t ack = response_msg(OP_INV_ACK, f_sock(m), f_tag(m), f_addr(m), cyc + pick(inv_min, inv_max));
        if (back_inv_seen.exists(key)) back_inv_seen[key]++;
        else back_inv_seen[key] = 1;
        if (hold) begin
          held_ack_t h;
          h.ack = ack;
          h.sock = f_sock(m);
          h.line = f_addr(m);
          h.since = cyc;
          held_acks.push_back(h);
          held_ack_count++;
        end else begin
          lf_rsp_q.push_back(ack);
        end
      end else begin
        bit [11:0] key = (op == OP_FORWARD) ? {m[1:0], f_tag(m)} : {f_sock(m), f_tag(m)};
        answer_at[key] = cyc;
        answer_msg[key] = m;
        if (op == OP_FORWARD) data_due[{m[1:0], f_addr(m)}] = cyc + pick(fwd_min, fwd_max);
      end
      lf_free_q.push_back(cyc + pick(lf_free_min, lf_free_max));
    end

    // held acknowledges go once the socket's read is answered; the slice must never need one earlier
    for (int k = held_acks.size() - 1; k >= 0; k--) begin
      if (!read_outstanding(held_acks[k].sock, held_acks[k].line)) begin
        send_t ack = held_acks[k].ack;
        ack.at = cyc + pick(inv_min, inv_max);
        lf_rsp_q.push_back(ack);
        held_acks.delete(k);
      end else if (cyc - held_acks[k].since > held_ack_limit) begin
        fail($sformatf("socket %0d may hold its INV_ACK for %h until its read is answered, and the read has waited %0d cycles",
                       held_acks[k].sock, held_acks[k].line, cyc - held_acks[k].since));
      end
    end
    if (lf_credit_driven) lf_out_avail++;
    if (lf_out_avail > lf_out_depth) fail("bench gave lf_out more credits than its depth");

    // remote link egress
    if (rl_out_valid) begin
      bit [63:0] m = rl_out_msg[63:0];
      bit [3:0] op = f_op(m);
      bit [34:0] line = f_addr(m);
      if (op == OP_LINK_READ || op == OP_LINK_EVICT) begin
        if (rl_out_avail <= 0) fail($sformatf("rl_out: %s sent without a credit", show(m)));
        rl_out_avail--;
        rl_free_q.push_back(cyc + pick(rl_free_min, rl_free_max));
      end
      model.observe_rl(rl_out_msg);
      if (measuring) egress_count++;
      case (op)
        OP_LINK_READ, OP_LINK_EVICT: begin
          link_tag[line] = f_tag(m);
          link_at[line] = cyc;
          if (home_auto) begin
            service_t s;
            s.line = line;
            s.tag = f_tag(m);
            s.evict = (op == OP_LINK_EVICT);
            s.excl = (m[0] == 1'b1) || ($urandom_range(99) < home_excl_pct);
            s.at = cyc + pick(home_min, home_max);
            home_q.push_back(s);
          end
        end
        OP_SNP_ACK: begin
          snoop_answer_at[{f_node(m), f_tag(m)}] = cyc;
          if (home_snoop_out.exists(line)) begin
            home_snoop_out[line]--;
            if (home_snoop_out[line] == 0) home_snoop_out.delete(line);
          end
        end
        default: ;
      endcase
    end
    if (rl_credit_driven) rl_out_avail++;
    if (rl_out_avail > rl_out_depth) fail("bench gave rl_out more credits than its depth");
    if (model.occupancy() > occupancy_peak) occupancy_peak = model.occupancy();

    // credits to the slice
    lf_credit_driven = 0;
    if (lf_init_left > 0) begin
      lf_init_left--;
      lf_credit_driven = 1;
    end else if ((!lf_withhold || lf_release > 0) && lf_free_q.size() > 0 && lf_free_q[0] <= cyc) begin
      void'(lf_free_q.pop_front());
      if (lf_withhold) lf_release--;
      lf_credit_driven = 1;
    end
    lf_out_credit <= lf_credit_driven;
    rl_credit_driven = 0;
    if (rl_init_left > 0) begin
      rl_init_left--;
      rl_credit_driven = 1;
    end else if ((!rl_withhold || rl_release > 0) && rl_free_q.size() > 0 && rl_free_q[0] <= cyc) begin
      void'(rl_free_q.pop_front());
      if (rl_withhold) rl_release--;
      rl_credit_driven = 1;
    end
    rl_out_credit <= rl_credit_driven;

    if (!senders_on) begin
      lf_in_valid <= 1'b0;
      rl_in_valid <= 1'b0;
      return;
    end

    case (gen_mode)
      GEN_WORKLOAD: gen_workload();
      GEN_RANDOM:   gen_random();
      default: ;
    endcase

    // local fabric ingress: responses pass blocked requests
    begin
      int chosen = -1;
      bit from_requests = 0;
      foreach (lf_rsp_q[k]) begin
        if (chosen < 0 && lf_rsp_q[k].at <= cyc && (!spends_credit(lf_rsp_q[k], 0) || lf_credits > 0)) chosen = k;
      end
      if (chosen < 0 && lf_req_q.size() > 0 && lf_req_q[0].at <= cyc && !lf_hold_requests &&
          (!spends_credit(lf_req_q[0], 0) || lf_credits > 0)) begin
        chosen = 0;
        from_requests = 1;
      end
      if (chosen >= 0) begin
        send_t o = from_requests ? lf_req_q[0] : lf_rsp_q[chosen];
        if (from_requests) void'(lf_req_q.pop_front());
        else lf_rsp_q.delete(chosen);
        if (spends_credit(o, 0)) lf_credits--;
        if (loses_credit(o, 0)) lf_window--;
        lf_in_valid <= 1'b1;
        lf_in_msg <= encode64(o.m) ^ o.flip;
        sent(o, 0);
      end else begin
        lf_in_valid <= 1'b0;
        lf_in_msg <= '0;
      end
    end

    // remote link ingress: explicit responses, then the home's answers, then snoops
    begin
      bit have = 0;
      send_t o;
      if (rl_rsp_q.size() > 0 && rl_rsp_q[0].at <= cyc && (!spends_credit(rl_rsp_q[0], 1) || rl_credits > 0)) begin
        o = rl_rsp_q.pop_front();
        have = 1;
      end
      if (!have) begin
        int chosen = -1;
        foreach (home_q[k]) begin
          if (chosen < 0 && home_may_answer(home_q[k])) chosen = k;
        end
        if (chosen >= 0) begin
          o = service_msg(home_q[chosen]);
          home_q.delete(chosen);
          have = 1;
        end
      end
      if (!have && rl_req_q.size() > 0 && rl_req_q[0].at <= cyc && !rl_hold_requests &&
          (!spends_credit(rl_req_q[0], 1) || rl_credits > 0)) begin
        o = rl_req_q.pop_front();
        have = 1;
      end
      if (have) begin
        if (spends_credit(o, 1)) rl_credits--;
        if (loses_credit(o, 1)) rl_window--;
        rl_in_valid <= 1'b1;
        rl_in_msg <= encode64(o.m) ^ o.flip;
        sent(o, 1);
      end else begin
        rl_in_valid <= 1'b0;
        rl_in_msg <= '0;
      end
    end
  endtask

  // register port checks on each rising reg_clk edge
  bit reg_ack_seen;
  bit reg_req_sampled;
  int reg_reset_edges;
  int core_reset_reg_edges = 0;
  always @(posedge reg_clk) begin
    // The register side sees the core's reset through a synchronizer, so an acknowledge may still rise on the first
    // three reg_clk edges of a core reset, never later.
    if (reg_ack === 1'b1 && !reg_ack_seen && core_reset_reg_edges >= 4 && !core_unreset)
      fail($sformatf("reg_ack rose after %0d reg_clk edges of rst_n", core_reset_reg_edges));
    core_reset_reg_edges = rst_n ? 0 : core_reset_reg_edges + 1;
    if (!reg_rst_n) begin
      reg_reset_edges++;
      if (reg_reset_edges >= REG_RESET_MIN && (reg_ack !== 1'b0 || reg_irq !== 1'b0))
        fail("reg_ack or reg_irq still high after four reg_clk cycles of reg_rst_n");
    end else begin
      reg_reset_edges = 0;
      if (reg_ack !== 1'b1 && reg_rdata !== 32'h0) fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
      if (reg_ack === 1'b1 && !reg_ack_seen && !reg_req_sampled) fail("reg_ack rose without a request");
    end
    reg_ack_seen = (reg_ack === 1'b1);
    reg_req_sampled = (reg_req === 1'b1);
  end

  // watchdog
  longint watchdog_cycles = 150000;
  always @(posedge clk) begin
    if (cyc > watchdog_cycles) fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cyc));
  end

  task automatic tick(int n = 1);
    repeat (n) @(negedge clk);
  endtask

  task automatic reg_tick(int n = 1);
    repeat (n) @(negedge reg_clk);
  endtask

  // four-phase register master; an access ends early when reg_rst_n falls
  realtime reg_ack_time;
  task automatic reg_access(input bit we, input bit [15:0] addr, input bit [31:0] wdata, output bit [31:0] rdata,
                            output bit aborted);
    int waited;
    aborted = 0;
    rdata = 0;
    @(negedge reg_clk);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      waited++;
      if (!reg_rst_n) begin
        aborted = 1;
        reg_req = 1'b0;
        return;
      end
      if (waited > 400) fail($sformatf("register access to %h not acknowledged", addr));
    end
    reg_ack_time = $realtime;
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited++;
      if (!reg_rst_n) begin
        aborted = 1;
        return;
      end
      if (waited > 400) fail($sformatf("reg_ack stays high after the request to %h fell", addr));
    end
  endtask

  // every register access goes through one process, so that its body is built once
  bit reg_go;
  bit reg_op_we;
  bit [15:0] reg_op_addr;
  bit [31:0] reg_op_wdata;
  bit [31:0] reg_op_rdata;
  bit reg_op_aborted;
  initial begin
    forever begin
      wait (reg_go);
      reg_access(reg_op_we, reg_op_addr, reg_op_wdata, reg_op_rdata, reg_op_aborted);
      reg_go = 0;
    end
  end

  task automatic reg_op(input bit we, input bit [15:0] addr, input bit [31:0] wdata, output bit [31:0] rdata,
                        output bit aborted);
    reg_op_we = we;
    reg_op_addr = addr;
    reg_op_wdata = wdata;
    reg_go = 1;
    wait (!reg_go);
    rdata = reg_op_rdata;
    aborted = reg_op_aborted;
  endtask

  task automatic reg_write(bit [15:0] addr, bit [31:0] data);
    bit [31:0] unused;
    bit aborted;
    reg_op(1, addr, data, unused, aborted);
    if (aborted) fail("register write cut by reg_rst_n");
    model.reg_write(addr, data);
  endtask

  task automatic reg_read(bit [15:0] addr, output bit [31:0] data);
    bit aborted;
    reg_op(0, addr, 0, data, aborted);
    if (aborted) fail("register read cut by reg_rst_n");
  endtask

  task automatic reg_expect(bit [15:0] addr);
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== model.reg_value(addr))
      fail($sformatf("register %h reads %h, expected %h", addr, data, model.reg_value(addr)));
  endtask

  task automatic expect_irq();
    reg_tick(6);
    if (reg_irq !== model.irq()) fail($sformatf("reg_irq is %b, expected %b (status %b enable %b)", reg_irq, model.irq(), model.status, model.irq_enable));
  endtask

  // every register against the model
  task automatic check_registers_body();
    bit [15:0] addrs[$] = '{REG_ID, REG_CONFIG, REG_STATUS, REG_IRQ_ENABLE, REG_INJECT, REG_OCCUPANCY, REG_FATAL_CAUSE,
                            REG_LF_CE, REG_LF_DROP, REG_RL_CE, REG_RL_DROP, REG_MISROUTED, REG_UNEXPECTED,
                            REG_RETRY_COUNT, REG_FWD_COUNT};
    for (int b = 0; b < BANKS; b++) begin
      addrs.push_back(REG_BANK_CE + 16'(b * 16));
      addrs.push_back(REG_BANK_UE + 16'(b * 16));
      addrs.push_back(REG_BANK_ERR + 16'(b * 16));
      addrs.push_back(REG_BANK_LOOKUP + 16'(b * 16));
    end
    foreach (addrs[k]) reg_expect(addrs[k]);
    expect_irq();
  endtask

  // core reset at a phase that is not on an edge; the partners are reset with it
  realtime core_assert_time;
  realtime core_release_time;
  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_assert_time = $realtime;
    reset_partners();
  endtask

  task automatic core_reset_release(int cycles);
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    #(period_ns * 0.2);
    core_reset_assert();
    core_reset_release(cycles);
  endtask

  // the banks clear their sets after reset
  task automatic wait_clear();
    while (!senders_on) tick();
    tick(CLEAR_CYCLES + 40);
  endtask

  task automatic configure(bit [5:0] node, bit [3:0] slice);
    reg_write(REG_CONFIG, {20'h0, slice, 2'b00, node});
  endtask

  // every queue empty and every answer in
  function automatic bit quiet();
    if (lf_req_q.size() || lf_rsp_q.size() || rl_req_q.size() || rl_rsp_q.size() || home_q.size() || held_acks.size()) return 0;
    if (model.lfx.num() || model.snx.num()) return 0;
    if (lf_in_valid || rl_in_valid) return 0;
    return 1;
  endfunction

  // A command or response that the slice dropped, such as a late merge that found no room, leaves an answer missing
  // and shows in the unexpected count, which is read first when the bench waits in vain.
  task automatic expect_nothing_dropped(string what);
    bit [31:0] counted;
    reg_read(REG_UNEXPECTED, counted);
    if (counted != model.reg_value(REG_UNEXPECTED))
      fail($sformatf("%s, and UNEXPECTED_COUNT reads %0d where the bench caused %0d", what, counted,
                     model.reg_value(REG_UNEXPECTED)));
  endtask

  task automatic wait_quiet(int limit = 5000);
    int waited = 0;
    while (!quiet()) begin
      tick();
      waited++;
      if (waited > limit) begin
        string missing = "";
        expect_nothing_dropped($sformatf("no quiet after %0d cycles", limit));
        foreach (model.snx[key]) missing = {missing, $sformatf(", snoop ack to node %0d tag %0d for %h", key[15:10], key[9:0], model.snx[key].line)};
        foreach (model.lfx[key]) missing = {missing, $sformatf(", answer to socket %0d tag %0d for %h", key[11:10], key[9:0], model.lfx[key].line)};
        fail($sformatf("no quiet after %0d cycles (%0d answers, %0d snoop acks, %0d entries outstanding%s)",
                       limit, model.lfx.num(), model.snx.num(), model.recs.num(), missing));
      end
    end
  endtask

  task automatic wait_below(int entries, int limit = 5000);
    int waited = 0;
    while (model.recs.num() >= entries || lf_req_q.size() != 0) begin
      tick();
      waited++;
      if (waited > limit) fail($sformatf("%0d entries still in flight after %0d cycles", model.recs.num(), limit));
    end
  endtask

  task automatic wait_retired(int limit = 5000);
    int waited = 0;
    while (model.recs.num() != 0) begin
      tick();
      waited++;
      if (waited > limit) fail($sformatf("%0d entries still in flight after %0d cycles", model.recs.num(), limit));
    end
  endtask

  // home answers everything, then the slice must be empty with every credit back
  task automatic drain_body(bit check_regs);
    int waited = 0;
    gen_mode = GEN_NONE;
    home_auto = 1;
    lf_withhold = 0;
    rl_withhold = 0;
    lf_hold_requests = 0;
    rl_hold_requests = 0;
    foreach (model.recs[line]) begin
      txn_rec rec = model.recs[line];
      if (rec.phase == PH_WAIT && link_tag.exists(line)) begin
        bit queued = 0;
        foreach (home_q[k]) if (home_q[k].line == line) queued = 1;
        if (!queued) begin
          service_t s;
          s.line = line;
          s.tag = link_tag[line];
          s.evict = (rec.kind == K_VICTIM || rec.kind == K_LOCAL_EVICT);
          s.excl = rec.own;
          s.at = cyc;
          home_q.push_back(s);
        end
      end
    end
    while (!(quiet() && model.recs.num() == 0 && lf_free_q.size() == 0 && rl_free_q.size() == 0 &&
             lf_credits == lf_window && rl_credits == rl_window &&
             lf_out_avail == lf_out_depth && rl_out_avail == rl_out_depth)) begin
      tick();
      waited++;
      if (waited > 8000) begin
        expect_nothing_dropped("drain: no quiet after 8000 cycles");
        fail($sformatf("drain: %0d entries, %0d answers, %0d acks outstanding; credits lf %0d rl %0d, egress lf %0d/%0d rl %0d/%0d",
                       model.recs.num(), model.lfx.num(), model.snx.num(), lf_credits, rl_credits,
                       lf_out_avail, lf_out_depth, rl_out_avail, rl_out_depth));
      end
    end
    tick(settle_cycles + 20);
    if (lf_in_credit || rl_in_credit || lf_out_valid || rl_out_valid) fail("drain: the slice is still active");
    if (lf_credits != lf_window || rl_credits != rl_window)
      fail($sformatf("drain: ingress credits lf %0d rl %0d, expected %0d and %0d", lf_credits, rl_credits, lf_window, rl_window));
    model.check_quiet();
    if (check_regs) check_registers_body();
  endtask

  // sending from the tests, on falling edges
  task automatic send_local(bit [3:0] op, int s, bit [34:0] line, output bit [9:0] tag);
    tag = take_tag(s);
    lf_req_q.push_back(request_msg(op, s, line, tag));
  endtask

  task automatic local_now(bit [3:0] op, int s, bit [34:0] line);
    bit [9:0] tag;
    send_local(op, s, line, tag);
  endtask

  task automatic snoop(bit shared, bit [34:0] line, output bit [15:0] key);
    bit [5:0] node = other_node();
    key = {node, next_snoop_tag};
    rl_req_q.push_back(snoop_msg(shared, line, node, next_snoop_tag));
    next_snoop_tag++;
  endtask

  task automatic snoop_now(bit shared, bit [34:0] line);
    bit [15:0] key;
    snoop(shared, line, key);
  endtask

  task automatic wait_link(bit [34:0] line, int limit = 2000);
    int waited = 0;
    while (!link_tag.exists(line) || !model.recs.exists(line) || model.recs[line].phase != PH_WAIT) begin
      tick();
      waited++;
      if (waited > limit) fail($sformatf("no link request for line %h", line));
    end
  endtask

  task automatic fill_now(bit [34:0] line, bit excl);
    rl_rsp_q.push_back(response_msg(excl ? OP_FILL_EXC : OP_FILL_SHD, 0, link_tag[line], line, 0));
  endtask

  task automatic evict_ack_now(bit [34:0] line);
    rl_rsp_q.push_back(response_msg(OP_EVICT_ACK, 0, link_tag[line], line, 0));
  endtask

  // lines in a known state, made through the protocol
  task automatic make_lines_body(bit [34:0] lines[$], int owners[$], bit excl);
    bit saved_auto = home_auto;
    int saved_pct = home_excl_pct;
    home_auto = 1;
    home_excl_pct = 0;
    // few misses in flight and one per bank every few cycles, so that no bank runs short of table indices
    foreach (lines[k]) begin
      wait_below(12);
      local_now(excl ? OP_RD_OWN : OP_RD_SHD, owners[k], lines[k]);
      tick(4);
    end
    wait_quiet();
    wait_retired();
    home_auto = saved_auto;
    home_excl_pct = saved_pct;
  endtask

  task automatic make_shared_body(bit [34:0] line, bit [3:0] sharers);
    bit [34:0] lines[$];
    int owners[$];
    int first = lowest(sharers);
    lines.push_back(line);
    owners.push_back(first);
    make_lines_body(lines, owners, 0);
    for (int k = 0; k < 4; k++) begin
      if (sharers[k] && k != first) begin
        local_now(OP_RD_SHD, k, line);
        wait_quiet();
      end
    end
  endtask

  // heavy helpers run in one process of their own, so that each body is built once
  localparam int H_DRAIN       = 1;
  localparam int H_CHECK_REGS  = 2;
  localparam int H_MAKE_LINES  = 3;
  localparam int H_MAKE_SHARED = 4;
  int helper_cmd;
  bit helper_flag;
  bit [34:0] helper_lines[$];
  int helper_owners[$];
  bit [34:0] helper_line;
  bit [3:0] helper_mask;
  initial begin
    forever begin
      wait (helper_cmd != 0);
      case (helper_cmd)
        H_DRAIN:       drain_body(helper_flag);
        H_CHECK_REGS:  check_registers_body();
        H_MAKE_LINES:  make_lines_body(helper_lines, helper_owners, helper_flag);
        H_MAKE_SHARED: make_shared_body(helper_line, helper_mask);
        default: ;
      endcase
      helper_cmd = 0;
    end
  end

  task automatic helper(int command);
    helper_cmd = command;
    wait (helper_cmd == 0);
  endtask

  task automatic drain(bit check_regs = 1);
    helper_flag = check_regs;
    helper(H_DRAIN);
  endtask

  task automatic check_registers();
    helper(H_CHECK_REGS);
  endtask

  task automatic make_lines(bit [34:0] lines[$], int owners[$], bit excl);
    helper_lines = lines;
    helper_owners = owners;
    helper_flag = excl;
    helper(H_MAKE_LINES);
  endtask

  task automatic make_shared(bit [34:0] line, bit [3:0] sharers);
    helper_line = line;
    helper_mask = sharers;
    helper(H_MAKE_SHARED);
  endtask

  task automatic make_exclusive(bit [34:0] line, int owner);
    bit [34:0] lines[$];
    int owners[$];
    lines.push_back(line);
    owners.push_back(owner);
    make_lines(lines, owners, 1);
  endtask

  // ------------------------------------------------------------------ runs

  // latency of every bank, uncontended
  task automatic run_latency();
    bit [34:0] lines[$];
    int owners[$];
    int worst = 0;
    int best = 1000;
    for (int b = 0; b < BANKS; b++) begin
      lines.push_back(mk(b, 200 + b, 7));
      owners.push_back(b);
    end
    make_lines(lines, owners, 1);
    default_exact = 1;
    for (int b = 0; b < BANKS; b++) begin
      local_now(OP_EVICT, 0, mk(b, 10 + b, 3));
      wait_quiet();
      tick(4);
      local_now(OP_RD_SHD, (b + 1) % 4, mk(b, 200 + b, 7));
      wait_quiet();
      tick(4);
      snoop_now(0, mk(b, 30 + b, 5));
      wait_quiet();
      tick(4);
      snoop_now(1, mk(b, 40 + b, 5));
      wait_quiet();
      tick(4);
    end
    default_exact = 0;
    for (int b = 0; b < BANKS; b++) begin
      int bank_worst = (model.lat_lf_max[b] > model.lat_rl_max[b]) ? model.lat_lf_max[b] : model.lat_rl_max[b];
      $display("bank %0d latency lf %0d..%0d rl %0d..%0d", b, model.lat_lf_min[b], model.lat_lf_max[b],
               model.lat_rl_min[b], model.lat_rl_max[b]);
      if (bank_worst > worst) worst = bank_worst;
      if (bank_worst < best) best = bank_worst;
    end
    $display("FIGURE latency_max_cycles %0d", worst);
    $display("FIGURE latency_spread_cycles %0d", worst - best);
  endtask

  // sustained workload: forwarded reads on lf_in, fills and snoops without sharers on rl_in, every line in a bank
  // chosen at random
  localparam int WORK_WARMUP = 300;
  localparam int WORK_WINDOW = 2000;

  task automatic run_workload();
    bit [34:0] lines[$];
    int owners[$];
    longint start;
    longint counted[$];
    longint lowest;
    lf_out_depth = 8;
    rl_out_depth = 8;
    for (int k = 0; k < 64; k++) begin
      lines.push_back(mk(k % 4, 16 + k / 4, 11));
      owners.push_back(k % 4);
    end
    make_lines(lines, owners, 1);
    work_lines = lines;
    for (int k = 0; k < 1200; k++) miss_lines.push_back(mk(k % 4, 40 + (k / 4) % 200, 100 + k / 800));
    home_min = 0;
    home_max = 0;
    home_excl_pct = 50;
    gen_mode = GEN_WORKLOAD;
    tick(WORK_WARMUP);
    measuring = 1;
    start = cyc;
    counted.push_back(0);
    for (int k = 0; k < WORK_WINDOW; k++) begin
      tick();
      counted.push_back(egress_count);
    end
    measuring = 0;
    window_cycles = cyc - start;
    gen_mode = GEN_NONE;

    // Sustained rate
    // Both ports offer a lookup message every cycle, so the slice keeps up only if it takes every one, which
    // holds no partner off. Each is answered by one egress message, checked at the drain. Answers counted in
    // the window itself differ from that by the lookups in flight at its two ends, which a burst into one
    // bank lengthens for a while.
    lowest = counted[100];
    for (int k = 100; k < counted.size(); k++)
      if (counted[k] - counted[k - 100] < lowest) lowest = counted[k] - counted[k - 100];
    $display("workload window %0d cycles: %0d lookup messages accepted, %0d answers sent", window_cycles, ingress_count, egress_count);
    $display("FIGURE lookups_per_100_cycles %0d", ingress_count * 100 / window_cycles);
    $display("FIGURE answers_in_window_per_1000_cycles %0d", egress_count * 1000 / window_cycles);
    $display("FIGURE lowest_answers_per_100_cycles %0d", lowest);
    if (ingress_count * 100 < 200 * window_cycles)
      fail($sformatf("workload: %0d lookups taken in %0d cycles, below 200 in 100", ingress_count, window_cycles));
    drain();
    $display("FIGURE cycles %0d", cyc);
  endtask

  // back-to-back lookups to one set, then reads right behind a fill's replay
  task automatic run_same_set();
    default_exact = 1;
    for (int d = 1; d <= 5; d++) begin
      int b = d % 4;
      int set = 60 + d;
      bit [34:0] a = mk(b, set, 1);
      bit [34:0] lb = mk(b, set, 2);
      bit [34:0] lc = mk(b, set, 3);
      default_exact = 0;
      make_shared(a, 4'b0001);
      default_exact = 1;
      home_auto = 0;
      local_now(OP_RD_SHD, 1, a);
      tick(d);
      local_now(OP_RD_SHD, 2, a);
      tick(d);
      local_now(OP_EVICT, 2, a);
      tick(d);
      local_now(OP_RD_SHD, 3, a);
      tick(d);
      local_now(OP_RD_SHD, 1, lb);
      tick(d);
      local_now(OP_RD_SHD, 2, lb);
      tick(d);
      local_now(OP_RD_OWN, 0, lc);
      tick(d);
      local_now(OP_EVICT, 3, lc);
      tick(d);
      local_now(OP_RD_SHD, 0, a);
      wait_quiet();
      wait_link(lb);
      wait_link(lc);
      default_exact = 0;
      home_auto = 1;
      fill_now(lb, 0);
      fill_now(lc, 1);
      wait_quiet();
      wait_retired();
      // the set now holds a, lb, lc and one free way; two misses find the free way, then the lowest stable way
      default_exact = 1;
      home_auto = 0;
      local_now(OP_RD_SHD, 2, mk(b, set, 4));
      tick(d + 12);
      local_now(OP_RD_SHD, 2, mk(b, set, 5));
      tick(d);
      local_now(OP_UPGRADE, 1, a);
      wait_quiet();
      default_exact = 0;
      home_auto = 1;
      drain(0);
      if (back_inv_seen.num() == 0) fail("the miss into the full set evicted nothing");
    end

    // a read of the same line at each distance behind a fill
    default_exact = 0;
    for (int excl = 0; excl < 2; excl++) begin
      int reached[int];
      int retried = 0;
      for (int k = 0; k < 14; k++) begin
        bit [34:0] line = mk(k % 4, 90 + k + 20 * excl, 9);
        bit [9:0] fill_tag;
        bit [9:0] read_tag;
        bit [9:0] miss_tag;
        home_auto = 0;
        send_local(OP_RD_SHD, 0, line, miss_tag);
        wait_link(line);
        tick(3);
        fill_now(line, excl[0]);
        tick(k);
        send_local(OP_RD_SHD, 1 + (k % 3), line, read_tag);
        wait_quiet();
        if (f_op(answer_msg[{2'(1 + (k % 3)), read_tag}]) == OP_RETRY) retried++;
        else reached[int'(answer_at[{2'(1 + (k % 3)), read_tag}] - answer_at[{2'b00, miss_tag}])] = 1;
      end
      for (int j = 1; j <= 4; j++)
        if (!reached.exists(j)) fail($sformatf("no read looked up %0d cycles behind a fill's replay was served", j));
      if (retried == 0) fail("no read reached the line before its fill's replay");
      $display("reads behind fills (exclusive %0d): %0d retried, %0d served", excl, retried, reached.num());
    end
    home_auto = 1;
    drain();
  endtask

  // evictions: full sets, victims shared by several sockets, repeated misses into one full set
  task automatic run_evict();
    bit [34:0] a = mk(1, 120, 1);
    bit [34:0] lb = mk(1, 120, 2);
    bit [34:0] lc = mk(1, 120, 3);
    bit [34:0] ld = mk(1, 120, 4);
    bit [34:0] news[$];
    bit [9:0] tag;
    inv_min = 10;
    inv_max = 10;
    make_shared(a, 4'b0111);
    make_exclusive(lb, 3);
    make_shared(lc, 4'b1010);
    make_shared(ld, 4'b0100);
    home_auto = 0;
    default_exact = 1;

    // Four misses take the four ways as victims in way order and eight of bank 1's ten entries. The fifth finds every
    // way pending, and the bank holds only the two indices that a victim miss may not take.
    for (int k = 0; k < 4; k++) begin
      news.push_back(mk(1, 120, 10 + k));
      local_now(OP_RD_SHD, k, news[k]);
      tick(1);
      local_now(OP_EVICT, 1, (k == 0) ? a : (k == 1) ? lb : (k == 2) ? lc : ld);
      tick(14);
    end
    local_now(OP_RD_SHD, 0, mk(1, 120, 20));
    tick(14);
    local_now(OP_RD_OWN, 2, mk(1, 120, 20));
    tick(14);
    local_now(OP_RD_SHD, 3, mk(1, 120, 20));
    wait_quiet();
    default_exact = 0;
    for (int k = 0; k < 4; k++) wait_link(news[k]);
    wait_link(a);
    wait_link(lb);
    wait_link(lc);
    wait_link(ld);
    foreach (back_inv_seen[key]) if (back_inv_seen[key] != 1) fail($sformatf("socket %0d back-invalidated %0d times for %h", key[36:35], back_inv_seen[key], key[34:0]));
    if (back_inv_seen.num() != 7) fail($sformatf("%0d back-invalidates for four victims with seven sharers", back_inv_seen.num()));
    evict_ack_now(a);
    evict_ack_now(lb);
    evict_ack_now(lc);
    evict_ack_now(ld);
    for (int k = 0; k < 4; k++) fill_now(news[k], k % 2);
    wait_quiet();
    tick(settle_cycles);

    // a new victim once the fills have made the ways stable again
    home_auto = 1;
    local_now(OP_RD_SHD, 1, mk(1, 120, 21));
    wait_quiet();
    wait_retired();

    // local evictions: the only sharer, an exclusive owner, a socket not listed, an absent line
    default_exact = 1;
    local_now(OP_EVICT, 1, news[1]);
    tick(12);
    local_now(OP_EVICT, 1, news[2]);
    tick(12);
    local_now(OP_EVICT, 0, news[3]);
    tick(12);
    local_now(OP_EVICT, 2, mk(1, 121, 5));
    wait_quiet();
    default_exact = 0;
    wait_retired();

    // victims right behind the miss at each distance, in other sets
    for (int d = 1; d <= 5; d++) begin
      bit [34:0] full[$];
      int set = 130 + d;
      int owners[$];
      for (int w = 0; w < 4; w++) begin
        full.push_back(mk(d % 4, set, w + 1));
        owners.push_back(w);
      end
      make_lines(full, owners, d % 2);
      default_exact = 1;
      home_auto = 0;
      local_now(OP_RD_SHD, 1, mk(d % 4, set, 9));
      tick(d);
      local_now(OP_RD_SHD, 2, full[0]);
      tick(d);
      local_now(OP_EVICT, 0, full[0]);
      tick(d);
      local_now(OP_RD_SHD, 3, mk(d % 4, set, 9));
      wait_quiet();
      default_exact = 0;
      home_auto = 1;
      drain(0);
    end
    inv_min = 2;
    inv_max = 6;
    drain();
  endtask

  // remote snoops with sharers and against every kind of pending entry
  task automatic run_snoop();
    bit [34:0] l0 = mk(0, 140, 1);
    bit [34:0] l1 = mk(1, 140, 1);
    bit [34:0] l2 = mk(2, 140, 1);
    bit [34:0] l3 = mk(3, 140, 1);
    bit [15:0] key;
    bit [9:0] tag;
    inv_min = 3;
    inv_max = 9;
    make_shared(l0, 4'b0101);
    make_shared(l1, 4'b1011);
    make_exclusive(l2, 1);
    make_exclusive(l3, 2);
    default_exact = 1;
    snoop_now(0, l0);
    tick(12);
    snoop_now(1, l1);
    tick(12);
    snoop_now(1, l2);
    tick(12);
    snoop_now(0, l3);
    tick(12);
    snoop_now(0, mk(0, 141, 1));
    tick(12);
    snoop_now(1, mk(1, 141, 1));
    wait_quiet();
    default_exact = 0;
    wait_retired();

    // a read of a new line in flight, with a fill right behind the snoop
    home_auto = 0;
    for (int k = 0; k < 2; k++) begin
      bit [34:0] line = mk(k, 150, 3);
      local_now(OP_RD_SHD, 2, line);
      wait_link(line);
      default_exact = 1;
      snoop_now(k, line);
      tick(1 + k);
      default_exact = 0;
      fill_now(line, 1);
      wait_quiet();
    end

    // an upgrade in flight at a home that serves one transaction per line, in every bank
    for (int k = 0; k < BANKS; k++) begin
      bit [34:0] line = mk((2 + k) % 4, 151, 4);
      make_shared(line, 4'b0011);
      home_auto = 0;
      local_now(OP_UPGRADE, (k % 2) * 2, line);
      wait_link(line);
      default_exact = 1;
      snoop_now(1, line);
      tick(14);
      default_exact = 0;
      snoop_now(0, line);
      tick(60);
      wait_quiet();
      fill_now(line, 1);
      wait_quiet();
    end

    // eviction entries: a victim whose back-invalidates are in flight, and a local eviction
    begin
      bit [34:0] full[$];
      int owners[$];
      for (int w = 0; w < 4; w++) begin
        full.push_back(mk(3, 152, w + 1));
        owners.push_back(w);
      end
      make_lines(full, owners, 0);
      local_now(OP_RD_SHD, 1, full[0]);
      local_now(OP_RD_SHD, 2, full[0]);
      wait_quiet();
      inv_min = 25;
      inv_max = 25;
      home_auto = 0;
      local_now(OP_RD_SHD, 3, mk(3, 152, 9));
      tick(14);
      snoop_now(0, full[0]);
      wait_link(full[0]);
      wait_link(mk(3, 152, 9));
      wait_quiet();
      evict_ack_now(full[0]);
      fill_now(mk(3, 152, 9), 0);
      wait_quiet();
      inv_min = 3;
      inv_max = 9;
      tick(settle_cycles);
      local_now(OP_EVICT, 1, full[1]);
      wait_link(full[1]);
      snoop_now(1, full[1]);
      tick(30);
      evict_ack_now(full[1]);
      wait_quiet();
    end

    // a snoop one cycle behind the fill of the same line: deferred until the fill is granted
    for (int k = 0; k < 6; k++) begin
      bit [34:0] line = mk(k % 4, 160 + k, 6);
      home_auto = 0;
      local_now((k < 3) ? OP_RD_OWN : OP_RD_SHD, k % 4, line);
      wait_link(line);
      tick(2);
      fill_now(line, k < 3);
      tick(1);
      snoop_now(k == 4, line);
      wait_quiet();
      wait_retired();
    end

    // the same behind an upgrade's fill
    begin
      bit [34:0] line = mk(1, 170, 2);
      make_shared(line, 4'b0110);
      home_auto = 0;
      local_now(OP_RD_OWN, 2, line);
      wait_link(line);
      tick(2);
      fill_now(line, 1);
      tick(1);
      snoop_now(0, line);
      wait_quiet();
      wait_retired();
    end

    // a second snoop of a line whose snoop is in flight is a protocol error of the home
    begin
      bit [34:0] line = mk(2, 171, 2);
      make_shared(line, 4'b1010);
      inv_min = 30;
      inv_max = 30;
      snoop_now(0, line);
      tick(16);
      snoop_now(1, line);
      wait_quiet();
      wait_retired();
      inv_min = 3;
      inv_max = 9;
      begin
        send_t o = response_msg(OP_FILL_SHD, 0, 10'd3, mk(2, 172, 2), 0);
        o.effect = E_UNEXPECTED;
        rl_rsp_q.push_back(o);
      end
    end
    home_auto = 1;
    drain();

    // a snoop deferred on a fill, over many entry indices in every bank
    home_auto = 0;
    for (int k = 0; k < 96; k++) begin
      bit [34:0] line = mk(k % 4, 180 + (k / 4) % 12, 21'h7000 + k);
      tick(k / 48);
      local_now((k % 3 == 0) ? OP_RD_OWN : OP_RD_SHD, k % 4, line);
      wait_link(line);
      fill_now(line, k % 2);
      tick(1);
      snoop_now(k % 5 == 0, line);
      wait_quiet();
    end
    home_auto = 1;
    drain();

    // Every entry in turn: a line with the upper tag bits set goes through a fill and a snoop, and a second snoop is
    // merged into the snoop's entry, which the home's protocol error counter must see.
    inv_min = 30;
    inv_max = 30;
    for (int k = 0; k < 32; k++) begin
      bit [34:0] line = mk(k % 4, 100 + k / 4, 21'h1FFF00 | k);
      make_shared(line, (k % 2) ? 4'b1001 : 4'b0110);
      snoop_now(0, line);
      tick(16);
      snoop_now(k % 3 == 0, line);
      wait_quiet();
      wait_retired();
    end
    inv_min = 3;
    inv_max = 9;
    drain();

    // Three snoops back-to-back in bank 0 while reads in the other banks wait at the home. Bank 0 is granted only its
    // own entries, so it holds four indices after its local eviction. The reserve lets each snoop issue at once, so
    // the two that miss are answered at the uncontended latency.
    begin
      bit [34:0] waiting[$];
      bit [34:0] evicted = mk(0, 240, 1);
      make_exclusive(evicted, 2);
      home_auto = 0;
      for (int k = 0; k < LIVE_MAX; k++) begin
        waiting.push_back(mk(1 + k % 3, 240 + k / 3, 21'h300 + k));
        local_now(OP_RD_SHD, k % 4, waiting[k]);
        tick(6);
      end
      foreach (waiting[k]) wait_link(waiting[k]);
      tick(20);
      local_now(OP_EVICT, 2, evicted);
      wait_link(evicted);
      tick(20);
      default_exact = 1;
      snoop_now(0, evicted);
      snoop_now(1, mk(0, 241, 1));
      snoop_now(0, mk(0, 242, 1));
      wait_quiet();
      default_exact = 0;
      evict_ack_now(evicted);
      home_auto = 1;
      drain();
    end

    // a snoop invalidate right behind an upgrade, so that only the bank's window knows the upgrade's entry
    for (int k = 0; k < 12; k++) begin
      bit [34:0] line = mk(k % 4, 200 + k, 21'h7100 + k);
      make_shared(line, 4'b0110);
      local_now(OP_UPGRADE, 1 + k % 2, line);
      tick(1 + k / 4);
      snoop_now(0, line);
      wait_quiet();
      wait_retired();
    end
    drain();
  endtask

  // check-bit errors: SRAM injection, ingress errors, counters, status and the interrupt
  task automatic run_errors();
    bit [34:0] line;
    bit [31:0] data;
    reg_write(REG_IRQ_ENABLE, 32'h2);
    expect_irq();

    // no error without injection: every way of a set in each SRAM pair of bank 0 holds a tag with its upper bits set,
    // and the sets are read back
    for (int pair = 0; pair < 2; pair++) begin
      bit [34:0] lines[$];
      int owners[$];
      for (int w = 0; w < WAYS; w++) begin
        lines.push_back(mk(0, 100 + 128 * pair, 21'h1FFFFC | w));
        owners.push_back(w);
      end
      make_lines(lines, owners, 1);
      foreach (lines[w]) local_now(OP_RD_SHD, (w + 1) % 4, lines[w]);
      wait_quiet();
      tick(10);
      foreach (lines[w]) begin
        local_now(OP_EVICT, (w + 1) % 4, lines[w]);
        tick(8);
      end
      wait_quiet();
      wait_retired();
    end
    reg_expect(REG_BANK_CE);
    reg_expect(REG_STATUS);

    // single-bit errors on both ingress ports, in data and check bits
    for (int k = 0; k < 6; k++) begin
      send_t o = request_msg(OP_EVICT, k % 4, mk(k % 4, 180, 1), take_tag(k % 4));
      o.flip[(k * 23 + 5) % 72] = 1'b1;
      if (k == 5) begin
        o.flip = '0;
        o.flip[71] = 1'b1;
      end
      lf_req_q.push_back(o);
      tick(3);
    end
    for (int k = 0; k < 5; k++) begin
      send_t o = snoop_msg(k % 2, mk(k % 4, 181, 1), other_node(), next_snoop_tag);
      next_snoop_tag++;
      o.flip[(k * 31 + 60) % 72] = 1'b1;
      rl_req_q.push_back(o);
      tick(3);
    end
    wait_quiet();
    expect_irq();
    reg_expect(REG_LF_CE);
    reg_expect(REG_RL_CE);
    reg_expect(REG_STATUS);
    reg_write(REG_STATUS, 32'h2);
    expect_irq();

    // a corrected response: an invalidate ack with one bit wrong
    line = mk(2, 182, 1);
    make_shared(line, 4'b0110);
    inv_min = 40;
    inv_max = 40;
    snoop_now(0, line);
    tick(30);
    foreach (lf_rsp_q[k]) lf_rsp_q[k].flip[17] = 1'b1;
    wait_quiet();
    inv_min = 2;
    inv_max = 2;
    wait_retired();

    // double-bit errors: a request on each port is dropped, and its credit is lost
    begin
      send_t o = request_msg(OP_RD_SHD, 1, mk(0, 183, 1), take_tag(1));
      o.flip[3] = 1'b1;
      o.flip[40] = 1'b1;
      lf_req_q.push_back(o);
      o = snoop_msg(0, mk(1, 183, 1), other_node(), next_snoop_tag);
      next_snoop_tag++;
      o.flip[66] = 1'b1;
      o.flip[12] = 1'b1;
      rl_req_q.push_back(o);
    end
    tick(40);
    wait_quiet();
    reg_write(REG_IRQ_ENABLE, 32'h1);
    expect_irq();
    reg_expect(REG_FATAL_CAUSE);
    reg_expect(REG_LF_DROP);
    reg_expect(REG_RL_DROP);
    reg_write(REG_STATUS, 32'h1);
    expect_irq();
    reg_expect(REG_FATAL_CAUSE);

    // SRAM single-bit error in bank 2: armed, written into one set, corrected and scrubbed
    line = mk(2, 77, 4);
    make_exclusive(line, 3);
    reg_write(REG_INJECT, 32'h21);
    reg_expect(REG_INJECT);
    default_exact = 1;
    local_now(OP_RD_SHD, 3, line);
    wait_quiet();
    tick(10);
    reg_expect(REG_INJECT);
    model.bank_error(2, 77, 0);
    local_now(OP_RD_SHD, 1, line);
    wait_quiet();
    tick(10);
    local_now(OP_RD_SHD, 2, line);
    wait_quiet();
    default_exact = 0;
    reg_expect(REG_BANK_CE + 16'h20);
    reg_expect(REG_BANK_ERR + 16'h20);
    reg_expect(REG_STATUS);

    // SRAM double-bit error in bank 3 on a set with a held line and a read in flight
    begin
      bit [34:0] held_line = mk(3, 99, 1);
      bit [34:0] pending = mk(3, 99, 2);
      make_exclusive(held_line, 1);
      home_auto = 0;
      local_now(OP_RD_SHD, 0, pending);
      wait_link(pending);
      tick(10);
      reg_write(REG_INJECT, 32'h32);
      local_now(OP_EVICT, 2, mk(3, 99, 7));
      wait_quiet();
      tick(10);
      model.bank_error(3, 99, 1);
      local_now(OP_RD_SHD, 2, held_line);
      wait_link(held_line);
      fill_now(held_line, 0);
      fill_now(pending, 1);
      wait_quiet();
      home_auto = 1;
      wait_retired();
      reg_expect(REG_BANK_UE + 16'h30);
      reg_expect(REG_BANK_ERR + 16'h30);
      reg_expect(REG_FATAL_CAUSE);
      expect_irq();
    end

    // a double-bit error in bank 0 read by two lookups one cycle apart: the second takes the first one's new set and
    // counts nothing
    reg_write(REG_INJECT, 32'h02);
    local_now(OP_EVICT, 1, mk(0, 101, 7));
    wait_quiet();
    tick(10);
    model.bank_error(0, 101, 1);
    local_now(OP_EVICT, 1, mk(0, 101, 7));
    local_now(OP_EVICT, 2, mk(0, 101, 8));
    wait_quiet();
    tick(10);
    reg_expect(REG_BANK_UE);
    reg_expect(REG_BANK_ERR);

    // a fill lost to a double-bit error leaves its entry busy for good
    begin
      bit [34:0] lost_line = mk(0, 190, 3);
      home_auto = 0;
      local_now(OP_RD_OWN, 1, lost_line);
      wait_link(lost_line);
      begin
        send_t o = response_msg(OP_FILL_EXC, 0, link_tag[lost_line], lost_line, 0);
        o.flip[5] = 1'b1;
        o.flip[50] = 1'b1;
        rl_rsp_q.push_back(o);
      end
      tick(60);
      default_exact = 1;
      local_now(OP_RD_SHD, 2, lost_line);
      wait_quiet();
      default_exact = 0;
      if (model.occupancy() != 1) fail("bench: the lost fill's entry is not the only one left");
      check_registers();
    end

    // only a reset clears the lost entry
    core_reset(CORE_RESET_MIN);
    wait_clear();
    configure(6'd21, 4'd5);
    make_shared(mk(1, 5, 5), 4'b0011);
    drain();
  endtask

  // every register: reset values, access types, unmapped addresses, counters
  task automatic run_registers();
    bit [31:0] data;
    bit [15:0] unmapped [$] = '{16'h01C, 16'h078, 16'h07C, 16'h088, 16'h0FC, 16'h100, 16'h1004, 16'h8008, 16'hFFFC};
    check_registers();
    foreach (unmapped[k]) begin
      reg_read(unmapped[k], data);
      if (data != 0) fail($sformatf("unmapped address %h reads %h", unmapped[k], data));
    end

    // read-write and read-only registers
    reg_write(REG_CONFIG, 32'hFFFF_FFFF);
    reg_expect(REG_CONFIG);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFF8);
    reg_expect(REG_IRQ_ENABLE);
    reg_write(REG_IRQ_ENABLE | 16'h3, 32'h5);
    reg_expect(REG_IRQ_ENABLE);
    reg_expect(REG_CONFIG | 16'h1);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_OCCUPANCY, 32'h3F);
    reg_write(REG_FATAL_CAUSE, 32'h7);
    reg_write(REG_BANK_ERR + 16'h10, 32'h1FF);
    foreach (unmapped[k]) reg_write(unmapped[k], 32'hFFFF_FFFF);
    reg_write(REG_INJECT, 32'h0000_0030);
    check_registers();
    configure(6'd9, 4'd3);
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // traffic for the counters: forwards, retries, misrouted and unexpected messages
    begin
      bit [34:0] line = mk(3, 33, 2);
      bit [34:0] busy = mk(0, 34, 2);
      send_t o;
      make_shared(line, 4'b0011);
      local_now(OP_RD_SHD, 2, line);
      local_now(OP_RD_SHD, 3, line);
      home_auto = 0;
      local_now(OP_RD_OWN, 1, busy);
      wait_link(busy);
      local_now(OP_RD_SHD, 2, busy);
      local_now(OP_UPGRADE, 3, busy);
      local_now(OP_EVICT, 0, busy);
      wait_quiet();
      o = request_msg(OP_RD_SHD, 0, line_of(4'd7, 1, 35, 21'd2), take_tag(0));
      o.effect = E_MISROUTED;
      lf_req_q.push_back(o);
      o = snoop_msg(0, line_of(4'd2, 2, 35, 21'd2), other_node(), next_snoop_tag);
      next_snoop_tag++;
      o.effect = E_MISROUTED;
      rl_req_q.push_back(o);
      o = response_msg(OP_FILL_SHD, 0, 10'd1, line_of(4'd1, 0, 35, 21'd2), 0);
      o.effect = E_MISROUTED;
      rl_rsp_q.push_back(o);
      o = response_msg(4'd13, 0, 10'd1, line, 0);
      o.effect = E_MISROUTED;
      rl_rsp_q.push_back(o);
      o = response_msg(4'd0, 0, 10'd1, line, 0);
      o.effect = E_MISROUTED;
      lf_rsp_q.push_back(o);
      o = response_msg(OP_INV_ACK, 1, 10'd1, line, 0);
      o.effect = E_MISROUTED;
      rl_rsp_q.push_back(o);
      tick(20);
      o = response_msg(OP_FILL_EXC, 0, 10'd30, mk(1, 36, 2), 0);
      o.effect = E_UNEXPECTED;
      rl_rsp_q.push_back(o);
      o = response_msg(OP_EVICT_ACK, 0, link_tag[busy] ^ 10'd1, busy, 0);
      o.effect = E_UNEXPECTED;
      rl_rsp_q.push_back(o);
      o = response_msg(OP_EVICT_ACK, 0, link_tag[busy], busy, 0);
      o.effect = E_UNEXPECTED;
      rl_rsp_q.push_back(o);
      o = response_msg(OP_INV_ACK, 2, 10'd5, line, 0);
      o.effect = E_UNEXPECTED;
      lf_rsp_q.push_back(o);
      wait_quiet();
      tick(20);
      fill_now(busy, 1);
      wait_quiet();
      home_auto = 1;
      wait_retired();
    end
    tick(20);
    check_registers();

    // RW1C and RW0
    reg_write(REG_IRQ_ENABLE, 32'h4);
    expect_irq();
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS);
    reg_write(REG_STATUS, 32'h2);
    reg_expect(REG_STATUS);
    expect_irq();
    reg_write(REG_STATUS, 32'h4);
    reg_expect(REG_STATUS);
    expect_irq();
    reg_write(REG_MISROUTED, 32'h0);
    reg_write(REG_UNEXPECTED, 32'hFFFF_FFFF);
    reg_write(REG_RETRY_COUNT, 32'h1234);
    reg_write(REG_FWD_COUNT, 32'h1);
    for (int b = 0; b < BANKS; b++) reg_write(REG_BANK_LOOKUP + 16'(b * 16), 32'h5A5A);
    check_registers();

    // counting resumes from zero
    local_now(OP_RD_SHD, 1, mk(3, 33, 2));
    local_now(OP_RD_SHD, 0, mk(2, 37, 2));
    wait_quiet();
    wait_retired();

    // INJECT reads back its bank, and its arming bits clear once taken
    reg_write(REG_INJECT, 32'h11);
    reg_expect(REG_INJECT);
    local_now(OP_EVICT, 0, mk(1, 250, 1));
    wait_quiet();
    tick(10);
    reg_expect(REG_INJECT);
    model.bank_error(1, 250, 0);
    local_now(OP_EVICT, 0, mk(1, 250, 1));
    wait_quiet();

    // A second arming before the bank writes a set replaces the first, so one set gets one single-bit error and the
    // next set none.
    reg_write(REG_INJECT, 32'h12);
    reg_write(REG_INJECT, 32'h11);
    local_now(OP_EVICT, 0, mk(1, 251, 1));
    wait_quiet();
    tick(10);
    model.bank_error(1, 251, 0);
    local_now(OP_EVICT, 0, mk(1, 251, 1));
    wait_quiet();
    tick(10);
    local_now(OP_EVICT, 0, mk(1, 252, 1));
    wait_quiet();
    tick(10);
    local_now(OP_EVICT, 0, mk(1, 252, 1));
    wait_quiet();
    tick(10);
    check_registers();
    drain();
  endtask

  // UNEXPECTED_COUNT counts both ports' unexpected responses of one cycle: an INV_ACK on lf_in and a fill, then an
  // evict ack, on rl_in, on each of n edges in a row
  task automatic run_counters();
    int runs [4] = '{8, 16, 32, 64};
    bit [31:0] data;
    for (int kind = 0; kind < 2; kind++) begin
      bit [3:0] op = kind ? OP_EVICT_ACK : OP_FILL_SHD;
      string name = kind ? "EVICT_ACK" : "FILL_SHD";
      foreach (runs[r]) begin
        int n = runs[r];
        longint at;
        send_t pairs[$];
        reg_write(REG_UNEXPECTED, 32'h0);
        reg_write(REG_STATUS, 32'h7);
        at = cyc + 4;
        for (int k = 0; k < n; k++) begin
          send_t o = response_msg(OP_INV_ACK, k % 4, 10'(k % TABLE_DEPTH), mk(k % 4, 60 + k, 21'h5500 + k), at);
          o.effect = E_UNEXPECTED;
          lf_rsp_q.push_back(o);
          pairs.push_back(o);
          o = response_msg(op, 0, 10'((k + 7) % TABLE_DEPTH), mk((k + 1) % 4, 130 + k, 21'h5600 + k), at);
          o.effect = E_UNEXPECTED;
          rl_rsp_q.push_back(o);
          pairs.push_back(o);
        end
        wait_quiet();
        tick(20);
        for (int k = 0; k < n; k++)
          if (sampled_at(0, pairs[2 * k].m) != at + k + 1 || sampled_at(1, pairs[2 * k + 1].m) != at + k + 1)
            fail($sformatf("bench: unexpected response pair %0d did not go on edge %0d", k, at + k + 1));
        reg_read(REG_UNEXPECTED, data);
        $display("counters: %0d cycles each with an unexpected INV_ACK and %0s, UNEXPECTED_COUNT %0d", n, name, data);
        if (data != 2 * n)
          fail($sformatf("UNEXPECTED_COUNT reads %0d after %0d cycles each with an unexpected INV_ACK and %0s, expected %0d",
                         data, n, name, 2 * n));
        reg_read(REG_STATUS, data);
        if (data != 32'h4) fail($sformatf("STATUS reads %h after unexpected responses, expected 4 (dropped)", data));
        check_registers();
      end
    end
  endtask

  // INJECT written while the core is in reset, and performed while the banks clear their sets. The clear writes no
  // error, so the arming waits for the first lookup of the bank, of set 0, and a second lookup of every set finds
  // that one set.
  task automatic run_inject_clear();
    for (int k = 0; k < 4; k++) begin
      int b = (k + 1) % 4;
      bit double = (k >= 2);
      bit [15:0] counter = double ? REG_BANK_UE + 16'(b * 16) : REG_BANK_CE + 16'(b * 16);
      string name = double ? "BANK_UE_COUNT" : "BANK_CE_COUNT";
      bit [31:0] count;
      bit [31:0] where;
      int acknowledged;
      @(negedge clk);
      #(period_ns * 0.2);
      core_reset_assert();
      fork
        begin
          reg_tick(2);
          reg_write(REG_INJECT, {26'b0, 2'(b), 2'b00, double, !double});
        end
        core_reset_release(CORE_RESET_MIN);
      join
      acknowledged = int'((reg_ack_time - core_release_time) / period_ns);
      if (acknowledged >= CLEAR_CYCLES)
        fail($sformatf("bench: INJECT acknowledged %0d cycles after rst_n, after the clear", acknowledged));
      wait_clear();
      configure(6'd42, 4'd6);

      // first lookups: the clear left no error
      for (int set = 0; set < SETS; set++) local_now(OP_EVICT, set % 4, mk(b, set, 21'h1F0F0));
      wait_quiet(4 * SETS);
      tick(10);
      reg_read(counter, count);
      if (count != 0)
        fail($sformatf("%0s of bank %0d reads %0d after one lookup of every set, with a %0s-bit error armed during the clear, expected 0",
                       name, b, count, double ? "double" : "single"));

      // second lookups: the error is in set 0, which the first lookup wrote
      for (int set = 0; set < SETS; set++) local_now(OP_EVICT, set % 4, mk(b, set, 21'h1F0F1));
      wait_quiet(4 * SETS);
      tick(10);
      reg_read(counter, count);
      reg_read(REG_BANK_ERR + 16'(b * 16), where);
      $display("inject_clear: bank %0d, %0s-bit error armed, acknowledged %0d cycles after rst_n, %0d sets counted, last set %0d",
               b, double ? "double" : "single", acknowledged, count, where[7:0]);
      if (count != 1)
        fail($sformatf("%0s of bank %0d reads %0d after two lookups of every set, with a %0s-bit error armed during the clear, expected 1",
                       name, b, count, double ? "double" : "single"));
      if (where != {23'b0, double, 8'd0})
        fail($sformatf("BANK_ERR_ADDR of bank %0d reads %h, expected %h (set 0)", b, where, {23'b0, double, 8'd0}));
      model.bank_error(b, 0, double);
      check_registers();
    end
  endtask

  // A message dropped for a double-bit error returns no credit: a response took none, and a request's credit is lost.
  // After each, lf_out is held while the partners send requests of one bank as fast as their credits allow, and
  // every request must be answered once.
  task automatic hold_and_flood(bit snoops);
    lf_withhold = 1;
    for (int k = 0; k < 60; k++) begin
      local_now(OP_EVICT, k % 4, mk(1, 16 + k / 4, 21'h6100 + k));
      if (snoops) snoop_now(k % 2, mk(1, 100 + k, 21'h6200 + k));
    end
    tick(600);
    lf_withhold = 0;
    wait_quiet();
  endtask

  task automatic run_drop_credit();
    send_t o;

    // lf_in: an INV_ACK, then a request
    if (lf_credits != INGRESS_DEPTH) fail($sformatf("bench: the lf_in partner holds %0d credits after reset", lf_credits));
    o = response_msg(OP_INV_ACK, 1, 10'd3, mk(2, 70, 21'h6000), 0);
    o.flip[20] = 1'b1;
    o.flip[33] = 1'b1;
    lf_rsp_q.push_back(o);
    tick(40);
    reg_expect(REG_LF_DROP);
    reg_expect(REG_STATUS);
    reg_expect(REG_FATAL_CAUSE);
    hold_and_flood(0);
    o = request_msg(OP_EVICT, 2, mk(1, 71, 21'h6001), take_tag(2));
    o.flip[9] = 1'b1;
    o.flip[44] = 1'b1;
    lf_req_q.push_back(o);
    tick(40);
    if (lf_credits != INGRESS_DEPTH - 1)
      fail($sformatf("lf_in: the partner holds %0d credits after a request lost to a double-bit error, expected 7", lf_credits));
    hold_and_flood(0);

    // rl_in: a FILL_SHD, then a snoop
    if (rl_credits != INGRESS_DEPTH) fail($sformatf("bench: the rl_in partner holds %0d credits", rl_credits));
    o = response_msg(OP_FILL_SHD, 0, 10'd5, mk(3, 72, 21'h6002), 0);
    o.flip[50] = 1'b1;
    o.flip[61] = 1'b1;
    rl_rsp_q.push_back(o);
    tick(40);
    reg_expect(REG_RL_DROP);
    hold_and_flood(1);
    o = snoop_msg(0, mk(1, 73, 21'h6003), other_node(), next_snoop_tag);
    next_snoop_tag++;
    o.flip[12] = 1'b1;
    o.flip[30] = 1'b1;
    rl_req_q.push_back(o);
    tick(40);
    if (rl_credits != INGRESS_DEPTH - 1)
      fail($sformatf("rl_in: the partner holds %0d credits after a snoop lost to a double-bit error, expected 7", rl_credits));
    hold_and_flood(1);
    check_registers();
  endtask

  // Uncontended answers, counted from the edge that samples the message: a miss's LINK_READ through the proxy, and a
  // fill's GRANT from its replay. A request is issued three edges after it is sampled, and every lookup is answered
  // six edges after its issue (the snoop's SNP_ACK after LATENCY).
  localparam int LINK_LATENCY = 15;
  localparam int FILL_LATENCY = 15;
  localparam int ISSUE_EDGE = 3;
  localparam int ISSUE_TO_ANSWER = LATENCY - ISSUE_EDGE;

  function automatic longint sampled_at(bit rl_port, bit [63:0] m);
    if (!sent_at.exists({rl_port, m})) fail($sformatf("bench sent no %s", show(m)));
    return sent_at[{rl_port, m}] + 1;
  endfunction

  function automatic int link_latency(send_t request);
    bit [34:0] line = f_addr(request.m);
    if (!link_at.exists(line)) fail($sformatf("no link request for %s", show(request.m)));
    return int'(link_at[line] - sampled_at(0, request.m));
  endfunction

  function automatic int snoop_latency(send_t snoop_sent);
    bit [15:0] key = {f_node(snoop_sent.m), f_tag(snoop_sent.m)};
    if (!snoop_answer_at.exists(key)) fail($sformatf("no snoop ack for %s", show(snoop_sent.m)));
    return int'(snoop_answer_at[key] - sampled_at(1, snoop_sent.m));
  endfunction

  function automatic int fill_latency(send_t fill, send_t request);
    bit [11:0] key = {f_sock(request.m), f_tag(request.m)};
    if (!answer_at.exists(key)) fail($sformatf("no grant for %s", show(request.m)));
    return int'(answer_at[key] - sampled_at(1, fill.m));
  endfunction

  // Peak: three lookups issued in one cycle, a local miss, a remote snoop and a fill's replay in three banks, in three
  // cycles in a row. Each is answered at the latency that it has alone, so each was issued at its earliest edge.
  task automatic run_peak();
    send_t waiting[$];
    send_t misses[$];
    send_t snoops[$];
    send_t fills[$];
    bit [3:0] issued [longint];
    int best = 0;
    int run = 0;
    int longest = 0;
    longint first;
    home_auto = 0;
    default_exact = 1;

    // each alone
    begin
      send_t request = request_msg(OP_RD_SHD, 2, mk(1, 30, 21'h4000), take_tag(2));
      send_t fill;
      send_t snoop_sent = snoop_msg(0, mk(2, 31, 21'h4001), other_node(), next_snoop_tag);
      next_snoop_tag++;
      lf_req_q.push_back(request);
      wait_link(f_addr(request.m));
      if (link_latency(request) != LINK_LATENCY)
        fail($sformatf("peak: a miss alone gives its LINK_READ after %0d cycles, expected %0d", link_latency(request), LINK_LATENCY));
      tick(10);
      fill = response_msg(OP_FILL_SHD, 0, link_tag[f_addr(request.m)], f_addr(request.m), 0);
      rl_rsp_q.push_back(fill);
      wait_quiet();
      if (fill_latency(fill, request) != FILL_LATENCY)
        fail($sformatf("peak: a fill alone is granted after %0d cycles, expected %0d", fill_latency(fill, request), FILL_LATENCY));
      tick(10);
      rl_req_q.push_back(snoop_sent);
      wait_quiet();
      if (snoop_latency(snoop_sent) != LATENCY)
        fail($sformatf("peak: a snoop alone is answered after %0d cycles, expected %0d", snoop_latency(snoop_sent), LATENCY));
      wait_retired();
    end

    // three misses wait at the home, in banks 2, 3 and 0
    for (int j = 0; j < 3; j++) begin
      send_t request = request_msg(OP_RD_SHD, j, mk((j + 2) % 4, 32 + j, 21'h4100 + j), take_tag(j));
      waiting.push_back(request);
      lf_req_q.push_back(request);
      tick(4);
    end
    foreach (waiting[j]) wait_link(f_addr(waiting[j].m));
    wait_quiet();
    tick(20);

    // In cycle j of the peak bank j takes the miss, bank j + 1 the snoop and bank j + 2 the replay. The fill goes
    // early by as much as its replay takes longer to issue.
    first = cyc + 20;
    for (int j = 0; j < 3; j++) begin
      send_t o = request_msg(OP_RD_SHD, 3 - j, mk(j, 40 + j, 21'h4200 + j), take_tag(3 - j));
      o.at = first + j;
      lf_req_q.push_back(o);
      misses.push_back(o);
      o = snoop_msg(j == 1, mk((j + 1) % 4, 44 + j, 21'h4300 + j), other_node(), next_snoop_tag);
      next_snoop_tag++;
      o.at = first + j;
      rl_req_q.push_back(o);
      snoops.push_back(o);
      o = response_msg((j == 2) ? OP_FILL_EXC : OP_FILL_SHD, 0, link_tag[f_addr(waiting[j].m)], f_addr(waiting[j].m),
                       first + j + ISSUE_EDGE + ISSUE_TO_ANSWER - FILL_LATENCY);
      rl_rsp_q.push_back(o);
      fills.push_back(o);
    end
    foreach (misses[j]) wait_link(f_addr(misses[j].m));
    wait_quiet();

    // issue cycle of every lookup, from its answer
    for (int j = 0; j < 3; j++) begin
      longint issue = first + j + 1 + ISSUE_EDGE;
      int banks [3];
      if (sampled_at(0, misses[j].m) != first + j + 1 || sampled_at(1, snoops[j].m) != first + j + 1 ||
          sampled_at(1, fills[j].m) != first + j + 1 + ISSUE_EDGE + ISSUE_TO_ANSWER - FILL_LATENCY)
        fail($sformatf("bench: the messages of peak cycle %0d left the partners late", j));
      if (link_latency(misses[j]) != LINK_LATENCY)
        fail($sformatf("peak: miss %0d gives its LINK_READ after %0d cycles, %0d alone", j, link_latency(misses[j]), LINK_LATENCY));
      if (snoop_latency(snoops[j]) != LATENCY)
        fail($sformatf("peak: snoop %0d is answered after %0d cycles, %0d alone", j, snoop_latency(snoops[j]), LATENCY));
      if (fill_latency(fills[j], waiting[j]) != FILL_LATENCY)
        fail($sformatf("peak: fill %0d is granted after %0d cycles, %0d alone", j, fill_latency(fills[j], waiting[j]), FILL_LATENCY));
      banks[0] = bank_of(f_addr(misses[j].m));
      banks[1] = bank_of(f_addr(snoops[j].m));
      banks[2] = bank_of(f_addr(fills[j].m));
      if (!issued.exists(issue)) issued[issue] = 0;
      foreach (banks[k]) begin
        if (issued[issue][banks[k]]) fail($sformatf("bench: two lookups of peak cycle %0d in bank %0d", j, banks[k]));
        issued[issue][banks[k]] = 1'b1;
      end
    end
    for (longint issue = first; issue < first + 3 + 2 * ISSUE_EDGE; issue++) begin
      int count = issued.exists(issue) ? $countones(issued[issue]) : 0;
      if (count > best) best = count;
      run = (count == 3) ? run + 1 : 0;
      if (run > longest) longest = run;
    end
    $display("FIGURE peak_lookups_per_cycle %0d", best);
    $display("FIGURE peak_cycles_in_a_row %0d", longest);
    if (best < 3 || longest < 3) fail($sformatf("peak: %0d lookups in one cycle and %0d such cycles in a row, expected 3 and 3", best, longest));
    default_exact = 0;
    drain(0);

    // random traffic over a small pool of sets, so that sets fill and lines collide
    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < 6; s++)
        for (int t = 0; t < 6; t++) pool_lines.push_back(mk(b, 64 + s, t + 1));
    home_min = 2;
    home_max = 40;
    home_excl_pct = 30;
    inv_min = 1;
    inv_max = 12;
    lf_free_max = 3;
    rl_free_max = 3;
    gen_mode = GEN_RANDOM;
    random_lf_pct = 70;
    random_rl_pct = 30;
    tick(5000);
    drain();
  endtask

  // ordering on lf_out while its credits are withheld
  task automatic run_ordering();
    bit [34:0] l1 = mk(1, 200, 1);
    bit [34:0] l2 = mk(2, 200, 1);
    bit [34:0] l3 = mk(3, 200, 1);
    bit [34:0] l0 = mk(0, 200, 1);
    bit [34:0] held_lines[$];
    int seen;

    // exactly as many messages as credits
    lf_withhold = 1;
    for (int k = 0; k < lf_out_depth + 3; k++) begin
      local_now(OP_EVICT, k % 4, mk(k % 4, 210, k + 1));
      tick(2);
    end
    tick(80);
    if (lf_out_avail != 0) fail($sformatf("lf_out used %0d of %0d credits with messages waiting", lf_out_depth - lf_out_avail, lf_out_depth));
    if (model.lfx.num() != 3) fail($sformatf("%0d answers still waiting, expected 3", model.lfx.num()));
    for (int k = 0; k < 3; k++) begin
      lf_release = 1;
      tick(40);
      if (model.lfx.num() != 2 - k) fail($sformatf("one credit let %0d messages out", 3 - k - model.lfx.num()));
      if (lf_out_avail != 0) fail("lf_out left a returned credit unused with a message waiting");
    end
    lf_withhold = 0;
    wait_quiet();
    while (lf_free_q.size() != 0) tick();

    // a forward waiting for credit, then a snoop that back-invalidates the same sockets
    make_shared(l1, 4'b0010);
    make_exclusive(l2, 2);
    make_exclusive(l3, 0);
    lf_withhold = 1;
    for (int k = 0; k < lf_out_depth; k++) local_now(OP_EVICT, k % 4, mk(0, 220, k + 1));
    tick(60);
    local_now(OP_RD_SHD, 2, l1);
    tick(1);
    snoop_now(0, l1);
    tick(3);
    local_now(OP_RD_SHD, 2, l2);
    tick(1);
    snoop_now(0, l2);
    tick(1);
    // a third back-invalidate while the proxy's two egress slots are taken
    snoop_now(0, l3);
    tick(60);
    for (int k = 0; k < 40; k++) begin
      lf_withhold = (k % 3 != 0);
      tick(1);
    end
    lf_withhold = 0;
    wait_quiet();
    wait_retired();

    // a grant of a fill waiting in the crossbar, then a snoop deferred on it
    home_auto = 0;
    local_now(OP_RD_OWN, 3, l0);
    wait_link(l0);
    lf_withhold = 1;
    for (int k = 0; k < lf_out_depth; k++) local_now(OP_EVICT, k % 4, mk(0, 221, k + 1));
    tick(60);
    fill_now(l0, 1);
    tick(1);
    snoop_now(0, l0);
    tick(60);
    lf_withhold = 0;
    wait_quiet();
    wait_retired();

    // the snoop first: the read behind it finds the line busy
    l3 = mk(3, 201, 1);
    make_shared(l3, 4'b1001);
    inv_min = 20;
    inv_max = 20;
    lf_withhold = 1;
    for (int k = 0; k < lf_out_depth; k++) local_now(OP_EVICT, k % 4, mk(0, 222, k + 1));
    tick(60);
    snoop_now(0, l3);
    tick(1);
    local_now(OP_RD_SHD, 2, l3);
    tick(40);
    lf_withhold = 0;
    wait_quiet();
    inv_min = 2;
    inv_max = 2;
    home_auto = 1;
    drain();

    // every bank holds snoop commands behind a grant, and all four release them together to the proxy
    for (int k = 0; k < 16; k++) begin
      held_lines.push_back(mk(k % 4, 230 + k / 4, 21'h7200 + k));
      make_shared(held_lines[k], 4'b0101 << (k % 2));
    end
    lf_withhold = 1;
    for (int k = 0; k < lf_out_depth; k++) local_now(OP_EVICT, k % 4, mk(0, 223, k + 1));
    for (int b = 1; b < BANKS; b++) local_now(OP_EVICT, 0, mk(b, 224, 21'h10 + b));
    tick(60);
    foreach (held_lines[k]) snoop_now(0, held_lines[k]);
    tick(80);
    lf_withhold = 0;
    wait_quiet();
    wait_retired();
    drain();

    // Forwarded data still on its way when the snoop's BACK_INV reaches the requester, which holds its INV_ACK until
    // the data is in. Migratory and shared forwards, the second half with the forward itself waiting for lf_out credit.
    fwd_min = 30;
    fwd_max = 30;
    for (int k = 0; k < 8; k++) begin
      bit [34:0] line = mk(k % 4, 250 + k / 4, 21'h7300 + k);
      int owner = k % 4;
      int requester = (k + 1 + k / 4) % 4;
      int held_before = held_ack_count;
      if (k % 2 == 0) make_exclusive(line, owner);
      else make_shared(line, 4'(1 << owner));
      if (k >= 4) begin
        lf_withhold = 1;
        for (int j = 0; j < lf_out_depth; j++) local_now(OP_EVICT, j % 4, mk(k % 4, 225, 21'h7400 + 16 * k + j));
        tick(40);
      end
      local_now((k % 4 == 0) ? OP_RD_OWN : OP_RD_SHD, requester, line);
      tick(1);
      snoop_now(0, line);
      tick(40);
      lf_withhold = 0;
      wait_quiet();
      wait_retired();
      if (held_ack_count == held_before) fail($sformatf("no BACK_INV for %h met forwarded data on its way", line));
    end
    fwd_min = 0;
    fwd_max = 0;
    drain();
  endtask

  // deadlock cases: responses without credit, credits exhausted, a table full of reads
  task automatic run_deadlock();
    bit [34:0] shared_lines[$];
    bit [34:0] full_shared[$];
    bit [34:0] held[$];
    bit [34:0] reads[$];
    bit [34:0] stalled[$];
    bit [34:0] merged_line;
    int link_reads;
    bit [31:0] data;

    // the home holds its request credits until our snoop acks arrive
    for (int b = 0; b < BANKS; b++) begin
      shared_lines.push_back(mk(b, 230, 1));
      make_shared(shared_lines[b], 4'b0011);
    end
    home_auto = 0;
    rl_withhold = 1;
    for (int k = 0; k < rl_out_depth + 2; k++) begin
      held.push_back(mk(1 + k % 3, 231 + k, 1));
      local_now(OP_RD_SHD, k % 4, held[k]);
      tick(14);
    end
    tick(40);
    link_reads = 0;
    foreach (held[k]) if (link_tag.exists(held[k])) link_reads++;
    if (link_reads != rl_out_depth) fail($sformatf("%0d link reads left with %0d credits", link_reads, rl_out_depth));
    if (rl_out_avail != 0) fail($sformatf("rl_out holds %0d unused credits with link reads waiting", rl_out_avail));
    default_exact = 1;
    snoop_now(0, mk(1, 232, 9));
    tick(12);
    snoop_now(1, shared_lines[1]);
    tick(12);
    default_exact = 0;
    snoop_now(0, shared_lines[0]);
    wait_quiet();

    // lf_out withheld as well: one bank fills up until no request credit is left, and responses are still taken
    inv_min = 150;
    inv_max = 150;
    snoop_now(0, shared_lines[2]);
    tick(30);
    lf_withhold = 1;
    // as many snoops as evicts: the snoops behind the blocked grants fill the bank's queues, its output queue and the
    // ingress buffer, which takes more than thirty
    for (int k = 0; k < 60; k++) begin
      local_now(OP_EVICT, k % 4, mk(0, 16 + k / 4, 21'h200 + k));
      snoop_now(k % 2, mk(0, 100 + k, 21'h100000));
    end
    tick(120);
    if (lf_credits != 0 || rl_credits != 0) fail($sformatf("credits lf %0d rl %0d left with every port blocked", lf_credits, rl_credits));
    foreach (held[k]) if (link_tag.exists(held[k])) fill_now(held[k], 1);
    tick(100);
    rl_withhold = 0;
    lf_withhold = 0;
    inv_min = 2;
    inv_max = 2;
    home_auto = 1;
    drain(0);

    // a table full of reads: each bank keeps one index for snoops
    for (int b = 0; b < BANKS; b++) begin
      full_shared.push_back(mk(b, 233, 1));
      make_shared(full_shared[b], 4'b0110);
    end
    full_shared.push_back(mk(0, 234, 1));
    make_shared(full_shared[BANKS], 4'b1010);
    home_auto = 0;
    for (int k = 0; k < TABLE_DEPTH; k++) begin
      reads.push_back(mk(k % 4, 100 + k, 3));
      local_now(OP_RD_SHD, k % 4, reads[k]);
      tick(14);
    end
    wait_quiet();
    link_reads = 0;
    foreach (reads[k]) if (model.recs.exists(reads[k])) link_reads++;
    if (link_reads != TABLE_DEPTH - BANKS) fail($sformatf("%0d reads went remote, expected %0d", link_reads, TABLE_DEPTH - BANKS));
    reg_expect(REG_OCCUPANCY);
    // Two snoop invalidates back-to-back in bank 0, which holds one index: the second waits until the first's entry
    // is freed and granted again.
    for (int b = 0; b < BANKS; b++) begin
      snoop_now(0, full_shared[b]);
      if (b == 0) snoop_now(0, full_shared[BANKS]);
      snoop_now(1, reads[b]);
      local_now(OP_RD_SHD, 3, mk(b, 101 + b, 21'h1234));
    end
    wait_quiet();
    reg_expect(REG_OCCUPANCY);
    home_auto = 1;
    drain();

    merged_line = mk(0, 160, 21'h5100);
    make_exclusive(merged_line, 3);

    // eight fills reach bank 0 while its output queue is full, so every replay waits in its queue
    home_auto = 0;
    for (int k = 0; k < 8; k++) begin
      stalled.push_back(mk(0, 140 + k, 21'h5000 + k));
      local_now(OP_RD_SHD, k % 4, stalled[k]);
      tick(14);
    end
    foreach (stalled[k]) wait_link(stalled[k]);
    // A snoop entry with a second snoop merged into it becomes ready for its replay when its acknowledge is sent,
    // after the fills' replays have taken all of the bank's replay credits.
    inv_min = 200;
    inv_max = 200;
    snoop_now(0, merged_line);
    tick(16);
    snoop_now(1, merged_line);
    tick(20);
    lf_withhold = 1;
    for (int k = 0; k < 24; k++) local_now(OP_EVICT, k % 4, mk(0, 150 + k / 4, 21'h6000 + k));
    tick(150);
    foreach (stalled[k]) fill_now(stalled[k], k % 2);
    tick(90);
    lf_withhold = 0;
    inv_min = 2;
    inv_max = 2;
    wait_quiet();
    home_auto = 1;
    drain();
  endtask

  // After a core reset whose partners returned their credits from the first edge that the slice counts, every one of
  // them is used: lf_out takes as many grants and rl_out as many link reads as the partners have room for.
  task automatic check_first_credits();
    bit [34:0] reads[$];
    int link_reads = 0;
    wait_quiet();
    wait_retired();
    lf_withhold = 1;
    for (int k = 0; k < lf_out_depth + 2; k++) begin
      local_now(OP_EVICT, k % 4, mk(k % 4, 210, 21'h40 + k));
      tick(2);
    end
    tick(80);
    if (lf_out_avail != 0 || model.lfx.num() != 2)
      fail($sformatf("after reset lf_out sent %0d messages on %0d credits, with %0d waiting",
                     lf_out_depth - lf_out_avail, lf_out_depth, model.lfx.num()));
    lf_withhold = 0;
    wait_quiet();

    rl_withhold = 1;
    for (int k = 0; k < rl_out_depth + 2; k++) begin
      reads.push_back(mk(k % 4, 212 + k, 21'h50 + k));
      local_now(OP_RD_SHD, k % 4, reads[k]);
      tick(14);
    end
    tick(40);
    foreach (reads[k]) if (link_tag.exists(reads[k])) link_reads++;
    if (link_reads != rl_out_depth || rl_out_avail != 0)
      fail($sformatf("after reset rl_out sent %0d link reads on %0d credits", link_reads, rl_out_depth));
    rl_withhold = 0;
    wait_quiet();
    wait_retired();
  endtask

  // One lookup of every set in every bank, an EVICT of a line that no socket holds, then every register. A set that
  // the clear after reset missed still holds what it held before, which fails its check bits or matches where the
  // model has only INV ways.
  task automatic expect_cleared();
    for (int set = 0; set < SETS; set++)
      for (int b = 0; b < BANKS; b++) local_now(OP_EVICT, set % 4, mk(b, set, 21'h1F0F0));
    wait_quiet(4 * SETS * BANKS);
    check_registers();
  endtask

  // The master holds reg_req high from the moment a reset ends, so that the register side samples the request on
  // its first reg_clk edge after the reset.
  task automatic access_from_release(bit we, bit [15:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    int waited = 0;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 400) fail($sformatf("a register %0s raised as a reset ends is not acknowledged", we ? "write" : "read"));
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(negedge reg_clk);
  endtask

  // rst_n alone at its minimum length, no access in flight, then a register access from the cycle it ends
  task automatic core_reset_then_access(bit we, bit [15:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    @(negedge clk);
    #(period_ns * 0.2);
    core_reset_assert();
    core_reset_release(CORE_RESET_MIN);
    access_from_release(we, addr, wdata, rdata);
  endtask

  // A register access that the master starts while reg_rst_n is low, or raises for the first reg_clk edge after
  // reg_rst_n ends, is taken as a new request once the register side leaves reset.
  task automatic reg_access_across_reset(bit during, bit we, bit [31:0] value);
    bit [31:0] data;
    @(negedge reg_clk);
    #(1.1);
    reg_rst_n = 1'b0;
    reg_we = we;
    reg_addr = REG_IRQ_ENABLE;
    reg_wdata = value;
    reg_req = during;
    reg_tick(REG_RESET_MIN);
    #(1.3);
    reg_rst_n = 1'b1;
    access_from_release(we, REG_IRQ_ENABLE, value, data);
    if (we) begin
      model.reg_write(REG_IRQ_ENABLE, value);
      reg_expect(REG_IRQ_ENABLE);
    end else if (data !== model.reg_value(REG_IRQ_ENABLE)) begin
      fail($sformatf("a read from the first reg_clk edge after reg_rst_n returned %h, expected %h", data,
                     model.reg_value(REG_IRQ_ENABLE)));
    end
  endtask

  // resets: each alone in mid-traffic, both at their minimum lengths, and the first access after each
  task automatic run_reset();
    bit [31:0] data;
    bit aborted;
    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < 4; s++)
        for (int t = 0; t < 5; t++) pool_lines.push_back(mk(b, 20 + s, t + 1));
    check_first_credits();
    expect_cleared();
    home_min = 2;
    home_max = 20;
    inv_min = 1;
    inv_max = 8;
    gen_mode = GEN_RANDOM;
    tick(1500);

    // rst_n alone, with a register read in flight that must be answered after the core leaves reset
    fork
      begin
        reg_op(0, REG_CONFIG, 0, data, aborted);
        if (data != 0) fail($sformatf("read across a core reset returned %h, expected the reset value", data));
      end
      begin
        reg_tick(1);
        core_reset_assert();
        gen_mode = GEN_NONE;
        pool_lines.delete();
        for (int b = 0; b < BANKS; b++)
          for (int s = 0; s < 4; s++)
            for (int t = 0; t < 5; t++) pool_lines.push_back(mk(b, 20 + s, t + 1));
        local_now(OP_RD_SHD, 1, mk(2, 50, 1));
        snoop_now(0, mk(3, 50, 1));
        core_reset_release(CORE_RESET_MIN);
      end
    join
    wait_quiet();
    check_first_credits();
    check_registers();

    // rst_n alone twice more, with a register write and then a read raised as it ends. The read must return the
    // reset value, not the 5 written before the reset nor the ID that the core's read data register, which has no
    // reset, still holds.
    core_reset_then_access(1, REG_IRQ_ENABLE, 32'h5, data);
    model.reg_write(REG_IRQ_ENABLE, 32'h5);
    reg_expect(REG_IRQ_ENABLE);
    reg_expect(REG_ID);
    core_reset_then_access(0, REG_IRQ_ENABLE, 0, data);
    if (data !== 32'h0) fail($sformatf("a read from the first reg_clk edge after rst_n returned %h, expected 0", data));
    wait_clear();
    tick(10);
    reg_write(REG_IRQ_ENABLE, 32'h4);
    gen_mode = GEN_RANDOM;
    tick(1000);

    // reg_rst_n alone, while messages flow and a read is in flight
    begin
      send_t o = request_msg(OP_RD_SHD, 0, line_of(4'd9, 1, 3, 21'd1), take_tag(0));
      o.effect = E_MISROUTED;
      lf_req_q.push_back(o);
    end
    tick(50);
    expect_irq();
    fork
      reg_op(0, REG_ID, 0, data, aborted);
      begin
        reg_tick(3);
        #(1.3);
        reg_rst_n = 1'b0;
        reg_tick(REG_RESET_MIN);
        #(2.1);
        reg_rst_n = 1'b1;
      end
    join
    reg_expect(REG_IRQ_ENABLE);
    expect_irq();
    reg_access_across_reset(0, 0, 0);
    reg_access_across_reset(1, 1, 32'h1);
    reg_access_across_reset(0, 1, 32'h4);
    expect_irq();
    tick(500);

    // both together at the minimum length of the longer one
    @(negedge clk);
    #(period_ns * 0.6);
    reg_rst_n = 1'b0;
    core_reset_assert();
    gen_mode = GEN_NONE;
    local_now(OP_RD_OWN, 3, mk(0, 51, 1));
    snoop_now(1, mk(1, 51, 1));
    core_reset_release(CORE_RESET_MIN);
    reg_rst_n = 1'b1;
    access_from_release(0, REG_CONFIG, 0, data);
    if (data !== 32'h0) fail($sformatf("a read from the first reg_clk edge after both resets returned %h, expected 0", data));
    wait_clear();
    check_registers();
    check_first_credits();
    gen_mode = GEN_RANDOM;
    tick(800);
    drain();
  endtask

  // A core reset (mode 0), a register reset (mode 1) or both (mode 2) during a register read or write. The reset is
  // asserted k reg_clk cycles into the access, or, for a fine step, k clk cycles after the reg_clk edge that samples
  // the request, which walks it through the core's side of the crossing.
  // The core takes the request within six clk cycles of the reg_clk edge that samples it, and sees the request level
  // fall with reg_ack three reg_clk cycles later, so its side of the crossing ends within 40 clk cycles.
  localparam int CROSSING_CLK_CYCLES = 40;
  bit [31:0] crossing_preset = 32'h0000_0A15;
  bit [31:0] crossing_written = 32'h0000_052A;

  // A reset asserted in the time step of a clock edge leaves it to the simulator whether that edge sees it, so the
  // assertion moves on by 0.1 ns until it is 50 ps clear of both clocks' edges. The clocks toggle every half period,
  // clk from time 0 and reg_clk from reg_phase_ns.
  function automatic bit near_edge(realtime since_start, realtime half);
    realtime since_edge = since_start - half * $floor(since_start / half);
    return since_edge < 0.05 || half - since_edge < 0.05;
  endfunction

  task automatic keep_off_edges();
    while (near_edge($realtime, period_ns / 2.0) || near_edge($realtime - reg_phase_ns, reg_half_ns)) #(0.1);
  endtask

  task automatic crossing_case(int mode, bit we, int k, bit fine);
    bit [31:0] data;
    bit [31:0] value;
    bit aborted;
    realtime assert_time;
    realtime release_time;
    realtime ack_time;
    reg_write(REG_CONFIG, crossing_preset);
    fork
      reg_op(we, REG_CONFIG, crossing_written, data, aborted);
      begin
        if (fine) begin
          wait (reg_req === 1'b1);
          @(posedge reg_clk);
          repeat (k) @(posedge clk);
          #(period_ns * 0.3);
        end else begin
          reg_tick(k);
          #(0.9 + 0.75 * k);
        end
        keep_off_edges();
        assert_time = $realtime;
        if (mode != 1) core_reset_assert();
        if (mode != 0) reg_rst_n = 1'b0;
        if (mode == 1) begin
          reg_tick(REG_RESET_MIN);
          #(1.7);
          reg_rst_n = 1'b1;
        end else begin
          core_reset_release(CORE_RESET_MIN);
          reg_rst_n = 1'b1;
        end
        release_time = $realtime;
      end
    join
    // the read below acknowledges again, so the time of this access's acknowledge is kept first
    ack_time = reg_ack_time;
    if (mode != 1 && !fine) wait_clear();
    // After reg_rst_n alone, an acknowledge left over from the cut access would answer this read with CONFIG.
    if (mode == 1) reg_expect(REG_ID);
    reg_read(REG_CONFIG, value);
    if (mode == 0) begin
      // rst_n alone: the access is either finished before the register side sees the reset, or redone after it
      bit after = (ack_time >= release_time);
      if (aborted) fail("access aborted without reg_rst_n");
      if (we == 0 && data != (after ? 32'h0 : crossing_preset))
        fail($sformatf("read acknowledged %0s the core reset (offset %0d) returned %h", after ? "after" : "before the end of", k, data));
      if (we == 1 && value != (after ? crossing_written : 32'h0))
        fail($sformatf("write acknowledged %0s the core reset (offset %0d) left CONFIG at %h", after ? "after" : "before the end of", k, value));
    end else if (mode == 1) begin
      // reg_rst_n alone: a write is performed once or not at all, and the next access gets its own data
      if (!aborted && we == 0 && data != crossing_preset) fail($sformatf("read returned %h, expected %h", data, crossing_preset));
      if (!aborted && we == 1 && value != crossing_written) fail($sformatf("CONFIG %h after an acknowledged write of %h", value, crossing_written));
      if (we == 1 && value != crossing_preset && value != crossing_written) fail($sformatf("CONFIG %h after a write cut by reg_rst_n", value));
      if (we == 0 && value != crossing_preset) fail($sformatf("CONFIG %h after a read cut by reg_rst_n", value));
    end else begin
      if (value != 0) fail($sformatf("CONFIG %h after both resets", value));
      if (!aborted && we == 0 && ack_time < assert_time && data != crossing_preset)
        fail($sformatf("read finished before both resets returned %h", data));
    end
    model.config_value = value;
    model.node_id = value[5:0];
    model.slice_id = value[11:8];
  endtask

  // each reset and both in each reg_clk cycle of a register read and write, and in each clk cycle of the core's side
  // of the crossing
  task automatic run_reset_crossing();
    expect_cleared();
    for (int mode = 0; mode < 3; mode++)
      for (int k = 0; k < 12; k++)
        for (int we = 0; we < 2; we++) crossing_case(mode, we[0], k, 0);
    for (int mode = 0; mode < 3; mode++)
      for (int k = 0; k < CROSSING_CLK_CYCLES; k++)
        for (int we = 0; we < 2; we++) crossing_case(mode, we[0], k, 1);
    wait_clear();
    configure(6'd3, 4'd12);
    local_now(OP_RD_SHD, 1, mk(1, 1, 1));
    drain();
  endtask

  // ------------------------------------------------------------------ cases read from tests/cases

  bit [34:0] case_lines [string];

  // snoops that a case sent, in order, with the cycle in which each was queued
  typedef struct {
    string     name;
    bit [15:0] key;
    longint    at;
  } case_snoop_t;
  case_snoop_t case_snoops [$];

  function automatic bit [34:0] case_line(string path, int number, string name);
    if (!case_lines.exists(name)) fail($sformatf("%s:%0d: no line %s", path, number, name));
    return case_lines[name];
  endfunction

  // the n-th snoop of a line in the case, counted from 1
  function automatic case_snoop_t case_snoop(string path, int number, string name, int n);
    int seen = 0;
    case_snoop_t none;
    foreach (case_snoops[k]) begin
      if (case_snoops[k].name == name) begin
        seen++;
        if (seen == n) return case_snoops[k];
      end
    end
    fail($sformatf("%s:%0d: the case sent no snoop %0d of %s", path, number, n, name));
    return none;
  endfunction

  function automatic longint snoop_answered_at(case_snoop_t sent_snoop);
    if (!snoop_answer_at.exists(sent_snoop.key) || snoop_answer_at[sent_snoop.key] < sent_snoop.at) return -1;
    return snoop_answer_at[sent_snoop.key];
  endfunction

  function automatic bit [3:0] case_opcode(string path, int number, string name);
    case (name)
      "RD_SHD":  return OP_RD_SHD;
      "RD_OWN":  return OP_RD_OWN;
      "UPGRADE": return OP_UPGRADE;
      "EVICT":   return OP_EVICT;
      default:   fail($sformatf("%s:%0d: no request %s", path, number, name));
    endcase
    return 0;
  endfunction

  // the words of a line, up to a '#'
  function automatic void case_words(string text, ref string words[$]);
    string word = "";
    words.delete();
    for (int k = 0; k < text.len(); k++) begin
      if (text[k] == "#") break;
      if (text[k] == " " || text[k] == "\t" || text[k] == "\n" || text[k] == "\r") begin
        if (word != "") words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(text[k])};
      end
    end
    if (word != "") words.push_back(word);
  endfunction

  // link requests of the case's lines since the case began, as a rate on rl_out
  function automatic void show_link_requests(string path, int number, longint since);
    int count = 0;
    longint first = -1;
    longint last = -1;
    foreach (case_lines[name]) begin
      bit [34:0] line = case_lines[name];
      if (link_at.exists(line) && link_at[line] >= since) begin
        count++;
        if (first < 0 || link_at[line] < first) first = link_at[line];
        if (link_at[line] > last) last = link_at[line];
      end
    end
    if (count < 2) fail($sformatf("%s:%0d: %0d link requests, too few for a rate", path, number, count));
    $display("%s:%0d: %0d link requests on rl_out in cycles %0d to %0d, %0d per 100 cycles", path, number, count,
             first - since, last - since, (count - 1) * 100 / (last - first));
  endfunction

  // One case: a sequence of port-level steps, one a line, checked by the reference model like every other run
  task automatic run_case(string path);
    int file;
    int number = 0;
    int held_before = held_ack_count;
    longint since = cyc;
    string text;
    string words[$];
    string word;
    string a;
    string b;
    string c;
    string d;
    string e;
    int count;
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("case %s cannot be read", path));
    case_lines.delete();
    case_snoops.delete();
    occupancy_peak = model.occupancy();
    while ($fgets(text, file) != 0) begin
      number++;
      case_words(text, words);
      count = words.size();
      if (count == 0) continue;
      for (int k = count; k < 6; k++) words.push_back("");
      word = words[0];
      a = words[1];
      b = words[2];
      c = words[3];
      d = words[4];
      e = words[5];
      case (word)
        "line":      case_lines[a] = mk(b.atoi(), c.atoi(), d.atohex());
        "shared": begin
          bit [3:0] mask = 0;
          if (count > 2) mask[b.atoi()] = 1'b1;
          if (count > 3) mask[c.atoi()] = 1'b1;
          if (count > 4) mask[d.atoi()] = 1'b1;
          if (count > 5) mask[e.atoi()] = 1'b1;
          make_shared(case_line(path, number, a), mask);
        end
        "exclusive": make_exclusive(case_line(path, number, a), b.atoi());
        "home":      home_auto = (a == "auto");
        "forward_delay": begin
          fwd_min = a.atoi();
          fwd_max = a.atoi();
        end
        "ack_delay": begin
          inv_min = a.atoi();
          inv_max = a.atoi();
        end
        "withhold":  if (a == "lf_out") lf_withhold = 1; else rl_withhold = 1;
        "release":   if (a == "lf_out") lf_withhold = 0; else rl_withhold = 0;
        "request":   local_now(case_opcode(path, number, a), b.atoi(), case_line(path, number, c));
        "snoop": begin
          case_snoop_t sent_snoop;
          snoop(a == "SNP_SHD", case_line(path, number, b), sent_snoop.key);
          sent_snoop.name = b;
          sent_snoop.at = cyc;
          case_snoops.push_back(sent_snoop);
        end
        "fill":      fill_now(case_line(path, number, a), b == "exclusive");
        "evict_ack": evict_ack_now(case_line(path, number, a));
        "link":      wait_link(case_line(path, number, a));
        "tick":      tick(a.atoi());
        "since":     since = cyc;
        "show": begin
          if (a == "occupancy") $display("%s:%0d: %0d entries in use, at most %0d during the case", path, number,
                                         model.occupancy(), occupancy_peak);
          else if (a == "link_requests") show_link_requests(path, number, since);
          else fail($sformatf("%s:%0d: nothing to show as %s", path, number, a));
        end
        "quiet":     wait_quiet();
        "retired":   wait_retired();
        "expect": begin
          if (a == "held_ack") begin
            if (held_ack_count == held_before) fail($sformatf("%s:%0d: no INV_ACK was held for a read", path, number));
          end else if (a == "answered_before") begin
            case_snoop_t first = case_snoop(path, number, b, c.atoi());
            case_snoop_t later = case_snoop(path, number, b, d.atoi());
            longint first_at = snoop_answered_at(first);
            longint later_at = snoop_answered_at(later);
            if (first_at < 0 || later_at < 0)
              fail($sformatf("%s:%0d: snoop %s of %s is not answered", path, number, (first_at < 0) ? c : d, b));
            if (first_at >= later_at)
              fail($sformatf("%s:%0d: snoop %s of %s answered on cycle %0d, not before snoop %s (cycle %0d)", path,
                             number, c, b, first_at, d, later_at));
          end else if (a == "occupancy") begin
            if (model.occupancy() != b.atoi())
              fail($sformatf("%s:%0d: %0d entries in use, expected %0d", path, number, model.occupancy(), b.atoi()));
            reg_expect(REG_OCCUPANCY);
          end else begin
            fail($sformatf("%s:%0d: no expectation %s", path, number, a));
          end
        end
        default:     fail($sformatf("%s:%0d: no step %s", path, number, word));
      endcase
    end
    $fclose(file);
    home_auto = 1;
    lf_withhold = 0;
    rl_withhold = 0;
    fwd_min = 0;
    fwd_max = 0;
    inv_min = 2;
    inv_max = 2;
    drain();
    $display("case %s: %0d lines", path, number);
  endtask

  // every case that a list names, one path a line
  task automatic run_cases(string list);
    int file = $fopen(list, "r");
    string text;
    string words[$];
    if (file == 0) fail($sformatf("case list %s cannot be read", list));
    while ($fgets(text, file) != 0) begin
      case_words(text, words);
      if (words.size() > 0) run_case(words[0]);
    end
    $fclose(file);
  endtask

  // ------------------------------------------------------------------ main

  // partner depths of each run, and the partners reset with them
  function automatic void partner_depths(string name);
    lf_out_depth = 8;
    rl_out_depth = 8;
    if (name == "reset") rl_out_depth = 4;
    if (name == "ordering") lf_out_depth = EGRESS_CREDITS;
    if (name == "deadlock") rl_out_depth = 4;
    if (name == "peak") lf_out_depth = 3 + seed % 13;
    reset_partners();
  endfunction

  // bench settings as a run starts
  function automatic void bench_defaults();
    gen_mode = GEN_NONE;
    measuring = 0;
    home_auto = 1;
    home_min = 1;
    home_max = 1;
    home_excl_pct = 0;
    inv_min = 2;
    inv_max = 2;
    fwd_min = 0;
    fwd_max = 0;
    default_exact = 0;
    default_gated = 1;
    lf_withhold = 0;
    rl_withhold = 0;
    lf_release = 0;
    rl_release = 0;
    lf_hold_requests = 0;
    rl_hold_requests = 0;
    lf_free_min = 0;
    lf_free_max = 0;
    rl_free_min = 0;
    rl_free_max = 0;
    random_lf_pct = 60;
    random_rl_pct = 25;
    pool_lines.delete();
  endfunction

  // A later run of a list starts from both resets at their minimum lengths, as the first does.
  task automatic restart(string name);
    @(negedge clk);
    #(period_ns * 0.2);
    reg_rst_n = 1'b0;
    rst_n = 1'b0;
    core_assert_time = $realtime;
    bench_defaults();
    partner_depths(name);
    repeat (CORE_RESET_MIN) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":       run_workload();
      "latency":        run_latency();
      "peak":           run_peak();
      "same_set":       run_same_set();
      "evict":          run_evict();
      "snoop":          run_snoop();
      "errors":         run_errors();
      "registers":      run_registers();
      "reset":          run_reset();
      "ordering":       run_ordering();
      "deadlock":       run_deadlock();
      "reset_crossing": run_reset_crossing();
      "counters":       run_counters();
      "inject_clear":   run_inject_clear();
      "drop_credit":    run_drop_credit();
      default:          fail($sformatf("unknown test %s", name));
    endcase
    if (name != "workload") drain();
  endtask

  // +test takes one run or several separated by commas
  string tests[$];
  initial begin
    string list;
    string name = "";
    model = new;
    if (!$value$plusargs("test=%s", list)) list = "latency";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    for (int k = 0; k <= list.len(); k++) begin
      if (k == list.len() || list[k] == ",") begin
        if (name != "") tests.push_back(name);
        name = "";
      end else begin
        name = {name, string'(list[k])};
      end
    end
    test_name = tests[0];
    reg_phase_ns = 0.37 + 0.011 * (seed % 50);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(reg_phase_ns);
        forever #(reg_half_ns) reg_clk = ~reg_clk;
      end
    join_none

    // Both resets at their minimum lengths from the start. They fall after time 0, so that their asynchronous
    // assertion is an edge whatever state the flops start in. The reset run applies each alone instead, first the
    // register side's while the core runs from its random start, then the core's. The partners' credits come on
    // the first edge that the slice counts.
    #(period_ns * 0.1);
    if (test_name == "reset") begin
      core_unreset = 1;
      partner_start = 4;
      reg_rst_n = 1'b0;
      repeat (REG_RESET_MIN) @(posedge reg_clk);
      #(2.1);
      reg_rst_n = 1'b1;
      reg_tick(3);
      if (reg_ack !== 1'b0 || reg_rdata !== 32'h0) fail("the register side answers before the core has been reset");
      @(negedge clk);
      core_unreset = 0;
    end else begin
      reg_rst_n = 1'b0;
    end
    rst_n = 1'b0;
    bench_defaults();
    partner_depths(test_name);
    repeat (CORE_RESET_MIN) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    foreach (tests[k]) begin
      test_name = tests[k];
      if (k > 0) restart(test_name);
      if (test_name == "reset") configure(6'd42, 4'd6);
      wait_clear();
      if (test_name != "registers") configure(6'd42, 4'd6);
      run_test(test_name);
    end
    if ($value$plusargs("cases=%s", case_list)) run_cases(case_list);
    $display("test %s: %0d cycles, %0d exact latencies checked, lookups %0d %0d %0d %0d, %0d INV_ACKs held for a read", list,
             cyc, model.exact_latency_seen, model.bank_lookups[0], model.bank_lookups[1], model.bank_lookups[2],
             model.bank_lookups[3], held_ack_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
