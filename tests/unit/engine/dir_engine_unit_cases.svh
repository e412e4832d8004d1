// Directed cases of the engine unit testbench

task automatic case_grants();
  tick(20);
  for (int b = 0; b < 4; b++) begin
    if (pool[b].size() != 4) fail($sformatf("bank %0d holds %0d indices after reset", b, pool[b].size()));
  end
endtask

task automatic case_read();
  logic [34:0] l;
  int i;
  l = line(21'h01234, 8'h56, 2'd1);
  alloc(1, KIND_READ, l, i);
  expect_lookup(1, l, 1'b0, 0, 2'd0, 1'b0, "allocation one cycle later");
  expect_lookup(1, l, 1'b1, i, KIND_READ, 1'b0, "allocation two cycles later");
  expect_lookup(2, l, 1'b0, 0, 2'd0, 1'b0, "same tag and set in another bank");
  if (csr_occupancy != 1) fail($sformatf("occupancy %0d with one entry", csr_occupancy));
  command(cmd(CMD_READ, i, 0, 4'b0000, 4'b0000, 6'd0, 2'd2, 10'h155, l, 7'd0));
  expect_message(RL_REQ, link_read(2, i, l, 1'b0), "link read");
  remote(msg(OP_FILL_EXC, 6'd0, 2'd0, 10'(i), l, 7'd0));
  expect_lookup(1, l, 1'b1, i, KIND_READ, 1'b0, "mark one cycle after the input register");
  expect_lookup(1, l, 1'b1, i, KIND_READ, 1'b1, "mark two cycles after the input register");
  expect_message(RP + 1, replay(OP_RP_FILL_EXC, 6'd0, 2'd2, 10'h155, l, 1'b0, i), "fill replay");
  retire(1, i);
  expect_lookup(1, l, 1'b1, i, KIND_READ, 1'b1, "retire one cycle later");
  expect_lookup(1, l, 1'b0, 0, 2'd0, 1'b0, "retire two cycles later");
endtask

task automatic case_upgrade();
  logic [34:0] l;
  int i;
  l = line(21'h0AAAA, 8'h01, 2'd0);
  alloc(0, KIND_UPGRADE, l, i);
  command(cmd(CMD_READ, i, 0, 4'b1010, 4'b0000, 6'd0, 2'd0, 10'h201, l, 7'd1));
  expect_message(LF_OUT, back_inv(1, i, l), "upgrade back-invalidate socket 1");
  expect_quiet(LF_OUT, "one back-invalidate at a time");
  if (rl_req_q.size() != 0) fail("link read before the back-invalidates");
  local_ack(2'd1, i, l);
  expect_message(LF_OUT, back_inv(3, i, l), "upgrade back-invalidate socket 3");
  expect_quiet(RL_REQ, "link read before the last acknowledge");
  local_ack(2'd3, i, l);
  expect_message(RL_REQ, link_read(0, i, l, 1'b1), "link read with ownership");
  remote(msg(OP_FILL_SHD, 6'd0, 2'd0, 10'(i), l, 7'd0));
  expect_message(RP + 0, replay(OP_RP_FILL_SHD, 6'd0, 2'd0, 10'h201, l, 1'b0, i), "upgrade fill replay");
  retire(0, i);
endtask

task automatic case_read_evict();
  logic [34:0] l;
  logic [34:0] v;
  int i;
  int j;
  l = line(21'h11111, 8'h22, 2'd2);
  v = line(21'h03333, 8'h22, 2'd2);
  alloc_pair(2, l, v, i, j);
  tick();
  expect_lookup(2, v, 1'b1, j, KIND_EVICT, 1'b0, "victim entry");
  expect_lookup(2, l, 1'b1, i, KIND_READ, 1'b0, "read entry of the pair");
  command(cmd(CMD_READ_EVICT, i, j, 4'b0000, 4'b0101, 6'd0, 2'd3, 10'h0F0, l, 7'b0000010));
  expect_message(RL_REQ, link_read(3, i, l, 1'b0), "link read of the pair");
  expect_message(LF_OUT, back_inv(0, j, v), "victim back-invalidate socket 0");
  local_ack(2'd0, j, v);
  expect_message(LF_OUT, back_inv(2, j, v), "victim back-invalidate socket 2");
  expect_quiet(RL_REQ, "link evict before the last acknowledge");
  local_ack(2'd2, j, v);
  expect_message(RL_REQ, link_evict(j, v, 1'b1), "link evict of the victim");
  remote(msg(OP_EVICT_ACK, 6'd0, 2'd0, 10'(j), v, 7'd0));
  expect_message(RP + 2, replay(OP_RP_EVICT, 6'd0, 2'd0, 10'd0, v, 1'b0, j), "victim replay");
  remote(msg(OP_FILL_SHD, 6'd0, 2'd0, 10'(i), l, 7'd0));
  expect_message(RP + 2, replay(OP_RP_FILL_SHD, 6'd0, 2'd3, 10'h0F0, l, 1'b0, i), "fill replay of the pair");
  retire(2, j);
  retire(2, i);
endtask

task automatic case_local_evict();
  logic [34:0] l;
  int i;
  l = line(21'h1ABCD, 8'hF0, 2'd3);
  alloc(3, KIND_EVICT, l, i);
  command(cmd(CMD_LOCAL_EVICT, i, 0, 4'b0000, 4'b0000, 6'd0, 2'd1, 10'h03C, l, 7'b0000010));
  expect_message(RL_REQ, link_evict(i, l, 1'b1), "local link evict");
  expect_quiet(LF_OUT, "no back-invalidate for a local evict", 2);
  remote(msg(OP_EVICT_ACK, 6'd0, 2'd0, 10'(i), l, 7'd0));
  expect_message(RP + 3, replay(OP_RP_EVICT, 6'd0, 2'd1, 10'h03C, l, 1'b1, i), "local evict replay");
  retire(3, i);
endtask

task automatic case_snoop();
  logic [34:0] l;
  int i;
  l = line(21'h00F0F, 8'h80, 2'd0);
  alloc(0, KIND_SNOOP, l, i);
  command(cmd(CMD_SNOOP, i, 0, 4'b0011, 4'b0000, 6'd5, 2'd0, 10'h2AA, l, 7'd0));
  expect_message(LF_OUT, back_inv(0, i, l), "snoop back-invalidate socket 0");
  local_ack(2'd0, i, l);
  expect_message(LF_OUT, back_inv(1, i, l), "snoop back-invalidate socket 1");
  expect_quiet(RP + 0, "snoop replay before the last acknowledge", 4);
  local_ack(2'd1, i, l);
  expect_message(RP + 0, replay(OP_RP_SNOOP, 6'd5, 2'd0, 10'h2AA, l, 1'b0, i), "snoop replay");
  if (rl_req_q.size() != 0 || rl_ack_q.size() != 0) fail("snoop entry sent on the remote link");
  retire(0, i);
endtask

task automatic case_merge_upgrade();
  logic [34:0] l;
  int i;
  l = line(21'h05A5A, 8'h33, 2'd1);
  alloc(1, KIND_UPGRADE, l, i);
  command(cmd(CMD_READ, i, 0, 4'b0100, 4'b0000, 6'd0, 2'd1, 10'h011, l, 7'd1));
  expect_message(LF_OUT, back_inv(2, i, l), "upgrade back-invalidate before the merge");
  command(cmd(CMD_MERGE, i, 0, 4'b1111, 4'b0000, 6'd7, 2'd0, 10'h099, l, 7'd0));
  local_ack(2'd2, i, l);
  for (int s = 0; s < 4; s++) begin
    expect_message(LF_OUT, back_inv(s, i, l), $sformatf("merged back-invalidate socket %0d", s));
    if (rl_ack_q.size() != 0) fail("snoop ack before the merged back-invalidates");
    local_ack(2'(s), i, l);
  end
  expect_message(RL_ACK, snp_ack(6'd7, 10'h099, l), "merged snoop ack");
  expect_message(RL_REQ, link_read(1, i, l, 1'b1), "link read after the merged snoop");
  remote(msg(OP_FILL_EXC, 6'd0, 2'd0, 10'(i), l, 7'd0));
  expect_message(RP + 1, replay(OP_RP_FILL_EXC, 6'd0, 2'd1, 10'h011, l, 1'b0, i), "fill replay after a merge");
  retire(1, i);
endtask

task automatic case_merge_after_link();
  logic [34:0] l;
  int i;
  l = line(21'h00777, 8'h44, 2'd2);
  alloc(2, KIND_UPGRADE, l, i);
  command(cmd(CMD_READ, i, 0, 4'b0000, 4'b0000, 6'd0, 2'd0, 10'h012, l, 7'd1));
  expect_message(RL_REQ, link_read(0, i, l, 1'b1), "link read before the merge");
  command(cmd(CMD_MERGE, i, 0, 4'b0001, 4'b0000, 6'd8, 2'd0, 10'h123, l, 7'd0));
  expect_message(LF_OUT, back_inv(0, i, l), "merged back-invalidate while the link read waits");
  local_ack(2'd0, i, l);
  expect_message(RL_ACK, snp_ack(6'd8, 10'h123, l), "merged snoop ack while the link read waits");
  remote(msg(OP_FILL_SHD, 6'd0, 2'd0, 10'(i), l, 7'd0));
  expect_message(RP + 2, replay(OP_RP_FILL_SHD, 6'd0, 2'd0, 10'h012, l, 1'b0, i), "fill replay");
  retire(2, i);
endtask

task automatic case_merge_eviction();
  logic [34:0] l;
  logic [34:0] v;
  int i;
  int j;
  l = line(21'h12121, 8'h09, 2'd3);
  v = line(21'h03434, 8'h09, 2'd3);
  alloc_pair(3, l, v, i, j);
  command(cmd(CMD_READ_EVICT, i, j, 4'b0000, 4'b0010, 6'd0, 2'd0, 10'h0AB, l, 7'd0));
  expect_message(RL_REQ, link_read(0, i, l, 1'b0), "link read beside the eviction");
  expect_message(LF_OUT, back_inv(1, j, v), "victim back-invalidate");
  command(cmd(CMD_MERGE, j, 0, 4'b0000, 4'b0000, 6'd9, 2'd0, 10'h3FF, v, 7'd0));
  expect_quiet(RL_ACK, "snoop ack before the eviction's acknowledges", 4);
  local_ack(2'd1, j, v);
  expect_message(RL_ACK, snp_ack(6'd9, 10'h3FF, v), "snoop ack merged with the eviction");
  if (rl_req_q.size() != 0) fail("link evict ahead of the merged snoop ack");
  expect_message(RL_REQ, link_evict(j, v, 1'b0), "link evict after the merged snoop");
  remote(msg(OP_EVICT_ACK, 6'd0, 2'd0, 10'(j), v, 7'd0));
  expect_message(RP + 3, replay(OP_RP_EVICT, 6'd0, 2'd0, 10'd0, v, 1'b0, j), "victim replay after a merge");
  remote(msg(OP_FILL_SHD, 6'd0, 2'd0, 10'(i), l, 7'd0));
  expect_message(RP + 3, replay(OP_RP_FILL_SHD, 6'd0, 2'd0, 10'h0AB, l, 1'b0, i), "fill replay");
  retire(3, j);
  retire(3, i);
endtask

task automatic case_merge_snoop();
  logic [34:0] l;
  int i;
  l = line(21'h0C0C0, 8'h10, 2'd0);
  alloc(0, KIND_SNOOP, l, i);
  command(cmd(CMD_SNOOP, i, 0, 4'b0001, 4'b0000, 6'd3, 2'd0, 10'h033, l, 7'd0));
  expect_message(LF_OUT, back_inv(0, i, l), "snoop back-invalidate");
  command(cmd(CMD_MERGE, i, 0, 4'b0000, 4'b0000, 6'd4, 2'd0, 10'h044, l, 7'd0));
  expect_unexpected(1, "merge into a snoop entry");
  local_ack(2'd0, i, l);
  expect_message(RL_ACK, snp_ack(6'd4, 10'h044, l), "answer to a merge into a snoop entry");
  expect_message(RP + 0, replay(OP_RP_SNOOP, 6'd3, 2'd0, 10'h033, l, 1'b0, i), "snoop replay after a merge");
  retire(0, i);
endtask

task automatic case_late_merge();
  logic [34:0] l;
  int i;
  l = line(21'h0D0D0, 8'h20, 2'd1);
  alloc(1, KIND_EVICT, l, i);
  command(cmd(CMD_LOCAL_EVICT, i, 0, 4'b0000, 4'b0000, 6'd0, 2'd2, 10'h005, l, 7'd0));
  expect_message(RL_REQ, link_evict(i, l, 1'b0), "link evict");
  remote(msg(OP_EVICT_ACK, 6'd0, 2'd0, 10'(i), l, 7'd0));
  expect_message(RP + 1, replay(OP_RP_EVICT, 6'd0, 2'd2, 10'h005, l, 1'b1, i), "evict replay");
  command(cmd(CMD_MERGE, i, 0, 4'b0000, 4'b0000, 6'd10, 2'd0, 10'h0B0, l, 7'd0));
  expect_message(RL_ACK, snp_ack(6'd10, 10'h0B0, l), "answer to a merge after the replay");
  retire(1, i);
  tick(2);
  command(cmd(CMD_MERGE, i, 0, 4'b0000, 4'b0000, 6'd11, 2'd0, 10'h0B1, l, 7'd0));
  expect_message(RL_ACK, snp_ack(6'd11, 10'h0B1, l), "answer to a merge after the retire");
  expect_unexpected(0, "late merges");
endtask

task automatic case_defer_after_replay();
  logic [34:0] l;
  int i;
  int held;
  l = line(21'h0E0E0, 8'h30, 2'd3);
  alloc(3, KIND_READ, l, i);
  command(cmd(CMD_READ, i, 0, 4'b0000, 4'b0000, 6'd0, 2'd3, 10'h0C1, l, 7'd0));
  expect_message(RL_REQ, link_read(3, i, l, 1'b0), "link read");
  remote(msg(OP_FILL_SHD, 6'd0, 2'd0, 10'(i), l, 7'd0));
  expect_message(RP + 3, replay(OP_RP_FILL_SHD, 6'd0, 2'd3, 10'h0C1, l, 1'b0, i), "fill replay");
  tick(4);
  expect_lookup(3, l, 1'b1, i, KIND_READ, 1'b1, "marked entry");
  command(cmd(CMD_DEFER, i, 0, 4'b0000, 4'b0000, 6'd12, 2'd0, 10'h0D1, l, 7'b0000100));
  expect_message(RP + 3, replay(OP_RP_SNP_SHD, 6'd12, 2'd0, 10'h0D1, l, 1'b0, i), "deferred snoop replay");
  tick(10);
  held = pool[3].size();
  change_kind(3, i, KIND_SNOOP, l);
  tick(10);
  if (pool[3].size() != held) fail("a kind change took a granted index");
  expect_lookup(3, l, 1'b1, i, KIND_SNOOP, 1'b0, "entry after the kind change");
  command(cmd(CMD_SNOOP, i, 0, 4'b1000, 4'b0000, 6'd12, 2'd0, 10'h0D1, l, 7'b0000100));
  expect_message(LF_OUT, back_inv(3, i, l), "back-invalidate of the deferred snoop");
  local_ack(2'd3, i, l);
  expect_message(RP + 3, replay(OP_RP_SNOOP, 6'd12, 2'd0, 10'h0D1, l, 1'b0, i), "snoop replay of a reused entry");
  retire(3, i);
endtask

task automatic case_unexpected();
  logic [34:0] l;
  logic [34:0] u;
  int i;
  int j;
  l = line(21'h0F00F, 8'h40, 2'd0);
  u = line(21'h0F11F, 8'h41, 2'd0);
  alloc(0, KIND_READ, l, i);
  alloc(0, KIND_UPGRADE, u, j);
  command(cmd(CMD_READ, i, 0, 4'b0000, 4'b0000, 6'd0, 2'd1, 10'h0E1, l, 7'd0));
  expect_message(RL_REQ, link_read(1, i, l, 1'b0), "link read");
  command(cmd(CMD_DEFER, i, 0, 4'b0000, 4'b0000, 6'd1, 2'd0, 10'h0E2, l, 7'd0));
  expect_unexpected(1, "deferral before the fill");
  remote(msg(OP_FILL_SHD, 6'd0, 2'd0, 10'd40, l, 7'd0));
  expect_unexpected(1, "fill beyond the table depth");
  remote(msg(OP_FILL_SHD, 6'd0, 2'd0, 10'(i) | 10'h100, l, 7'd0));
  expect_unexpected(1, "fill with upper tag bits");
  remote(msg(OP_FILL_SHD, 6'd0, 2'd0, 10'(i), u, 7'd0));
  expect_unexpected(1, "fill of another line");
  remote(msg(OP_EVICT_ACK, 6'd0, 2'd0, 10'(i), l, 7'd0));
  expect_unexpected(1, "evict ack to a read");
  local_ack(2'd1, i, l);
  expect_unexpected(1, "invalidate ack to a read");
  command(cmd(CMD_READ, j, 0, 4'b0010, 4'b0000, 6'd0, 2'd2, 10'h0E3, u, 7'd1));
  expect_message(LF_OUT, back_inv(1, j, u), "upgrade back-invalidate");
  prx_rl_in_valid <= 1'b1;
  prx_rl_in_msg <= msg(OP_FILL_EXC, 6'd0, 2'd0, 10'(j), u, 7'd0);
  prx_lf_in_valid <= 1'b1;
  prx_lf_in_msg <= msg(OP_INV_ACK, 6'd0, 2'd3, 10'(j), u, 7'd0);
  tick();
  prx_rl_in_valid <= 1'b0;
  prx_lf_in_valid <= 1'b0;
  expect_unexpected(2, "fill before the link read and an ack from the wrong socket, together");
  expect_lookup(0, u, 1'b1, j, KIND_UPGRADE, 1'b0, "no mark from an unexpected fill");
  local_ack(2'd1, j, u);
  expect_message(RL_REQ, link_read(2, j, u, 1'b1), "link read after the right ack");
  remote(msg(OP_FILL_SHD, 6'd0, 2'd0, 10'(i), l, 7'd0));
  remote(msg(OP_FILL_EXC, 6'd0, 2'd0, 10'(j), u, 7'd0));
  expect_message(RP + 0, replay(OP_RP_FILL_SHD, 6'd0, 2'd1, 10'h0E1, l, 1'b0, i), "read replay");
  expect_message(RP + 0, replay(OP_RP_FILL_EXC, 6'd0, 2'd2, 10'h0E3, u, 1'b0, j), "upgrade replay");
  remote(msg(OP_FILL_SHD, 6'd0, 2'd0, 10'(i), l, 7'd0));
  expect_unexpected(1, "second fill");
  retire(0, i);
  retire(0, j);
endtask

// Replays to one bank in any order, each once, with a deferred snoop after its fill
task automatic case_replay_order();
  logic [63:0] expected[$];
  logic [34:0] filler[8];
  logic [34:0] r[5];
  logic [34:0] s;
  int filler_index[8];
  int ri[5];
  int si;
  hold_rp[2] = 1;
  for (int k = 0; k < 8; k++) begin
    filler[k] = line(21'h10000 + 21'(k), 8'h60, 2'd2);
    alloc(2, KIND_SNOOP, filler[k], filler_index[k]);
    command(cmd(CMD_SNOOP, filler_index[k], 0, 4'b0000, 4'b0000, 6'd1, 2'd0, 10'(k), filler[k], 7'd0));
  end
  tick(10);
  for (int k = 0; k < 8; k++) retire(2, filler_index[k]);
  for (int k = 0; k < 5; k++) begin
    r[k] = line(21'h20000 + 21'(k), 8'h61, 2'd2);
    alloc(2, KIND_READ, r[k], ri[k]);
    command(cmd(CMD_READ, ri[k], 0, 4'b0000, 4'b0000, 6'd0, 2'(k), 10'h100 + 10'(k), r[k], 7'd0));
    expect_message(RL_REQ, link_read(k, ri[k], r[k], 1'b0), $sformatf("link read %0d", k));
  end
  s = line(21'h30000, 8'h62, 2'd2);
  alloc(2, KIND_SNOOP, s, si);
  command(cmd(CMD_SNOOP, si, 0, 4'b0100, 4'b0000, 6'd2, 2'd0, 10'h222, s, 7'd0));
  expect_message(LF_OUT, back_inv(2, si, s), "back-invalidate of the order snoop");
  tick(5);
  remote(msg(OP_FILL_SHD, 6'd0, 2'd0, 10'(ri[3]), r[3], 7'd0));
  tick(3);
  remote(msg(OP_FILL_EXC, 6'd0, 2'd0, 10'(ri[1]), r[1], 7'd0));
  remote(msg(OP_FILL_SHD, 6'd0, 2'd0, 10'(ri[4]), r[4], 7'd0));
  tick(6);
  command(cmd(CMD_DEFER, ri[1], 0, 4'b0000, 4'b0000, 6'd6, 2'd0, 10'h066, r[1], 7'd0));
  remote(msg(OP_FILL_SHD, 6'd0, 2'd0, 10'(ri[2]), r[2], 7'd0));
  // a fill and the snoop's last acknowledge in the same cycle
  prx_rl_in_valid <= 1'b1;
  prx_rl_in_msg <= msg(OP_FILL_SHD, 6'd0, 2'd0, 10'(ri[0]), r[0], 7'd0);
  prx_lf_in_valid <= 1'b1;
  prx_lf_in_msg <= msg(OP_INV_ACK, 6'd0, 2'd2, 10'(si), s, 7'd0);
  tick();
  prx_rl_in_valid <= 1'b0;
  prx_lf_in_valid <= 1'b0;
  tick(10);
  if (rp_q[2].size() != 8) fail($sformatf("%0d replays sent without credits, expected 8", rp_q[2].size()));
  hold_rp[2] = 0;
  expected.delete();
  for (int k = 0; k < 8; k++) begin
    expected.push_back(replay(OP_RP_SNOOP, 6'd1, 2'd0, 10'(k), filler[k], 1'b0, filler_index[k]));
  end
  expected.push_back(replay(OP_RP_FILL_SHD, 6'd0, 2'd3, 10'h103, r[3], 1'b0, ri[3]));
  expected.push_back(replay(OP_RP_FILL_EXC, 6'd0, 2'd1, 10'h101, r[1], 1'b0, ri[1]));
  expected.push_back(replay(OP_RP_SNP_INV, 6'd6, 2'd0, 10'h066, r[1], 1'b0, ri[1]));
  expected.push_back(replay(OP_RP_FILL_SHD, 6'd0, 2'd0, 10'h104, r[4], 1'b0, ri[4]));
  expected.push_back(replay(OP_RP_FILL_SHD, 6'd0, 2'd2, 10'h102, r[2], 1'b0, ri[2]));
  expected.push_back(replay(OP_RP_FILL_SHD, 6'd0, 2'd0, 10'h100, r[0], 1'b0, ri[0]));
  expected.push_back(replay(OP_RP_SNOOP, 6'd2, 2'd0, 10'h222, s, 1'b0, si));
  expect_set(RP + 2, expected, 9, 10, "replays of bank 2");
  for (int k = 0; k < 5; k++) retire(2, ri[k]);
  retire(2, si);
endtask

// Every entry in use, then all retired
task automatic case_full_table();
  int taken[$];
  int taken_bank[$];
  int index;
  int idle;
  idle = 0;
  while (idle < 20) begin
    int b;
    b = -1;
    for (int k = 0; k < 4; k++) begin
      if (b < 0 && pool[(taken.size() + k) % 4].size() != 0) b = (taken.size() + k) % 4;
    end
    if (b >= 0) begin
      alloc(b, KIND_READ, line(21'h40000 + 21'(taken.size()), 8'h70, 2'(b)), index);
      taken.push_back(index);
      taken_bank.push_back(b);
      idle = 0;
    end else begin
      tick();
      idle++;
    end
  end
  tick(4);
  if (taken.size() != ENTRIES) fail($sformatf("%0d entries allocated, expected all %0d", taken.size(), ENTRIES));
  if (csr_occupancy != ENTRIES) fail($sformatf("occupancy %0d with a full table", csr_occupancy));
  foreach (taken[k]) begin
    logic [34:0] l;
    l = line(21'h40000 + 21'(k), 8'h70, 2'(taken_bank[k]));
    expect_lookup(taken_bank[k], l, 1'b1, taken[k], KIND_READ, 1'b0, $sformatf("entry %0d of the full table", k));
  end
  foreach (taken[k]) retire(taken_bank[k], taken[k]);
  tick(30);
  for (int b = 0; b < 4; b++) begin
    if (pool[b].size() != 4) fail($sformatf("bank %0d holds %0d indices after the full table", b, pool[b].size()));
  end
endtask

typedef struct {
  int bank;
  int index;
  logic [34:0] addr;
  int socket;
  logic [9:0] tag;
  bit snoop;
  bit exclusive;
} transaction_t;

// Random reads and snoops over all banks, fills in random order
task automatic case_random();
  transaction_t t[$];
  int order[$];
  logic [63:0] expected[4][$];
  for (int round = 0; round < 6; round++) begin
    t.delete();
    order.delete();
    for (int k = 0; k < 12; k++) begin
      transaction_t x;
      x.bank = $urandom_range(0, 3);
      x.addr = line(21'(32'h50000 + round * 64 + k), 8'($urandom), 2'(x.bank));
      x.socket = $urandom_range(0, 3);
      x.tag = 10'($urandom);
      x.snoop = ($urandom_range(0, 3) == 0);
      x.exclusive = $urandom_range(0, 1);
      alloc(x.bank, x.snoop ? KIND_SNOOP : KIND_READ, x.addr, x.index);
      if (x.snoop) begin
        command(cmd(CMD_SNOOP, x.index, 0, 4'(1 << x.socket), 4'b0000, 6'd1, 2'd0, x.tag, x.addr, 7'd0));
      end else begin
        command(cmd(CMD_READ, x.index, 0, 4'b0000, 4'b0000, 6'd0, 2'(x.socket), x.tag, x.addr, 7'd0));
      end
      t.push_back(x);
      order.push_back(k);
    end
    tick(30);
    if (rl_req_q.size() + lf_out_q.size() != 12) fail($sformatf("round %0d: %0d requests sent", round,
                                                                  rl_req_q.size() + lf_out_q.size()));
    rl_req_q.delete();
    lf_out_q.delete();
    order.shuffle();
    foreach (order[n]) begin
      transaction_t x;
      x = t[order[n]];
      if (x.snoop) begin
        local_ack(2'(x.socket), x.index, x.addr);
        expected[x.bank].push_back(replay(OP_RP_SNOOP, 6'd1, 2'd0, x.tag, x.addr, 1'b0, x.index));
      end else begin
        remote(msg(x.exclusive ? OP_FILL_EXC : OP_FILL_SHD, 6'd0, 2'd0, 10'(x.index), x.addr, 7'd0));
        expected[x.bank].push_back(replay(x.exclusive ? OP_RP_FILL_EXC : OP_RP_FILL_SHD, 6'd0, 2'(x.socket),
                                          x.tag, x.addr, 1'b0, x.index));
      end
      if ($urandom_range(0, 2) == 0) tick($urandom_range(1, 3));
    end
    tick(30);
    for (int b = 0; b < 4; b++) begin
      expect_set(RP + b, expected[b], -1, -1, $sformatf("round %0d bank %0d replays", round, b), 2);
      expected[b].delete();
    end
    foreach (t[k]) retire(t[k].bank, t[k].index);
  end
endtask


// Output channels stopped by their credits
task automatic case_credit_stall();
  logic [34:0] l[4];
  int i[4];
  hold_lf_out = 1;
  for (int k = 0; k < 4; k++) begin
    l[k] = line(21'h60000 + 21'(k), 8'h90, 2'(k));
    alloc(k, KIND_SNOOP, l[k], i[k]);
    command(cmd(CMD_SNOOP, i[k], 0, 4'b0001, 4'b0000, 6'd1, 2'd0, 10'(k), l[k], 7'd0));
  end
  tick(20);
  if (lf_out_q.size() != 2) fail($sformatf("%0d back-invalidates sent on two credits", lf_out_q.size()));
  hold_lf_out = 0;
  tick(20);
  if (lf_out_q.size() != 4) fail($sformatf("%0d back-invalidates after the credits came back", lf_out_q.size()));
  lf_out_q.delete();
  for (int k = 0; k < 4; k++) local_ack(2'd0, i[k], l[k]);
  for (int k = 0; k < 4; k++) begin
    expect_message(RP + k, replay(OP_RP_SNOOP, 6'd1, 2'd0, 10'(k), l[k], 1'b0, i[k]), "snoop replay after a stall");
    retire(k, i[k]);
  end
endtask

// Late merges while the snoop acks wait for credits: the second waiting one is dropped
task automatic case_late_merge_stall();
  logic [34:0] l;
  hold_rl_ack = 1;
  l = line(21'h70000, 8'hA0, 2'd1);
  for (int k = 0; k < 4; k++) begin
    command(cmd(CMD_MERGE, ENTRIES + 3, 0, 4'b0000, 4'b0000, 6'(k), 2'd0, 10'(k), l, 7'd0));
    tick(2);
  end
  expect_unexpected(1, "late merge with the answer slot taken");
  if (rl_ack_q.size() != 2) fail($sformatf("%0d late answers sent on two credits", rl_ack_q.size()));
  hold_rl_ack = 0;
  for (int k = 0; k < 3; k++) expect_message(RL_ACK, snp_ack(6'(k), 10'(k), l), $sformatf("late answer %0d", k));
  expect_quiet(RL_ACK, "dropped late answer");
endtask

// All four banks allocate pairs and look up in the same cycles
task automatic case_concurrent();
  logic [34:0] l[4];
  logic [34:0] v[4];
  int i[4];
  int j[4];
  for (int b = 0; b < 4; b++) begin
    l[b] = line(21'h71000 + 21'(b), 8'hB0, 2'(b));
    v[b] = line(21'h72000 + 21'(b), 8'hB0, 2'(b));
    take_index(b, i[b]);
    take_index(b, j[b]);
  end
  for (int b = 0; b < 4; b++) begin
    tbl_alloc0_valid[b] <= 1'b1;
    tbl_alloc0_index[b] <= 6'(i[b]);
    tbl_alloc0_kind[b] <= KIND_READ;
    tbl_alloc0_addr[b] <= l[b][34:6];
    tbl_alloc1_valid[b] <= 1'b1;
    tbl_alloc1_index[b] <= 6'(j[b]);
    tbl_alloc1_addr[b] <= v[b][34:6];
  end
  tick();
  tbl_alloc0_valid <= '0;
  tbl_alloc1_valid <= '0;
  tick();
  for (int b = 0; b < 4; b++) begin
    tbl_lookup_valid[b] <= 1'b1;
    tbl_lookup_addr[b] <= v[b][34:6];
  end
  tick();
  tbl_lookup_valid <= '0;
  for (int b = 0; b < 4; b++) begin
    if (!tbl_match_hit[b] || tbl_match_index[b] != 6'(j[b]) || tbl_match_kind[b] != KIND_EVICT)
      fail($sformatf("concurrent victim lookup in bank %0d", b));
  end
  if (csr_occupancy != 8) fail($sformatf("occupancy %0d with eight entries", csr_occupancy));
  tick(10);
  for (int b = 0; b < 4; b++) begin
    if (pool[b].size() != 4) fail($sformatf("bank %0d refilled to %0d indices", b, pool[b].size()));
    tbl_retire_valid[b] <= 1'b1;
    tbl_retire_index[b] <= 6'(i[b]);
    in_use[i[b]] = 0;
  end
  tick();
  for (int b = 0; b < 4; b++) begin
    tbl_retire_index[b] <= 6'(j[b]);
    in_use[j[b]] = 0;
  end
  tick();
  tbl_retire_valid <= '0;
  tick(3);
  if (csr_occupancy != 0) fail($sformatf("occupancy %0d after concurrent retires", csr_occupancy));
endtask

// A merge that names an entry already reused for another line is answered from the command
task automatic case_stale_merge();
  logic [34:0] a;
  logic [34:0] b;
  int i;
  int j;
  int bank;
  int dummy[$];
  int dummy_bank[$];
  a = line(21'h73000, 8'hC0, 2'd0);
  b = line(21'h73001, 8'hC1, 2'd0);
  alloc(0, KIND_EVICT, a, i);
  command(cmd(CMD_LOCAL_EVICT, i, 0, 4'b0000, 4'b0000, 6'd0, 2'd0, 10'h001, a, 7'd0));
  expect_message(RL_REQ, link_evict(i, a, 1'b0), "link evict");
  remote(msg(OP_EVICT_ACK, 6'd0, 2'd0, 10'(i), a, 7'd0));
  expect_message(RP + 0, replay(OP_RP_EVICT, 6'd0, 2'd0, 10'h001, a, 1'b1, i), "evict replay");
  retire(0, i);
  // use other indices until this one is granted again
  bank = -1;
  for (int w = 0; w < 200 && bank < 0; w++) begin
    for (int k = 0; k < 4; k++) begin
      foreach (pool[k][n]) if (pool[k][n] == i) bank = k;
    end
    if (bank < 0) begin
      int d;
      int k;
      k = w % 4;
      if (pool[k].size() != 0 && pool[k][0] != i) begin
        alloc(k, KIND_READ, line(21'h73100 + 21'(w), 8'hC2, 2'(k)), d);
        dummy_bank.push_back(k);
        dummy.push_back(d);
      end else begin
        tick();
      end
    end
  end
  if (bank < 0) begin
    fail("retired index never granted again");
    return;
  end
  while (pool[bank][0] != i) begin
    int other;
    other = pool[bank].pop_front();
    pool[bank].push_back(other);
  end
  b[5:4] = 2'(bank);
  alloc(bank, KIND_READ, b, j);
  command(cmd(CMD_READ, j, 0, 4'b0000, 4'b0000, 6'd0, 2'd1, 10'h002, b, 7'd0));
  expect_message(RL_REQ, link_read(1, j, b, 1'b0), "link read of the reused entry");
  command(cmd(CMD_MERGE, i, 0, 4'b0000, 4'b0000, 6'd13, 2'd0, 10'h0C0, a, 7'd0));
  expect_message(RL_ACK, snp_ack(6'd13, 10'h0C0, a), "answer to a merge for the old line");
  remote(msg(OP_FILL_SHD, 6'd0, 2'd0, 10'(j), b, 7'd0));
  expect_message(RP + bank, replay(OP_RP_FILL_SHD, 6'd0, 2'd1, 10'h002, b, 1'b0, j), "fill of the reused entry");
  retire(bank, j);
  foreach (dummy[n]) retire(dummy_bank[n], dummy[n]);
endtask

// The last acknowledge of a merge and a fill touch one entry in the same cycle
task automatic case_double_touch();
  logic [34:0] l;
  int i;
  l = line(21'h74000, 8'hD0, 2'd1);
  alloc(1, KIND_UPGRADE, l, i);
  command(cmd(CMD_READ, i, 0, 4'b0000, 4'b0000, 6'd0, 2'd2, 10'h003, l, 7'd1));
  expect_message(RL_REQ, link_read(2, i, l, 1'b1), "link read");
  command(cmd(CMD_MERGE, i, 0, 4'b0001, 4'b0000, 6'd14, 2'd0, 10'h0D0, l, 7'd0));
  expect_message(LF_OUT, back_inv(0, i, l), "merged back-invalidate");
  local_ack(2'd0, i, l);
  remote(msg(OP_FILL_SHD, 6'd0, 2'd0, 10'(i), l, 7'd0));
  expect_message(RL_ACK, snp_ack(6'd14, 10'h0D0, l), "merged snoop ack");
  expect_message(RP + 1, replay(OP_RP_FILL_SHD, 6'd0, 2'd2, 10'h003, l, 1'b0, i), "fill replay");
  expect_quiet(RP + 1, "one replay only");
  retire(1, i);
endtask

task automatic run_cases();
  case_grants();
  case_read();
  case_upgrade();
  case_read_evict();
  case_local_evict();
  case_snoop();
  case_merge_upgrade();
  case_merge_after_link();
  case_merge_eviction();
  case_merge_snoop();
  case_late_merge();
  case_defer_after_replay();
  case_unexpected();
  tick(20);
  if (csr_occupancy != 0) fail($sformatf("occupancy %0d after the directed cases", csr_occupancy));
  case_credit_stall();
  case_late_merge_stall();
  case_concurrent();
  case_stale_merge();
  case_double_touch();
  case_replay_order();
  case_full_table();
  case_random();
  expect_unexpected(0, "random traffic");
endtask
