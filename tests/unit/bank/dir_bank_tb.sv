`timescale 1ns/1ps
// Unit testbench of the directory bank: request sources, an engine model with
// the table port's timing, a proxy model that replays, credit-returning sinks
// and a reference model that takes the lookups in issue order.
module dir_bank_tb;
  import dir_pkg::*;

  localparam int TABLE_DEPTH = DEFAULT_TABLE_DEPTH;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = ~clk;

  // DUT ports
  logic                       req_lf_valid = 0;
  logic [MSG_BITS-1:0]        req_lf_msg = 0;
  logic                       req_lf_credit;
  logic                       req_rl_valid = 0;
  logic [MSG_BITS-1:0]        req_rl_msg = 0;
  logic                       req_rl_credit;
  logic                       req_rp_valid = 0;
  logic [MSG_BITS-1:0]        req_rp_msg = 0;
  logic                       req_rp_credit;
  logic                       rsp_valid;
  logic [1:0]                 rsp_sink;
  logic [CMD_BITS-1:0]        rsp_msg;
  logic                       rsp_lf_credit = 0;
  logic                       rsp_rl_credit = 0;
  logic                       rsp_prx_credit = 0;
  logic                       tbl_lookup_valid;
  logic [LOCAL_ADDR_BITS-1:0] tbl_lookup_addr;
  logic                       tbl_match_hit = 0;
  logic [INDEX_BITS-1:0]      tbl_match_index = 0;
  logic [1:0]                 tbl_match_kind = 0;
  logic                       tbl_match_mark = 0;
  logic                       tbl_grant_valid = 0;
  logic [INDEX_BITS-1:0]      tbl_grant_index = 0;
  logic                       tbl_alloc0_valid;
  logic [INDEX_BITS-1:0]      tbl_alloc0_index;
  logic [1:0]                 tbl_alloc0_kind;
  logic [LOCAL_ADDR_BITS-1:0] tbl_alloc0_addr;
  logic                       tbl_alloc1_valid;
  logic [INDEX_BITS-1:0]      tbl_alloc1_index;
  logic [LOCAL_ADDR_BITS-1:0] tbl_alloc1_addr;
  logic                       tbl_retire_valid;
  logic [INDEX_BITS-1:0]      tbl_retire_index;
  logic                       csr_inject_valid = 0;
  logic                       csr_inject_double = 0;
  logic                       csr_lookup;
  logic                       csr_retry;
  logic                       csr_forward;
  logic                       err_ce;
  logic                       err_ue;
  logic [7:0]                 err_set;
  logic [3:0]                 scan_out;

  dir_bank #(.TABLE_DEPTH(TABLE_DEPTH)) dut (
    .clk, .rst_n,
    .req_lf_valid, .req_lf_msg, .req_lf_credit,
    .req_rl_valid, .req_rl_msg, .req_rl_credit,
    .req_rp_valid, .req_rp_msg, .req_rp_credit,
    .rsp_valid, .rsp_sink, .rsp_msg, .rsp_lf_credit, .rsp_rl_credit, .rsp_prx_credit,
    .tbl_lookup_valid, .tbl_lookup_addr,
    .tbl_match_hit, .tbl_match_index, .tbl_match_kind, .tbl_match_mark,
    .tbl_grant_valid, .tbl_grant_index,
    .tbl_alloc0_valid, .tbl_alloc0_index, .tbl_alloc0_kind, .tbl_alloc0_addr,
    .tbl_alloc1_valid, .tbl_alloc1_index, .tbl_alloc1_addr,
    .tbl_retire_valid, .tbl_retire_index,
    .csr_inject_valid, .csr_inject_double, .csr_lookup, .csr_retry, .csr_forward,
    .err_ce, .err_ue, .err_set,
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(4'd0), .scan_out
  );

  // ------------------------------------------------------------------
  // common state
  int cycle = 0;
  int errors = 0;
  string test_name;
  int seed = 1;
  bit verbose = 0;
  int drive_cycle = 0;
  int response_cycle = 0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, text);
    if (errors > 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic logic [63:0] pack(input logic [3:0] opcode, input logic [5:0] node,
                                       input logic [1:0] socket, input logic [9:0] tag,
                                       input logic [34:0] addr, input logic [6:0] aux);
    msg_t m;
    m.opcode = opcode;
    m.node   = node;
    m.socket = socket;
    m.tag    = tag;
    m.addr   = addr;
    m.aux    = aux;
    return m;
  endfunction

  function automatic logic [34:0] line_addr(input int set, input int tag);
    return {21'(tag), 8'(set), 2'd0, 4'd0};
  endfunction

  // ------------------------------------------------------------------
  // request sources with their credits
  logic [63:0] lf_pending[$];
  logic [63:0] rl_pending[$];
  logic [63:0] rp_pending[$];
  // The bank returns its queue depth as credits after reset, so the sources start at zero.
  int lf_credits = 0;
  int rl_credits = 0;
  int rp_credits = 0;
  bit hold_sources = 0;

  // sink credits held by the bench for the DUT
  int sink_available[3];
  int sink_outstanding[3];
  int return_due[3][64];
  int return_head[3];
  int return_tail[3];
  bit hold_lf_credit = 0;
  int lf_ordered_sent = 0;

  // ------------------------------------------------------------------
  // engine model
  bit          eng_valid[64];
  logic [28:0] eng_line[64];
  logic [1:0]  eng_kind[64];
  bit          eng_mark[64];
  bit          eng_granted[64];
  int          eng_held = 0;
  bit          grants_enabled = 1;
  int          grant_limit = 1000000;
  typedef struct {
    bit a0; logic [5:0] a0_index; logic [1:0] a0_kind; logic [28:0] a0_addr;
    bit a1; logic [5:0] a1_index; logic [28:0] a1_addr;
    bit r;  logic [5:0] r_index;
  } ops_t;
  ops_t eng_stage;
  bit   eng_stage_valid = 0;

  // ------------------------------------------------------------------
  // reference model
  typedef struct packed {
    logic [20:0] tag;
    logic [2:0]  state;
    logic [3:0]  sharers;
    logic [1:0]  forwarder;
  } way_t;
  way_t ref_dir[256][4];
  bit          ref_valid[64];
  logic [28:0] ref_line[64];
  logic [1:0]  ref_kind[64];
  bit          ref_deferred[64];
  int          ref_lost_set = -1;

  typedef struct {
    int          issue_cycle;
    logic [2:0]  source;
    logic [63:0] msg;
    bit          hit;
    logic [5:0]  index;
    logic [1:0]  kind;
    bit          mark;
  } lookup_t;
  lookup_t lookups[$];

  typedef struct {
    logic [1:0]   sink;
    logic [111:0] msg;
    logic [111:0] mask;
  } expect_t;
  expect_t expected[$];

  // proxy model: replays due at a cycle
  typedef struct {
    int          due;
    logic [63:0] msg;
    int          mark_index;
  } replay_t;
  replay_t replays[$];
  int proxy_delay_max = 30;
  bit proxy_deferred[64];
  bit snoop_open[logic [28:0]];

  // coverage
  int cover_outcome[string];
  int cover_forward_distance[6];
  int cover_window_alloc[5];
  int cover_window_retire[5];
  int index_retries = 0;
  int last_set_write[256];
  int lookups_done = 0;
  bit delayed_alloc_one;
  bit delayed_alloc_two;
  int ce_seen = 0;
  int ue_seen = 0;

  // recent table operations, for window coverage
  int          recent_alloc_cycle[64];
  int          recent_retire_cycle[64];

  function automatic void note(input string name);
    if (cover_outcome.exists(name)) begin
      cover_outcome[name]++;
    end else begin
      cover_outcome[name] = 1;
    end
  endfunction

  // ------------------------------------------------------------------
  // reference outcome of one lookup, checked against the DUT's B4 outputs
  task automatic process_lookup(input lookup_t r, input ops_t seen);
    msg_t        m;
    int          set;
    logic [20:0] tag;
    logic [28:0] line;
    int          s;
    logic [3:0]  sbit;
    int          mw;
    int          busy_index;
    bit          busy;
    logic [1:0]  busy_kind;
    bit          busy_mark;
    expect_t     e;
    bit          has_message;
    ops_t        want;
    bit          needs_index;
    int          need_count;
    bit          any_deferred;
    way_t        w;
    int          free_way;
    int          victim_way;
    logic [3:0]  opcode;
    bit          shared_snoop;
    bit          is_replay;
    int          own;
    bit          changed;
    logic [63:0] payload;

    m      = r.msg;
    set    = int'(m.addr[13:6]);
    tag    = m.addr[34:14];
    line   = m.addr[34:6];
    s      = int'(m.socket);
    sbit   = 4'b0001 << s;
    opcode = m.opcode;
    own    = int'(m.aux[5:0]);
    is_replay = r.source[2];

    // a set lost to a double-bit error reads as free ways
    if (ref_lost_set == set) begin
      for (int i = 0; i < 4; i++) begin
        ref_dir[set][i] = '0;
      end
      ref_lost_set = -1;
    end

    // forward distance coverage
    if (last_set_write[set] >= 0 && r.issue_cycle - last_set_write[set] <= 5) begin
      cover_forward_distance[r.issue_cycle - last_set_write[set]]++;
    end

    mw = -1;
    for (int i = 0; i < 4; i++) begin
      if (ref_dir[set][i].state inside {STATE_SHD, STATE_EXC, STATE_PND} && ref_dir[set][i].tag == tag) begin
        mw = i;
      end
    end
    if (mw >= 0) begin
      w = ref_dir[set][mw];
    end else begin
      w = '0;
    end

    busy_index = -1;
    for (int i = 0; i < 64; i++) begin
      if (ref_valid[i] && ref_line[i] == line) begin
        busy_index = i;
      end
    end
    busy      = busy_index >= 0;
    busy_kind = busy ? ref_kind[busy_index] : 2'd0;
    busy_mark = busy && r.hit && int'(r.index) == busy_index ? r.mark : 1'b0;

    // window coverage: the busy entry was allocated, or the engine's hit retired, by a close lookup
    if (busy && r.issue_cycle - recent_alloc_cycle[busy_index] <= 4) begin
      cover_window_alloc[r.issue_cycle - recent_alloc_cycle[busy_index]]++;
    end
    if (r.hit && !is_replay && r.issue_cycle - recent_retire_cycle[r.index] <= 4) begin
      cover_window_retire[r.issue_cycle - recent_retire_cycle[r.index]]++;
    end

    any_deferred = 0;
    for (int i = 0; i < 64; i++) begin
      any_deferred |= ref_deferred[i];
    end

    free_way = -1;
    victim_way = -1;
    for (int i = 3; i >= 0; i--) begin
      if (!(ref_dir[set][i].state inside {STATE_SHD, STATE_EXC, STATE_PND})) begin
        free_way = i;
      end
      if (ref_dir[set][i].state inside {STATE_SHD, STATE_EXC}) begin
        victim_way = i;
      end
    end

    has_message = 1;
    e.sink      = SINK_LF;
    e.mask      = {48'd0, 64'hFFFF_FFFF_FFFF_FFFF};
    payload     = pack(4'd0, m.node, m.socket, m.tag, m.addr, 7'd0);
    want        = '{default: 0};
    needs_index = 0;
    need_count  = 0;
    changed     = 0;

    if (r.source[0]) begin
      // local request
      if (busy) begin
        payload[63:60] = OP_RETRY;
        note("local_busy_retry");
      end else if (opcode == OP_RD_SHD || opcode == OP_RD_OWN || opcode == OP_UPGRADE) begin
        if (mw >= 0 && w.state == STATE_EXC) begin
          if (w.sharers[s]) begin
            payload[63:60] = OP_GRANT;
            payload[6:0] = 7'(GRANT_EXCLUSIVE);
            note("exclusive_grant");
          end else begin
            payload[63:60] = OP_FORWARD;
            payload[53:52] = w.forwarder;
            payload[6:0] = {4'd0, 1'b1, 2'(s)};
            ref_dir[set][mw].sharers = sbit;
            ref_dir[set][mw].forwarder = 2'(s);
            changed = 1;
            note("exclusive_forward");
          end
        end else if (mw >= 0 && w.state == STATE_SHD && opcode == OP_RD_SHD) begin
          if (w.sharers[s]) begin
            payload[63:60] = OP_GRANT;
            payload[6:0] = 7'(GRANT_SHARED);
            note("shared_grant");
          end else begin
            payload[63:60] = OP_FORWARD;
            payload[53:52] = w.forwarder;
            payload[6:0] = {4'd0, 1'b0, 2'(s)};
            ref_dir[set][mw].sharers = w.sharers | sbit;
            ref_dir[set][mw].forwarder = 2'(s);
            changed = 1;
            note("shared_forward");
          end
        end else if (mw >= 0 && w.state == STATE_SHD) begin
          needs_index = 1;
          need_count = 1;
          if (seen.a0) begin
            payload[63:60] = CMD_READ;
            payload[6:0] = 7'd1;
            e.sink = SINK_PRX;
            e.msg[CMD_ENTRY_A_LSB +: 6] = seen.a0_index;
            e.msg[CMD_INV_MASK_LSB +: 4] = w.sharers & ~sbit;
            e.mask[CMD_ENTRY_A_LSB +: 6] = '1;
            e.mask[CMD_INV_MASK_LSB +: 4] = '1;
            want.a0 = 1;
            want.a0_kind = KIND_UPGRADE;
            ref_dir[set][mw].state = STATE_PND;
            changed = 1;
            note("upgrade");
          end
        end else if (mw >= 0) begin
          payload[63:60] = OP_RETRY;
          note("local_pending_retry");
        end else if (free_way >= 0) begin
          needs_index = 1;
          need_count = 1;
          if (seen.a0) begin
            payload[63:60] = CMD_READ;
            payload[6:0] = {6'd0, opcode != OP_RD_SHD};
            e.sink = SINK_PRX;
            e.msg[CMD_ENTRY_A_LSB +: 6] = seen.a0_index;
            e.msg[CMD_INV_MASK_LSB +: 4] = 4'd0;
            e.mask[CMD_ENTRY_A_LSB +: 6] = '1;
            e.mask[CMD_INV_MASK_LSB +: 4] = '1;
            want.a0 = 1;
            want.a0_kind = KIND_READ;
            ref_dir[set][free_way] = '{tag: tag, state: STATE_PND, sharers: 4'd0, forwarder: 2'd0};
            changed = 1;
            note("miss_free");
          end
        end else if (victim_way >= 0 && any_deferred) begin
          payload[63:60] = OP_RETRY;
          note("victim_waits_for_deferred");
        end else if (victim_way >= 0) begin
          needs_index = 1;
          need_count = 2;
          if (seen.a0) begin
            way_t v;
            v = ref_dir[set][victim_way];
            payload[63:60] = CMD_READ_EVICT;
            payload[6:0] = {5'd0, v.state == STATE_EXC, opcode != OP_RD_SHD};
            e.sink = SINK_PRX;
            e.msg[CMD_ENTRY_A_LSB +: 6] = seen.a0_index;
            e.msg[CMD_ENTRY_B_LSB +: 6] = seen.a1_index;
            e.msg[CMD_INV_MASK_LSB +: 4] = 4'd0;
            e.msg[CMD_VIC_MASK_LSB +: 4] = v.sharers;
            e.msg[CMD_VIC_TAG_LSB +: 21] = v.tag;
            e.mask[CMD_ENTRY_A_LSB +: 6] = '1;
            e.mask[CMD_ENTRY_B_LSB +: 6] = '1;
            e.mask[CMD_INV_MASK_LSB +: 4] = '1;
            e.mask[CMD_VIC_MASK_LSB +: 4] = '1;
            e.mask[CMD_VIC_TAG_LSB +: 21] = '1;
            want.a0 = 1;
            want.a0_kind = KIND_READ;
            want.a1 = 1;
            want.a1_addr = {v.tag, 8'(set)};
            ref_dir[set][victim_way] = '{tag: tag, state: STATE_PND, sharers: 4'd0, forwarder: 2'd0};
            changed = 1;
            note($sformatf("miss_victim_way%0d", victim_way));
          end
        end else begin
          payload[63:60] = OP_RETRY;
          note("all_pending_retry");
        end
      end else if (opcode == OP_EVICT) begin
        if (mw >= 0 && w.state == STATE_PND) begin
          payload[63:60] = OP_RETRY;
          note("local_pending_retry");
        end else if (mw < 0 || !w.sharers[s]) begin
          payload[63:60] = OP_GRANT;
          payload[6:0] = 7'(GRANT_EVICTED);
          note("evict_not_held");
        end else if (w.sharers == sbit) begin
          needs_index = 1;
          need_count = 1;
          if (seen.a0) begin
            payload[63:60] = CMD_LOCAL_EVICT;
            payload[6:0] = {5'd0, w.state == STATE_EXC, 1'b0};
            e.sink = SINK_PRX;
            e.msg[CMD_ENTRY_A_LSB +: 6] = seen.a0_index;
            e.mask[CMD_ENTRY_A_LSB +: 6] = '1;
            want.a0 = 1;
            want.a0_kind = KIND_EVICT;
            ref_dir[set][mw].state = STATE_INV;
            changed = 1;
            note("evict_last");
          end
        end else begin
          logic [3:0] left;
          left = w.sharers & ~sbit;
          payload[63:60] = OP_GRANT;
          payload[6:0] = 7'(GRANT_EVICTED);
          ref_dir[set][mw].sharers = left;
          if (int'(w.forwarder) == s) begin
            for (int i = 3; i >= 0; i--) begin
              if (left[i]) begin
                ref_dir[set][mw].forwarder = 2'(i);
              end
            end
          end
          changed = 1;
          note("evict_drop");
        end
      end else begin
        payload[63:60] = OP_RETRY;
        note("local_illegal");
      end

      // a lookup short of indices is retried
      if (needs_index && !seen.a0) begin
        payload[63:60] = OP_RETRY;
        index_retries++;
        if (need_count == 1 && delayed_alloc_one) begin
          fail("retried for indices although one was allowed");
        end
        if (need_count == 2 && delayed_alloc_two) begin
          fail("retried for indices although two were allowed");
        end
      end
    end else if (r.source[1] || (is_replay && (opcode == OP_RP_SNP_INV || opcode == OP_RP_SNP_SHD))) begin
      // remote snoop, or a deferred snoop performed as one on a line that is not busy
      shared_snoop = r.source[1] ? opcode == OP_SNP_SHD : opcode == OP_RP_SNP_SHD;
      if (is_replay) begin
        ref_deferred[own] = 0;
      end
      if (r.source[1] && busy) begin
        if (busy_kind == KIND_READ && !busy_mark) begin
          payload[63:60] = OP_SNP_ACK;
          e.sink = SINK_RL;
          note("snoop_read_in_flight");
        end else if (busy_kind == KIND_UPGRADE && !busy_mark && shared_snoop) begin
          payload[63:60] = OP_SNP_ACK;
          payload[0] = 1;
          e.sink = SINK_RL;
          note("snoop_shared_upgrade_in_flight");
        end else if ((busy_kind == KIND_READ || busy_kind == KIND_UPGRADE) && busy_mark) begin
          payload[63:60] = CMD_DEFER;
          payload[2] = shared_snoop;
          e.sink = SINK_PRX;
          e.msg[CMD_ENTRY_A_LSB +: 6] = 6'(busy_index);
          e.mask[CMD_ENTRY_A_LSB +: 6] = '1;
          ref_deferred[busy_index] = 1;
          note("snoop_defer");
        end else begin
          payload[63:60] = CMD_MERGE;
          payload[2] = shared_snoop;
          e.sink = SINK_PRX;
          e.msg[CMD_ENTRY_A_LSB +: 6] = 6'(busy_index);
          e.msg[CMD_INV_MASK_LSB +: 4] = mw >= 0 ? w.sharers : 4'd0;
          e.mask[CMD_ENTRY_A_LSB +: 6] = '1;
          e.mask[CMD_INV_MASK_LSB +: 4] = '1;
          note($sformatf("snoop_merge_kind%0d", busy_kind));
          if (r.issue_cycle - recent_alloc_cycle[busy_index] == 1) begin
            note("snoop_merge_right_behind_allocation");
          end
        end
      end else if (mw >= 0 && w.state == STATE_SHD && shared_snoop) begin
        payload[63:60] = OP_SNP_ACK;
        payload[0] = 1;
        e.sink = SINK_RL;
        note(is_replay ? "deferred_snoop_shared_ack" : "snoop_shared_ack");
      end else if (mw >= 0 && (w.state == STATE_SHD || w.state == STATE_EXC)) begin
        payload[63:60] = CMD_SNOOP;
        payload[2] = shared_snoop;
        e.sink = SINK_PRX;
        e.msg[CMD_INV_MASK_LSB +: 4] = w.sharers;
        e.mask[CMD_ENTRY_A_LSB +: 6] = '1;
        e.mask[CMD_INV_MASK_LSB +: 4] = '1;
        want.a0 = 1;
        want.a0_kind = KIND_SNOOP;
        if (is_replay) begin
          e.msg[CMD_ENTRY_A_LSB +: 6] = 6'(own);
          want.a0_index = 6'(own);
        end else begin
          e.msg[CMD_ENTRY_A_LSB +: 6] = seen.a0_index;
          want.a0_index = seen.a0_index;
        end
        ref_dir[set][mw].state = STATE_INV;
        changed = 1;
        note(is_replay ? "deferred_snoop_invalidate" : (w.state == STATE_EXC ? "snoop_exclusive" : "snoop_invalidate_shared"));
      end else begin
        payload[63:60] = OP_SNP_ACK;
        e.sink = SINK_RL;
        note(is_replay ? "deferred_snoop_miss" : "snoop_miss");
      end
      if (is_replay && !want.a0) begin
        want.r = 1;
        want.r_index = 6'(own);
      end
    end else begin
      // other replays
      want.r = 1;
      want.r_index = 6'(own);
      if (opcode == OP_RP_FILL_SHD || opcode == OP_RP_FILL_EXC) begin
        if (ref_deferred[own]) begin
          want.r = 0;
          note("fill_with_deferred_snoop");
        end
        if (mw >= 0 && w.state == STATE_PND) begin
          payload[63:60] = OP_GRANT;
          payload[6:0] = opcode == OP_RP_FILL_EXC ? 7'(GRANT_EXCLUSIVE) : 7'(GRANT_SHARED);
          ref_dir[set][mw] = '{tag: tag, state: opcode == OP_RP_FILL_EXC ? STATE_EXC : STATE_SHD,
                               sharers: sbit, forwarder: 2'(s)};
          changed = 1;
          note("fill_install");
        end else begin
          payload[63:60] = OP_RETRY;
          note("fill_lost");
        end
      end else if (opcode == OP_RP_EVICT) begin
        if (m.aux[6]) begin
          payload[63:60] = OP_GRANT;
          payload[6:0] = 7'(GRANT_EVICTED);
          note("replay_evict_grant");
        end else begin
          has_message = 0;
          note("replay_evict_silent");
        end
      end else if (opcode == OP_RP_SNOOP) begin
        payload[63:60] = OP_SNP_ACK;
        payload[0] = 1;
        e.sink = SINK_RL;
        note("replay_snoop_done");
      end else begin
        has_message = 0;
      end
    end

    if (changed) begin
      last_set_write[set] = r.issue_cycle;
    end else begin
      // every lookup writes its set back, so the forward path is used anyway
      last_set_write[set] = r.issue_cycle;
    end

    // table operations
    if (seen.a0 != want.a0) begin
      fail($sformatf("alloc0 valid %0d, expected %0d (opcode %0d source %b)", seen.a0, want.a0, opcode, r.source));
    end else if (want.a0) begin
      if (seen.a0_kind != want.a0_kind || seen.a0_addr != line) begin
        fail($sformatf("alloc0 kind %0d addr %h, expected %0d %h", seen.a0_kind, seen.a0_addr, want.a0_kind, line));
      end
      if (want.a0_kind == KIND_SNOOP && seen.a0_index != want.a0_index) begin
        fail("snoop allocation index");
      end
    end
    if (seen.a1 != want.a1 || (want.a1 && seen.a1_addr != want.a1_addr)) begin
      fail($sformatf("alloc1 %0d %h, expected %0d %h", seen.a1, seen.a1_addr, want.a1, want.a1_addr));
    end
    if (seen.r != want.r || (want.r && seen.r_index != want.r_index)) begin
      fail($sformatf("retire %0d %0d, expected %0d %0d", seen.r, seen.r_index, want.r, want.r_index));
    end

    // reference table
    if (want.r) begin
      ref_valid[want.r_index] = 0;
      recent_retire_cycle[want.r_index] = r.issue_cycle;
    end
    if (want.a0) begin
      ref_valid[seen.a0_index] = 1;
      ref_line[seen.a0_index] = line;
      ref_kind[seen.a0_index] = want.a0_kind;
      recent_alloc_cycle[seen.a0_index] = r.issue_cycle;
    end
    if (want.a1) begin
      ref_valid[seen.a1_index] = 1;
      ref_line[seen.a1_index] = want.a1_addr;
      ref_kind[seen.a1_index] = KIND_EVICT;
      recent_alloc_cycle[seen.a1_index] = r.issue_cycle;
    end

    if (has_message) begin
      e.msg[63:0] = payload;
      e.msg = e.msg & e.mask;
      expected.push_back(e);
      if (verbose) $display("%0d expect sink %0d %h", cycle, e.sink, e.msg);
    end
    lookups_done++;
  endtask

  // ------------------------------------------------------------------
  // proxy model: one replay (or two) for each command
  task automatic proxy_command(input logic [111:0] command);
    msg_t    m;
    int      a;
    int      b;
    replay_t rp;
    m = command[63:0];
    a = int'(command[CMD_ENTRY_A_LSB +: 6]);
    b = int'(command[CMD_ENTRY_B_LSB +: 6]);
    rp.mark_index = -1;
    case (m.opcode)
      CMD_READ, CMD_READ_EVICT: begin
        rp.due = cycle + 2 + $urandom_range(0, proxy_delay_max);
        rp.msg = pack(($urandom_range(0, 1) == 1) ? OP_RP_FILL_EXC : OP_RP_FILL_SHD,
                      m.node, m.socket, m.tag, m.addr, {1'b0, 6'(a)});
        rp.mark_index = a;
        replays.push_back(rp);
        if (m.opcode == CMD_READ_EVICT) begin
          logic [34:0] victim;
          victim = {command[CMD_VIC_TAG_LSB +: 21], m.addr[13:0]};
          rp.due = cycle + 2 + $urandom_range(0, proxy_delay_max);
          rp.msg = pack(OP_RP_EVICT, 6'd0, 2'd0, 10'd0, victim, {1'($urandom_range(0, 1)), 6'(b)});
          rp.mark_index = -1;
          replays.push_back(rp);
        end
      end
      CMD_LOCAL_EVICT: begin
        rp.due = cycle + 2 + $urandom_range(0, proxy_delay_max);
        rp.msg = pack(OP_RP_EVICT, m.node, m.socket, m.tag, m.addr, {1'b1, 6'(a)});
        replays.push_back(rp);
      end
      CMD_SNOOP: begin
        rp.due = cycle + 2 + $urandom_range(0, proxy_delay_max);
        rp.msg = pack(OP_RP_SNOOP, m.node, m.socket, m.tag, m.addr, {1'b0, 6'(a)});
        replays.push_back(rp);
      end
      CMD_DEFER: begin
        // The fill's replay is already on its way, so the snoop follows it. A second
        // snoop of the line before that is a protocol error of the random traffic.
        if (!proxy_deferred[a]) rp_pending.push_back(pack(m.aux[2] ? OP_RP_SNP_SHD : OP_RP_SNP_INV, m.node, m.socket, m.tag,
                                  m.addr, {1'b0, 6'(a)}));
        proxy_deferred[a] = 1;
      end
      default: begin
      end
    endcase
  endtask

  // ------------------------------------------------------------------
  // cycle behaviour
  always @(posedge clk) begin
    lookup_t  r;
    ops_t     seen;
    expect_t  e;
    logic [111:0] got;
    cycle++;

    if (!rst_n) begin
      req_lf_valid <= 0;
      req_rl_valid <= 0;
      req_rp_valid <= 0;
    end else begin
      // engine compare for the lookup in B1, with the table before this edge's updates
      if (tbl_lookup_valid) begin
        r.issue_cycle = cycle;
        r.source = dut.issue_source;
        r.msg = dut.issue_msg;
        r.hit = 0;
        r.index = 0;
        r.kind = 0;
        r.mark = 0;
        for (int i = 0; i < 64; i++) begin
          if (eng_valid[i] && eng_line[i] == tbl_lookup_addr) begin
            r.hit = 1;
            r.index = 6'(i);
            r.kind = eng_kind[i];
            r.mark = eng_mark[i];
          end
        end
        lookups.push_back(r);
        tbl_match_hit   <= r.hit;
        tbl_match_index <= r.index;
        tbl_match_kind  <= r.kind;
        tbl_match_mark  <= r.mark;
      end else begin
        tbl_match_hit   <= $urandom_range(0, 1);
        tbl_match_index <= 6'($urandom);
        tbl_match_kind  <= 2'($urandom);
        tbl_match_mark  <= $urandom_range(0, 1);
      end

      // engine table: apply what was sampled one edge ago
      if (eng_stage_valid) begin
        if (eng_stage.r) begin
          if (!eng_valid[eng_stage.r_index]) begin
            fail($sformatf("retire of free entry %0d", eng_stage.r_index));
          end
          eng_valid[eng_stage.r_index] = 0;
          proxy_deferred[eng_stage.r_index] = 0;
        end
        if (eng_stage.a0) begin
          eng_valid[eng_stage.a0_index] = 1;
          eng_line[eng_stage.a0_index] = eng_stage.a0_addr;
          eng_kind[eng_stage.a0_index] = eng_stage.a0_kind;
          eng_mark[eng_stage.a0_index] = 0;
        end
        if (eng_stage.a1) begin
          eng_valid[eng_stage.a1_index] = 1;
          eng_line[eng_stage.a1_index] = eng_stage.a1_addr;
          eng_kind[eng_stage.a1_index] = KIND_EVICT;
          eng_mark[eng_stage.a1_index] = 0;
        end
      end

      // sample the B4 outputs
      seen = '{a0: tbl_alloc0_valid, a0_index: tbl_alloc0_index, a0_kind: tbl_alloc0_kind, a0_addr: tbl_alloc0_addr,
               a1: tbl_alloc1_valid, a1_index: tbl_alloc1_index, a1_addr: tbl_alloc1_addr,
               r: tbl_retire_valid, r_index: tbl_retire_index};
      eng_stage = seen;
      eng_stage_valid = 1;
      if (seen.a0) begin
        if (eng_granted[seen.a0_index]) begin
          eng_granted[seen.a0_index] = 0;
          eng_held--;
        end else if (!(eng_valid[seen.a0_index] && seen.a0_kind == KIND_SNOOP && eng_line[seen.a0_index] == seen.a0_addr)) begin
          fail($sformatf("alloc0 of index %0d not granted", seen.a0_index));
        end
      end
      if (seen.a1) begin
        if (eng_granted[seen.a1_index]) begin
          eng_granted[seen.a1_index] = 0;
          eng_held--;
        end else begin
          fail($sformatf("alloc1 of index %0d not granted", seen.a1_index));
        end
      end

      // reference model, in lookup order at B4
      if (csr_lookup) begin
        if (lookups.size() == 0) begin
          fail("lookup completed that was never issued");
        end else begin
          r = lookups.pop_front();
          if (verbose) $display("%0d lookup issued %0d source %b msg %h hit %0d/%0d/%0d/%0d ops %p", cycle,
                                r.issue_cycle, r.source, r.msg, r.hit, r.index, r.kind, r.mark, seen);
          process_lookup(r, seen);
        end
      end
      if ((seen.a0 || seen.a1 || seen.r) && !csr_lookup) begin
        fail("table operation without a lookup");
      end
      delayed_alloc_one = dut.alloc_one_allowed;
      delayed_alloc_two = dut.alloc_two_allowed && !dut.deferred_any;

      // grants
      tbl_grant_valid <= 0;
      if (grants_enabled && eng_held < 4 && grant_limit > 0) begin
        automatic int candidates[$];
        for (int i = 0; i < TABLE_DEPTH; i++) begin
          if (!eng_valid[i] && !eng_granted[i] && !(eng_stage.a0 && eng_stage.a0_index == 6'(i))
              && !(eng_stage.a1 && eng_stage.a1_index == 6'(i))) begin
            candidates.push_back(i);
          end
        end
        if (candidates.size() > 0) begin
          int pick;
          pick = candidates[$urandom_range(0, candidates.size() - 1)];
          eng_granted[pick] = 1;
          eng_held++;
          grant_limit--;
          tbl_grant_valid <= 1;
          tbl_grant_index <= 6'(pick);
          if (verbose) $display("%0d grant %0d held %0d pool %0d", cycle, pick, eng_held, dut.u_pool.count);
        end
      end

      // responses
      if (rsp_valid) begin
        response_cycle = cycle;
        if (verbose) $display("%0d rsp sink %0d %h", cycle, rsp_sink, rsp_msg);
        if (sink_available[rsp_sink] <= 0) begin
          fail($sformatf("message to sink %0d without credit", rsp_sink));
        end
        sink_available[rsp_sink]--;
        return_due[rsp_sink][return_tail[rsp_sink] % 64] = cycle + $urandom_range(1, 4);
        return_tail[rsp_sink]++;
        got = rsp_msg;
        if (rsp_sink == SINK_LF) begin
          lf_ordered_sent++;
        end
        if (rsp_sink == SINK_PRX && got[63:60] inside {CMD_READ_EVICT, CMD_SNOOP, CMD_MERGE}
            || (rsp_sink == SINK_PRX && got[63:60] == CMD_READ && got[CMD_INV_MASK_LSB +: 4] != 0)) begin
          if (sink_available[SINK_LF] != 2 || return_head[SINK_LF] != return_tail[SINK_LF]) begin
            fail("back-invalidating command sent before every local fabric credit was back");
          end
          note("command_waited_for_credits");
        end
        if (expected.size() == 0) begin
          fail("unexpected message");
        end else begin
          e = expected.pop_front();
          if (e.sink != rsp_sink || (got & e.mask) != e.msg) begin
            fail($sformatf("message sink %0d %h, expected sink %0d %h", rsp_sink, got & e.mask, e.sink, e.msg));
          end
        end
        if (rsp_sink == SINK_PRX) begin
          proxy_command(got);
        end
        // a snoop of the line is complete once it is acknowledged or merged
        if ((rsp_sink == SINK_RL && got[63:60] == OP_SNP_ACK) || (rsp_sink == SINK_PRX && got[63:60] == CMD_MERGE)) begin
          snoop_open.delete(got[41:13]);
        end
      end

      // sink credits back to the DUT
      rsp_lf_credit <= 0;
      rsp_rl_credit <= 0;
      rsp_prx_credit <= 0;
      for (int s = 0; s < 3; s++) begin
        if (return_head[s] != return_tail[s] && return_due[s][return_head[s] % 64] <= cycle
            && !(s == SINK_LF && hold_lf_credit)) begin
          return_head[s]++;
          sink_available[s]++;
          if (verbose) $display("%0d credit back to sink %0d, available %0d", cycle, s, sink_available[s]);
          case (s)
            0: rsp_lf_credit <= 1;
            1: rsp_rl_credit <= 1;
            default: rsp_prx_credit <= 1;
          endcase
        end
      end

      // proxy replays that are due
      for (int i = 0; i < replays.size(); i++) begin
        if (replays[i].due <= cycle) begin
          if (replays[i].mark_index >= 0) begin
            eng_mark[replays[i].mark_index] = 1;
          end
          rp_pending.push_back(replays[i].msg);
          replays.delete(i);
          break;
        end
      end

      // request credits
      if (req_lf_credit) lf_credits++;
      if (req_rl_credit) rl_credits++;
      if (req_rp_credit) rp_credits++;
      if (lf_credits > 8 || rl_credits > 8 || rp_credits > 8) begin
        fail($sformatf("a source holds more credits than its queue has entries (%0d %0d %0d)", lf_credits, rl_credits,
                       rp_credits));
      end

      // request sources
      req_lf_valid <= 0;
      req_rl_valid <= 0;
      req_rp_valid <= 0;
      if (!hold_sources) begin
        if (lf_pending.size() > 0 && lf_credits > 0) begin
          req_lf_valid <= 1;
          req_lf_msg <= lf_pending.pop_front();
          lf_credits--;
          drive_cycle = cycle;
        end
        if (rl_pending.size() > 0 && rl_credits > 0) begin
          req_rl_valid <= 1;
          req_rl_msg <= rl_pending.pop_front();
          rl_credits--;
        end
      end
      if (rp_pending.size() > 0 && rp_credits > 0) begin
        req_rp_valid <= 1;
        req_rp_msg <= rp_pending.pop_front();
        rp_credits--;
      end

      // error pulses
      if (err_ce) ce_seen++;
      if (err_ue) ue_seen++;
    end
  end

  // ------------------------------------------------------------------
  // helpers for the tests
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_quiet(input int limit);
    int idle;
    idle = 0;
    for (int i = 0; i < limit && idle < 60; i++) begin
      @(posedge clk);
      if (lf_pending.size() == 0 && rl_pending.size() == 0 && rp_pending.size() == 0 && replays.size() == 0
          && expected.size() == 0 && lookups.size() == 0 && !rsp_valid && !req_rp_valid) begin
        idle++;
      end else begin
        idle = 0;
      end
    end
    if (idle < 60) begin
      $display("credits in DUT %0d %0d %0d, output count %0d, bench available %0d %0d %0d", dut.u_output.credits[0],
               dut.u_output.credits[1], dut.u_output.credits[2], dut.u_output.count, sink_available[0],
               sink_available[1], sink_available[2]);
      fail($sformatf("not quiet: pending %0d %0d %0d replays %0d expected %0d lookups %0d", lf_pending.size(),
                     rl_pending.size(), rp_pending.size(), replays.size(), expected.size(), lookups.size()));
    end
  endtask

  task automatic reset_all();
    rst_n = 0;
    repeat (70) @(posedge clk);
    for (int i = 0; i < 64; i++) begin
      eng_valid[i] = 0;
      eng_granted[i] = 0;
      ref_valid[i] = 0;
      ref_deferred[i] = 0;
      proxy_deferred[i] = 0;
      recent_alloc_cycle[i] = -100;
      recent_retire_cycle[i] = -100;
    end
    for (int i = 0; i < 256; i++) begin
      last_set_write[i] = -100;
      for (int j = 0; j < 4; j++) begin
        ref_dir[i][j] = '0;
      end
    end
    eng_held = 0;
    lf_credits = 0;
    rl_credits = 0;
    rp_credits = 0;
    for (int s = 0; s < 3; s++) begin
      sink_available[s] = 0;
      return_head[s] = 0;
      return_tail[s] = 2;
      return_due[s][0] = 0;
      return_due[s][1] = 0;
    end
    @(negedge clk);
    rst_n = 1;
  endtask

  // the bank lookup count, table and reference must agree at the end
  task automatic check_end();
    int busy;
    busy = 0;
    for (int i = 0; i < 64; i++) begin
      if (eng_valid[i] || ref_valid[i]) begin
        busy++;
      end
    end
    if (busy != 0) begin
      fail($sformatf("%0d table entries left busy", busy));
    end
  endtask

  // random traffic on a few sets, so that sets fill up and lines meet
  task automatic random_traffic(input int count, input int sets, input int tags);
    for (int i = 0; i < count; i++) begin
      int set;
      int tag;
      int pick;
      set = 16 * $urandom_range(0, sets - 1) + 3;
      tag = $urandom_range(1, tags);
      pick = $urandom_range(0, 99);
      if (pick < 70 || snoop_open.exists(line_addr(set, tag) >> 6)) begin
        logic [3:0] opcode;
        int choice;
        choice = $urandom_range(0, 9);
        opcode = choice < 5 ? OP_RD_SHD : choice < 6 ? OP_RD_OWN : choice < 7 ? OP_UPGRADE : OP_EVICT;
        if ($urandom_range(0, 199) == 0) begin
          opcode = 4'd7;
        end
        lf_pending.push_back(pack(opcode, 6'd0, 2'($urandom), 10'($urandom), line_addr(set, tag), 7'd0));
      end else begin
        rl_pending.push_back(pack(($urandom_range(0, 1) == 1) ? OP_SNP_SHD : OP_SNP_INV, 6'($urandom), 2'd0,
                                  10'($urandom), line_addr(set, tag), 7'd0));
        snoop_open[29'(line_addr(set, tag) >> 6)] = 1;
      end
      if ($urandom_range(0, 3) == 0) begin
        wait_cycles($urandom_range(1, 6));
      end
      if ($urandom_range(0, 60) == 0) begin
        hold_lf_credit = 1;
        wait_cycles($urandom_range(3, 20));
        hold_lf_credit = 0;
      end
      while (lf_pending.size() > 4 || rl_pending.size() > 4) begin
        wait_cycles(1);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // SEC-DED code on its own
  logic [63:0]  code64_data;
  logic [7:0]   code64_check;
  logic [63:0]  code64_received;
  logic [7:0]   code64_check_received;
  logic [7:0]   code64_recheck;
  logic [63:0]  code64_corrected;
  logic         code64_single;
  logic         code64_double;
  logic [119:0] code120_data;
  logic [7:0]   code120_check;
  logic [119:0] code120_received;
  logic [7:0]   code120_check_received;
  logic [7:0]   code120_recheck;
  logic [119:0] code120_corrected;
  logic         code120_single;
  logic         code120_double;

  dir_secded_enc #(.DATA_BITS(64))  u_enc64  (.data(code64_data), .check(code64_check));
  dir_secded_enc #(.DATA_BITS(64))  u_renc64 (.data(code64_received), .check(code64_recheck));
  dir_secded_dec #(.DATA_BITS(64))  u_dec64  (.data(code64_received), .syndrome(code64_recheck[6:0] ^ code64_check_received[6:0]),
                                              .parity_error(^{code64_received, code64_check_received}),
                                              .corrected(code64_corrected), .single_error(code64_single),
                                              .double_error(code64_double));
  dir_secded_enc #(.DATA_BITS(120)) u_enc120  (.data(code120_data), .check(code120_check));
  dir_secded_enc #(.DATA_BITS(120)) u_renc120 (.data(code120_received), .check(code120_recheck));
  dir_secded_dec #(.DATA_BITS(120)) u_dec120  (.data(code120_received), .syndrome(code120_recheck[6:0] ^ code120_check_received[6:0]),
                                               .parity_error(^{code120_received, code120_check_received}),
                                               .corrected(code120_corrected), .single_error(code120_single),
                                               .double_error(code120_double));

  task automatic test_code();
    logic [71:0]  word64;
    logic [127:0] word120;
    logic [71:0]  flipped64;
    logic [127:0] flipped120;
    int           a;
    int           b;
    for (int trial = 0; trial < 40; trial++) begin
      code64_data = {$urandom, $urandom};
      code120_data = {$urandom, $urandom, $urandom, $urandom};
      #0.01;
      word64 = {code64_check, code64_data};
      word120 = {code120_check, code120_data};
      // reference parity: bit 7 is the even parity of all other bits
      if (^word64 != 1'b0 || ^word120 != 1'b0) begin
        fail("overall parity is not even");
      end
      for (int flips = 0; flips < 3; flips++) begin
        for (int k = 0; k < 72; k++) begin
          a = k;
          b = $urandom_range(0, 70);
          if (b >= a) b++;
          flipped64 = word64;
          if (flips >= 1) flipped64[a] = !flipped64[a];
          if (flips == 2) flipped64[b] = !flipped64[b];
          {code64_check_received, code64_received} = flipped64;
          a = $urandom_range(0, 127);
          b = $urandom_range(0, 126);
          if (b >= a) b++;
          flipped120 = word120;
          if (flips >= 1) flipped120[a] = !flipped120[a];
          if (flips == 2) flipped120[b] = !flipped120[b];
          {code120_check_received, code120_received} = flipped120;
          #0.01;
          if (flips < 2 && (code64_corrected != code64_data || code64_double || code64_single != (flips == 1))) begin
            fail($sformatf("64-bit code, %0d flips at %0d", flips, k));
          end
          if (flips == 2 && (!code64_double || code64_single)) begin
            fail("64-bit code missed a double error");
          end
          if (flips < 2 && (code120_corrected != code120_data || code120_double || code120_single != (flips == 1))) begin
            fail($sformatf("120-bit code, %0d flips", flips));
          end
          if (flips == 2 && (!code120_double || code120_single)) begin
            fail("120-bit code missed a double error");
          end
        end
      end
    end
    // the check bits of the first data positions, from the interface's definition
    code64_data = 64'd1;
    #0.01;
    if (code64_check != 8'b1000_0011) begin
      fail($sformatf("data bit 0 at position 3 gives check %b", code64_check));
    end
    code64_data = 64'd1 << 4;
    #0.01;
    if (code64_check != 8'b1000_1001) begin
      fail($sformatf("data bit 4 at position 9 gives check %b", code64_check));
    end
  endtask

  // ------------------------------------------------------------------
  // tests
  // a line of a set made shared by a miss and a fill, quiet afterwards
  task automatic make_shared(input int set, input int tag, input int socket);
    int old_delay;
    old_delay = proxy_delay_max;
    proxy_delay_max = 0;
    lf_pending.push_back(pack(OP_RD_SHD, 6'd0, 2'(socket), 10'd1, line_addr(set, tag), 7'd0));
    wait_quiet(400);
    proxy_delay_max = old_delay;
  endtask

  task automatic test_forward();
    int latency;
    // latency of a lone lookup: driven after edge P, in the input register at P+1, out at P+5
    make_shared(40, 1, 0);
    lf_pending.push_back(pack(OP_RD_SHD, 6'd0, 2'd0, 10'd2, line_addr(40, 1), 7'd0));
    wait_quiet(200);
    latency = response_cycle - drive_cycle;
    $display("lone lookup: %0d cycles from the bench's drive edge to sampling the response", latency);
    if (latency != 6) begin
      fail($sformatf("latency %0d, expected input register edge + 4", latency));
    end
    wait_quiet(200);

    // a state change followed by a lookup of the same set at distance 1 to 5
    for (int d = 1; d <= 6; d++) begin
      for (int variant = 0; variant < 4; variant++) begin
        int set;
        set = 50 + d * 8 + variant;
        make_shared(set, 2, 0);
        hold_sources = 1;
        case (variant)
          0: lf_pending.push_back(pack(OP_RD_SHD, 6'd0, 2'd1, 10'd3, line_addr(set, 2), 7'd0));
          1: lf_pending.push_back(pack(OP_RD_OWN, 6'd0, 2'd2, 10'd3, line_addr(set, 2), 7'd0));
          2: lf_pending.push_back(pack(OP_RD_SHD, 6'd0, 2'd3, 10'd3, line_addr(set, 7), 7'd0));
          default: lf_pending.push_back(pack(OP_EVICT, 6'd0, 2'd0, 10'd3, line_addr(set, 2), 7'd0));
        endcase
        for (int f = 1; f < d; f++) begin
          lf_pending.push_back(pack(OP_EVICT, 6'd0, 2'd0, 10'd4, line_addr(200 + f, 5), 7'd0));
        end
        lf_pending.push_back(pack(OP_RD_SHD, 6'd0, 2'd2, 10'd5, line_addr(set, 2), 7'd0));
        lf_pending.push_back(pack(OP_RD_SHD, 6'd0, 2'd3, 10'd6, line_addr(set, 7), 7'd0));
        @(posedge clk);
        hold_sources = 0;
        wait_quiet(400);
      end
    end
  endtask

  // a snoop right behind the lookup that evicts or invalidates its line
  task automatic test_merge_behind();
    for (int variant = 0; variant < 2; variant++) begin
      int set;
      set = 150 + variant;
      for (int t = 1; t <= 4; t++) begin
        make_shared(set, t, t - 1);
      end
      hold_sources = 1;
      if (variant == 0) begin
        lf_pending.push_back(pack(OP_RD_SHD, 6'd0, 2'd1, 10'd20, line_addr(set, 9), 7'd0));
      end else begin
        lf_pending.push_back(pack(OP_EVICT, 6'd0, 2'd0, 10'd20, line_addr(set, 1), 7'd0));
      end
      rl_pending.push_back(pack(OP_SNP_INV, 6'd5, 2'd0, 10'd21, line_addr(set, 1), 7'd0));
      @(posedge clk);
      hold_sources = 0;
      wait_quiet(600);
    end
    if (!cover_outcome.exists("snoop_merge_right_behind_allocation")
        || cover_outcome["snoop_merge_right_behind_allocation"] != 2) begin
      fail("snoops did not land right behind the allocations");
    end
  endtask

  task automatic test_reserve();
    // the pool holds four indices, and no more are granted
    grant_limit = 0;
    wait_cycles(20);
    for (int i = 0; i < 3; i++) begin
      make_shared(90 + i, 3, 1);
    end
    // the three fills took three indices, so one is left for snoops
    for (int i = 0; i < 4; i++) begin
      lf_pending.push_back(pack(OP_RD_SHD, 6'd0, 2'd0, 10'd7, line_addr(100 + i, 4), 7'd0));
    end
    wait_cycles(40);
    $display("index retries so far %0d", index_retries);
    // a snoop needing an index still finds the reserved one
    rl_pending.push_back(pack(OP_SNP_INV, 6'd3, 2'd0, 10'd8, line_addr(90, 3), 7'd0));
    wait_cycles(30);
    if (cover_outcome.exists("snoop_invalidate_shared") == 0) begin
      fail("snoop did not get the reserved index");
    end
    // the next snoop waits in its queue until indices come back
    rl_pending.push_back(pack(OP_SNP_INV, 6'd3, 2'd0, 10'd9, line_addr(91, 3), 7'd0));
    wait_cycles(60);
    if (cover_outcome["snoop_invalidate_shared"] != 1) begin
      fail("snoop issued without an index");
    end
    grant_limit = 1000000;
    wait_quiet(1000);
    if (cover_outcome["snoop_invalidate_shared"] != 2) begin
      fail("waiting snoop never issued");
    end
  endtask

  task automatic test_ecc();
    int ce_before;
    int ue_before;
    make_shared(120, 5, 2);
    // single error into the next set written, the fill's set
    ce_before = ce_seen;
    @(negedge clk);
    csr_inject_valid = 1;
    csr_inject_double = 0;
    @(negedge clk);
    csr_inject_valid = 0;
    lf_pending.push_back(pack(OP_RD_SHD, 6'd0, 2'd3, 10'd10, line_addr(120, 5), 7'd0));
    wait_quiet(200);
    lf_pending.push_back(pack(OP_RD_SHD, 6'd0, 2'd1, 10'd11, line_addr(120, 5), 7'd0));
    wait_quiet(200);
    if (ce_seen != ce_before + 1) begin
      fail("corrected error not reported once");
    end
    // a second read finds the set scrubbed
    lf_pending.push_back(pack(OP_RD_SHD, 6'd0, 2'd0, 10'd12, line_addr(120, 5), 7'd0));
    wait_quiet(200);
    if (ce_seen != ce_before + 1) begin
      fail("set not scrubbed");
    end

    // double error: the set reads as four free ways
    ue_before = ue_seen;
    @(negedge clk);
    csr_inject_valid = 1;
    csr_inject_double = 1;
    @(negedge clk);
    csr_inject_valid = 0;
    lf_pending.push_back(pack(OP_RD_SHD, 6'd0, 2'd2, 10'd13, line_addr(120, 5), 7'd0));
    wait_quiet(200);
    ref_lost_set = 120;
    lf_pending.push_back(pack(OP_RD_SHD, 6'd0, 2'd1, 10'd14, line_addr(120, 5), 7'd0));
    wait_quiet(400);
    if (ue_seen != ue_before + 1) begin
      fail("uncorrectable error not reported once");
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    test_code();
    reset_all();
    // lookups start after the 128 clearing writes
    wait_cycles(140);
    case (test_name)
      "forward": begin
        test_forward();
        test_merge_behind();
      end
      "reserve": test_reserve();
      "ecc":     test_ecc();
      default: begin
        random_traffic(3000, 3, 7);
        wait_quiet(3000);
      end
    endcase
    wait_quiet(2000);
    check_end();
    $display("lookups %0d, index retries %0d, corrected %0d, uncorrectable %0d", lookups_done, index_retries,
             ce_seen, ue_seen);
    $display("forward distances 1..5: %0d %0d %0d %0d %0d", cover_forward_distance[1], cover_forward_distance[2],
             cover_forward_distance[3], cover_forward_distance[4], cover_forward_distance[5]);
    $display("window allocations 1..4: %0d %0d %0d %0d, retires 1..4: %0d %0d %0d %0d",
             cover_window_alloc[1], cover_window_alloc[2], cover_window_alloc[3], cover_window_alloc[4],
             cover_window_retire[1], cover_window_retire[2], cover_window_retire[3], cover_window_retire[4]);
    foreach (cover_outcome[name]) begin
      $display("  %-32s %0d", name, cover_outcome[name]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
