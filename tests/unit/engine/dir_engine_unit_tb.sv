// Unit testbench of the engine partition: drives the banks' table ports, bank commands and responses directly
module dir_engine_unit_tb
  import dir_pkg::*;
#(
  parameter int ENTRIES = 32
);

  localparam logic [3:0] SLICE = 4'h5;
  localparam logic [5:0] NODE = 6'h2B;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #1 clk = ~clk;

  // ports
  logic [3:0]                   tbl_lookup_valid = '0;
  logic [3:0][LOCAL_ADDR_BITS-1:0] tbl_lookup_addr = '0;
  logic [3:0]                   tbl_match_hit;
  logic [3:0][INDEX_BITS-1:0]   tbl_match_index;
  logic [3:0][1:0]              tbl_match_kind;
  logic [3:0]                   tbl_match_mark;
  logic [3:0]                   tbl_grant_valid;
  logic [3:0][INDEX_BITS-1:0]   tbl_grant_index;
  logic [3:0]                   tbl_alloc0_valid = '0;
  logic [3:0][INDEX_BITS-1:0]   tbl_alloc0_index = '0;
  logic [3:0][1:0]              tbl_alloc0_kind = '0;
  logic [3:0][LOCAL_ADDR_BITS-1:0] tbl_alloc0_addr = '0;
  logic [3:0]                   tbl_alloc1_valid = '0;
  logic [3:0][INDEX_BITS-1:0]   tbl_alloc1_index = '0;
  logic [3:0][LOCAL_ADDR_BITS-1:0] tbl_alloc1_addr = '0;
  logic [3:0][LINE_TAG_BITS-1:0] tbl_alloc1_tag;
  logic [3:0]                   tbl_retire_valid = '0;
  logic [3:0][INDEX_BITS-1:0]   tbl_retire_index = '0;
  logic                         prx_cmd_valid = 1'b0;
  logic [CMD_BITS-1:0]          prx_cmd_msg = '0;
  logic                         prx_lf_in_valid = 1'b0;
  logic [MSG_BITS-1:0]          prx_lf_in_msg = '0;
  logic                         prx_rl_in_valid = 1'b0;
  logic [MSG_BITS-1:0]          prx_rl_in_msg = '0;
  logic                         prx_lf_out_valid;
  logic [1:0]                   prx_lf_out_socket;
  logic [INDEX_BITS-1:0]        prx_lf_out_index;
  logic [SLICE_LINE_BITS-1:0]   prx_lf_out_line;
  logic [MSG_BITS-1:0]          prx_lf_out_msg;
  logic                         prx_lf_out_credit = 1'b0;
  logic                         prx_rl_req_valid;
  logic                         prx_rl_req_evict;
  logic [1:0]                   prx_rl_req_socket;
  logic [INDEX_BITS-1:0]        prx_rl_req_index;
  logic [SLICE_LINE_BITS-1:0]   prx_rl_req_line;
  logic                         prx_rl_req_flag;
  logic [MSG_BITS-1:0]          prx_rl_req_msg;
  logic                         prx_rl_req_credit = 1'b0;
  logic                         prx_rl_ack_valid;
  logic [5:0]                   prx_rl_ack_node;
  logic [9:0]                   prx_rl_ack_tag;
  logic [SLICE_LINE_BITS-1:0]   prx_rl_ack_line;
  logic [MSG_BITS-1:0]          prx_rl_ack_msg;
  logic                         prx_rl_ack_credit = 1'b0;
  logic                         prx_rp_valid;
  logic [2:0]                   prx_rp_opcode;
  logic [5:0]                   prx_rp_node;
  logic [1:0]                   prx_rp_socket;
  logic [9:0]                   prx_rp_tag;
  logic [SLICE_LINE_BITS-1:0]   prx_rp_line;
  logic                         prx_rp_answer;
  logic [INDEX_BITS-1:0]        prx_rp_index;
  logic [MSG_BITS-1:0]          prx_rp_msg;
  logic [3:0]                   prx_rp_credit = '0;
  logic [INDEX_BITS-1:0]        csr_occupancy;
  logic [1:0]                   err_unexpected;
  logic [4:0]                   scan_out;

  for (genvar b = 0; b < 4; b++) begin : g_victim_tag
    assign tbl_alloc1_tag[b] = tbl_alloc1_addr[b][LINE_SET_BITS+:LINE_TAG_BITS];
  end

  dir_engine #(.TABLE_DEPTH(ENTRIES)) dut (
    .clk (clk), .rst_n (rst_n),
    .tbl_lookup_valid (tbl_lookup_valid), .tbl_lookup_addr (tbl_lookup_addr),
    .tbl_match_hit (tbl_match_hit), .tbl_match_index (tbl_match_index),
    .tbl_match_kind (tbl_match_kind), .tbl_match_mark (tbl_match_mark),
    .tbl_grant_valid (tbl_grant_valid), .tbl_grant_index (tbl_grant_index),
    .tbl_alloc0_valid (tbl_alloc0_valid), .tbl_alloc0_index (tbl_alloc0_index),
    .tbl_alloc0_kind (tbl_alloc0_kind), .tbl_alloc0_addr (tbl_alloc0_addr),
    .tbl_alloc1_valid (tbl_alloc1_valid), .tbl_alloc1_index (tbl_alloc1_index),
    .tbl_alloc1_tag (tbl_alloc1_tag),
    .tbl_retire_valid (tbl_retire_valid), .tbl_retire_index (tbl_retire_index),
    .prx_cmd_valid (prx_cmd_valid), .prx_cmd_opcode (prx_cmd_msg[OPCODE_LSB+:3]),
    .prx_cmd_node (prx_cmd_msg[NODE_LSB+:6]), .prx_cmd_socket (prx_cmd_msg[SOCKET_LSB+:2]),
    .prx_cmd_tag (prx_cmd_msg[TAG_LSB+:10]), .prx_cmd_line (prx_cmd_msg[ADDR_LSB+LINE_BANK_LSB+:SLICE_LINE_BITS]),
    .prx_cmd_aux (prx_cmd_msg[AUX_LSB+:3]), .prx_cmd_entry_a (prx_cmd_msg[CMD_ENTRY_A_LSB+:INDEX_BITS]),
    .prx_cmd_entry_b (prx_cmd_msg[CMD_ENTRY_B_LSB+:INDEX_BITS]),
    .prx_cmd_inv_mask (prx_cmd_msg[CMD_INV_MASK_LSB+:4]), .prx_cmd_victim_mask (prx_cmd_msg[CMD_VIC_MASK_LSB+:4]),
    .prx_lf_in_valid (prx_lf_in_valid), .prx_lf_in_socket (prx_lf_in_msg[SOCKET_LSB+:2]),
    .prx_lf_in_tag (prx_lf_in_msg[TAG_LSB+:10]),
    .prx_lf_in_line (prx_lf_in_msg[ADDR_LSB+LINE_BANK_LSB+:SLICE_LINE_BITS]),
    .prx_rl_in_valid (prx_rl_in_valid), .prx_rl_in_opcode (prx_rl_in_msg[OPCODE_LSB+:2]),
    .prx_rl_in_tag (prx_rl_in_msg[TAG_LSB+:10]),
    .prx_rl_in_line (prx_rl_in_msg[ADDR_LSB+LINE_BANK_LSB+:SLICE_LINE_BITS]),
    .prx_lf_out_valid (prx_lf_out_valid), .prx_lf_out_socket (prx_lf_out_socket),
    .prx_lf_out_index (prx_lf_out_index), .prx_lf_out_line (prx_lf_out_line),
    .prx_lf_out_credit (prx_lf_out_credit),
    .prx_rl_req_valid (prx_rl_req_valid), .prx_rl_req_evict (prx_rl_req_evict),
    .prx_rl_req_socket (prx_rl_req_socket), .prx_rl_req_index (prx_rl_req_index),
    .prx_rl_req_line (prx_rl_req_line), .prx_rl_req_flag (prx_rl_req_flag), .prx_rl_req_credit (prx_rl_req_credit),
    .prx_rl_ack_valid (prx_rl_ack_valid), .prx_rl_ack_node (prx_rl_ack_node), .prx_rl_ack_tag (prx_rl_ack_tag),
    .prx_rl_ack_line (prx_rl_ack_line), .prx_rl_ack_credit (prx_rl_ack_credit),
    .prx_rp_valid (prx_rp_valid), .prx_rp_opcode (prx_rp_opcode), .prx_rp_node (prx_rp_node),
    .prx_rp_socket (prx_rp_socket), .prx_rp_tag (prx_rp_tag), .prx_rp_line (prx_rp_line),
    .prx_rp_answer (prx_rp_answer), .prx_rp_index (prx_rp_index), .prx_rp_credit (prx_rp_credit),
    .csr_occupancy (csr_occupancy), .err_unexpected (err_unexpected),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (5'b0), .scan_out (scan_out)
  );

  // whole messages, as the top forms them
  assign prx_lf_out_msg = {OP_BACK_INV, NODE, prx_lf_out_socket, 4'd0, prx_lf_out_index, prx_lf_out_line, SLICE,
                           7'd0};
  assign prx_rl_req_msg = {OP_LINK_READ[3:1], prx_rl_req_evict, NODE, prx_rl_req_socket, 4'd0, prx_rl_req_index,
                           prx_rl_req_line, SLICE, 6'd0, prx_rl_req_flag};
  assign prx_rl_ack_msg = {OP_SNP_ACK, prx_rl_ack_node, 2'd0, prx_rl_ack_tag, prx_rl_ack_line, SLICE, 7'd1};
  assign prx_rp_msg = {1'b0, prx_rp_opcode, prx_rp_node, prx_rp_socket, prx_rp_tag, prx_rp_line, SLICE,
                       prx_rp_answer, prx_rp_index};

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string text);
    errors++;
    $display("ERROR @%0d: %s", cycle, text);
  endtask

  // message helpers
  function automatic logic [34:0] line(logic [20:0] tag, logic [7:0] set, logic [1:0] bank);
    return {tag, set, bank, SLICE};
  endfunction

  function automatic logic [63:0] msg(logic [3:0] opcode, logic [5:0] node, logic [1:0] socket, logic [9:0] tag,
                                      logic [34:0] addr, logic [6:0] aux);
    return {opcode, node, socket, tag, addr, aux};
  endfunction

  function automatic logic [111:0] cmd(logic [3:0] opcode, int entry_a, int entry_b, logic [3:0] inv_mask,
                                       logic [3:0] victim_mask, logic [5:0] node, logic [1:0] socket,
                                       logic [9:0] tag, logic [34:0] addr, logic [6:0] aux);
    logic [111:0] c;
    c = '0;
    c[63:0] = msg(opcode, node, socket, tag, addr, aux);
    c[CMD_ENTRY_A_LSB+:6] = 6'(entry_a);
    c[CMD_ENTRY_B_LSB+:6] = 6'(entry_b);
    c[CMD_INV_MASK_LSB+:4] = inv_mask;
    c[CMD_VIC_MASK_LSB+:4] = victim_mask;
    return c;
  endfunction

  // granted indices held by each bank
  int pool[4][$];
  bit in_use[ENTRIES];
  bit held_somewhere[ENTRIES];
  int unexpected_events = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 4; b++) begin
        if (tbl_grant_valid[b]) begin
          int index;
          index = int'(tbl_grant_index[b]);
          if (index >= ENTRIES) fail($sformatf("grant of index %0d", index));
          else if (in_use[index] || held_somewhere[index]) fail($sformatf("grant of busy index %0d", index));
          held_somewhere[index] = 1;
          pool[b].push_back(index);
          if (pool[b].size() > 4) fail($sformatf("bank %0d holds %0d indices", b, pool[b].size()));
        end
      end
      unexpected_events += int'(err_unexpected);
    end
  end

  // Output channels with credit return. The engine starts with no credits, so each receiver owes its whole depth after
  // reset, and returns it once the engine's own reset register has let go.
  typedef logic [63:0] message_t;
  message_t lf_out_q[$];
  message_t rl_req_q[$];
  message_t rl_ack_q[$];
  message_t rp_q[4][$];
  int lf_out_owed = 2;
  int rl_req_owed = 2;
  int rl_ack_owed = 2;
  int rp_owed[4] = '{8, 8, 8, 8};
  int since_reset = 0;
  bit hold_lf_out = 0;
  bit hold_rl_req = 0;
  bit hold_rl_ack = 0;
  bit hold_rp[4] = '{0, 0, 0, 0};
  message_t rp_log[$];

  always @(negedge clk) begin
    prx_lf_out_credit <= 1'b0;
    prx_rl_req_credit <= 1'b0;
    prx_rl_ack_credit <= 1'b0;
    prx_rp_credit <= '0;
    since_reset <= rst_n ? since_reset + 1 : 0;
    if (rst_n && since_reset >= 2) begin
      if (prx_lf_out_valid) begin
        lf_out_q.push_back(prx_lf_out_msg);
        lf_out_owed++;
        if (lf_out_owed > 2) fail("lf_out beyond its credits");
      end
      if (prx_rl_req_valid) begin
        rl_req_q.push_back(prx_rl_req_msg);
        rl_req_owed++;
        if (rl_req_owed > 2) fail("rl_req beyond its credits");
      end
      if (prx_rl_ack_valid) begin
        rl_ack_q.push_back(prx_rl_ack_msg);
        rl_ack_owed++;
        if (rl_ack_owed > 2) fail("rl_ack beyond its credits");
      end
      if (prx_rp_valid) begin
        int bank;
        bank = int'(prx_rp_msg[ADDR_LSB+LINE_BANK_LSB+:2]);
        rp_q[bank].push_back(prx_rp_msg);
        rp_log.push_back(prx_rp_msg);
        rp_owed[bank]++;
        if (rp_owed[bank] > 8) fail($sformatf("replays to bank %0d beyond its credits", bank));
      end
      if (!hold_lf_out && lf_out_owed > 0 && (cycle % 2 == 0)) begin
        prx_lf_out_credit <= 1'b1;
        lf_out_owed--;
      end
      if (!hold_rl_req && rl_req_owed > 0) begin
        prx_rl_req_credit <= 1'b1;
        rl_req_owed--;
      end
      if (!hold_rl_ack && rl_ack_owed > 0) begin
        prx_rl_ack_credit <= 1'b1;
        rl_ack_owed--;
      end
      for (int b = 0; b < 4; b++) begin
        if (!hold_rp[b] && rp_owed[b] > 0) begin
          prx_rp_credit[b] <= 1'b1;
          rp_owed[b]--;
        end
      end
    end
  end

  // driving, one cycle each, on the falling edge
  task automatic tick(int n = 1);
    repeat (n) @(negedge clk);
  endtask

  task automatic take_index(int bank, output int index);
    int waited;
    waited = 0;
    while (pool[bank].size() == 0) begin
      tick();
      waited++;
      if (waited > 50) begin
        fail($sformatf("no grant for bank %0d", bank));
        index = 0;
        return;
      end
    end
    index = pool[bank].pop_front();
    held_somewhere[index] = 0;
    in_use[index] = 1;
  endtask

  task automatic alloc(int bank, logic [1:0] kind, logic [34:0] addr, output int index);
    take_index(bank, index);
    tbl_alloc0_valid[bank] <= 1'b1;
    tbl_alloc0_index[bank] <= 6'(index);
    tbl_alloc0_kind[bank] <= kind;
    tbl_alloc0_addr[bank] <= addr[34:6];
    tick();
    tbl_alloc0_valid[bank] <= 1'b0;
  endtask

  task automatic alloc_pair(int bank, logic [34:0] addr, logic [34:0] victim, output int index, output int victim_index);
    take_index(bank, index);
    take_index(bank, victim_index);
    tbl_alloc0_valid[bank] <= 1'b1;
    tbl_alloc0_index[bank] <= 6'(index);
    tbl_alloc0_kind[bank] <= KIND_READ;
    tbl_alloc0_addr[bank] <= addr[34:6];
    tbl_alloc1_valid[bank] <= 1'b1;
    tbl_alloc1_index[bank] <= 6'(victim_index);
    tbl_alloc1_addr[bank] <= victim[34:6];
    tick();
    tbl_alloc0_valid[bank] <= 1'b0;
    tbl_alloc1_valid[bank] <= 1'b0;
  endtask

  task automatic change_kind(int bank, int index, logic [1:0] kind, logic [34:0] addr);
    tbl_alloc0_valid[bank] <= 1'b1;
    tbl_alloc0_index[bank] <= 6'(index);
    tbl_alloc0_kind[bank] <= kind;
    tbl_alloc0_addr[bank] <= addr[34:6];
    tick();
    tbl_alloc0_valid[bank] <= 1'b0;
  endtask

  task automatic retire(int bank, int index);
    tbl_retire_valid[bank] <= 1'b1;
    tbl_retire_index[bank] <= 6'(index);
    in_use[index] = 0;
    tick();
    tbl_retire_valid[bank] <= 1'b0;
  endtask

  task automatic command(logic [111:0] c);
    prx_cmd_valid <= 1'b1;
    prx_cmd_msg <= c;
    tick();
    prx_cmd_valid <= 1'b0;
  endtask

  task automatic remote(logic [63:0] m);
    prx_rl_in_valid <= 1'b1;
    prx_rl_in_msg <= m;
    tick();
    prx_rl_in_valid <= 1'b0;
  endtask

  task automatic local_ack(logic [1:0] socket, int index, logic [34:0] addr);
    prx_lf_in_valid <= 1'b1;
    prx_lf_in_msg <= msg(OP_INV_ACK, 6'd0, socket, 10'(index), addr, 7'd0);
    tick();
    prx_lf_in_valid <= 1'b0;
  endtask

  // lookup from one bank, with the registered result read one cycle later
  task automatic lookup(int bank, logic [34:0] addr, output logic hit, output int index, output logic [1:0] kind,
                        output logic mark);
    tbl_lookup_valid[bank] <= 1'b1;
    tbl_lookup_addr[bank] <= addr[34:6];
    tick();
    tbl_lookup_valid[bank] <= 1'b0;
    for (int b = 0; b < 4; b++) begin
      if (b != bank && tbl_match_hit[b]) fail($sformatf("hit on bank %0d without a lookup", b));
    end
    hit = tbl_match_hit[bank];
    index = int'(tbl_match_index[bank]);
    kind = tbl_match_kind[bank];
    mark = tbl_match_mark[bank];
  endtask

  task automatic expect_lookup(int bank, logic [34:0] addr, logic hit, int index, logic [1:0] kind, logic mark,
                               string text);
    logic got_hit;
    int got_index;
    logic [1:0] got_kind;
    logic got_mark;
    lookup(bank, addr, got_hit, got_index, got_kind, got_mark);
    if (got_hit !== hit) fail($sformatf("%s: hit %0b, expected %0b", text, got_hit, hit));
    else if (hit && (got_index != index || got_kind !== kind || got_mark !== mark))
      fail($sformatf("%s: index %0d kind %0d mark %0b, expected %0d %0d %0b", text, got_index, got_kind, got_mark,
                     index, kind, mark));
  endtask

  // channels: 0 lf_out, 1 rl_req, 2 rl_ack, 3 to 6 replays of banks 0 to 3
  localparam int LF_OUT = 0;
  localparam int RL_REQ = 1;
  localparam int RL_ACK = 2;
  localparam int RP = 3;

  function automatic int pending(int channel);
    case (channel)
      LF_OUT: return lf_out_q.size();
      RL_REQ: return rl_req_q.size();
      RL_ACK: return rl_ack_q.size();
      default: return rp_q[channel-RP].size();
    endcase
  endfunction

  function automatic logic [63:0] take(int channel);
    case (channel)
      LF_OUT: return lf_out_q.pop_front();
      RL_REQ: return rl_req_q.pop_front();
      RL_ACK: return rl_ack_q.pop_front();
      default: return rp_q[channel-RP].pop_front();
    endcase
  endfunction

  // wait for a message on a channel and compare it
  task automatic expect_message(int channel, logic [63:0] expected, string text, int timeout = 40);
    int waited;
    waited = 0;
    while (pending(channel) == 0 && waited < timeout) begin
      tick();
      waited++;
    end
    if (pending(channel) == 0) begin
      fail($sformatf("%s: nothing sent", text));
    end else begin
      logic [63:0] got;
      got = take(channel);
      if (got !== expected) fail($sformatf("%s: got %h, expected %h", text, got, expected));
    end
  endtask

  // Wait for a set of messages on a channel in any order. The message at position later must come after the one at
  // position earlier, unless earlier is negative.
  task automatic expect_set(int channel, logic [63:0] expected[$], int earlier, int later, string text,
                            int timeout = 80);
    int seen_at[$];
    int waited;
    foreach (expected[k]) seen_at.push_back(-1);
    for (int n = 0; n < expected.size(); n++) begin
      logic [63:0] got;
      bit found;
      waited = 0;
      while (pending(channel) == 0 && waited < timeout) begin
        tick();
        waited++;
      end
      if (pending(channel) == 0) begin
        fail($sformatf("%s: %0d of %0d sent", text, n, expected.size()));
        return;
      end
      got = take(channel);
      found = 0;
      foreach (expected[k]) begin
        if (!found && seen_at[k] < 0 && got === expected[k]) begin
          seen_at[k] = n;
          found = 1;
        end
      end
      if (!found) fail($sformatf("%s: unexpected %h", text, got));
    end
    if (earlier >= 0 && seen_at[later] < seen_at[earlier]) fail($sformatf("%s: message %0d before message %0d", text, later, earlier));
  endtask

  task automatic expect_quiet(int channel, string text, int cycles = 10);
    tick(cycles);
    if (pending(channel) != 0) fail($sformatf("%s: unexpected message", text));
  endtask

  task automatic expect_unexpected(int count, string text);
    tick(8);
    if (unexpected_events != count) fail($sformatf("%s: %0d unexpected events, expected %0d", text, unexpected_events,
                                                   count));
    unexpected_events = 0;
  endtask

  function automatic logic [63:0] back_inv(int socket, int index, logic [34:0] addr);
    return msg(OP_BACK_INV, NODE, 2'(socket), 10'(index), addr, 7'd0);
  endfunction

  function automatic logic [63:0] link_read(int socket, int index, logic [34:0] addr, bit own);
    return msg(OP_LINK_READ, NODE, 2'(socket), 10'(index), addr, {6'd0, own});
  endfunction

  function automatic logic [63:0] link_evict(int index, logic [34:0] addr, bit exclusive);
    return msg(OP_LINK_EVICT, NODE, 2'd0, 10'(index), addr, {6'd0, exclusive});
  endfunction

  function automatic logic [63:0] snp_ack(logic [5:0] node, logic [9:0] tag, logic [34:0] addr);
    return msg(OP_SNP_ACK, node, 2'd0, tag, addr, 7'd1);
  endfunction

  function automatic logic [63:0] replay(logic [3:0] opcode, logic [5:0] node, logic [1:0] socket, logic [9:0] tag,
                                         logic [34:0] addr, bit answer, int index);
    return msg(opcode, node, socket, tag, addr, {answer, 6'(index)});
  endfunction

  // scenarios
  `include "dir_engine_unit_cases.svh"

  initial begin
    tick(5);
    rst_n <= 1'b1;
    tick(10);
    run_cases();
    tick(20);
    if (csr_occupancy != 0) fail($sformatf("occupancy %0d at the end", csr_occupancy));
    if (lf_out_q.size() || rl_req_q.size() || rl_ack_q.size()) fail("messages left over");
    for (int b = 0; b < 4; b++) if (rp_q[b].size()) fail($sformatf("replays left over for bank %0d", b));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
