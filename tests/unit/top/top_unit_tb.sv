// Unit bench of the slice's own logic, with bank and engine models

module top_unit_tb;
  import dir_pkg::*;
  import top_unit_pkg::*;

  logic                 clk;
  logic                 rst_n;
  logic                 reg_clk;
  logic                 reg_rst_n;
  logic                 lf_in_valid;
  logic [CHAN_BITS-1:0] lf_in_msg;
  logic                 lf_in_credit;
  logic                 lf_out_valid;
  logic [CHAN_BITS-1:0] lf_out_msg;
  logic                 lf_out_credit;
  logic                 rl_in_valid;
  logic [CHAN_BITS-1:0] rl_in_msg;
  logic                 rl_in_credit;
  logic                 rl_out_valid;
  logic [CHAN_BITS-1:0] rl_out_msg;
  logic                 rl_out_credit;
  logic                 reg_req;
  logic                 reg_we;
  logic [15:0]          reg_addr;
  logic [31:0]          reg_wdata;
  logic                 reg_ack;
  logic [31:0]          reg_rdata;
  logic                 reg_irq;
  logic [27:0]          scan_out;

  logic [63:0]          lf_payload;
  logic [71:0]          lf_error;
  logic [63:0]          rl_payload;
  logic [71:0]          rl_error;
  logic [7:0]           lf_check;
  logic [7:0]           rl_check;
  logic [7:0]           lf_out_expected;
  logic [7:0]           rl_out_expected;

  int errors;
  int lf_credit_edges [$];
  int rl_credit_edges [$];
  record_t lf_out_seen [$];
  record_t rl_out_seen [$];
  int lf_partner_credits;
  int rl_partner_credits;
  int inject_after_release;
  int last_release_cycles;
  realtime core_release_time;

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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ({12'd0, 4'd3, 4'd2, 4'd1, 4'd0}),
    .scan_out      (scan_out)
  );

  // message check bits
  dir_secded_enc u_lf_enc (.data(lf_payload), .check(lf_check));
  dir_secded_enc u_rl_enc (.data(rl_payload), .check(rl_check));
  dir_secded_enc u_lf_out_enc (.data(lf_out_msg[63:0]), .check(lf_out_expected));
  dir_secded_enc u_rl_out_enc (.data(rl_out_msg[63:0]), .check(rl_out_expected));
  assign lf_in_msg = {lf_check, lf_payload} ^ lf_error;
  assign rl_in_msg = {rl_check, rl_payload} ^ rl_error;

  // clocks
  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  initial begin
    reg_clk = 1'b0;
    #1.3;
    forever #5 reg_clk = !reg_clk;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // port monitor, sampled at the falling edge for the next rising edge
  always @(negedge clk) begin
    if (lf_in_credit === 1'b1) begin
      lf_credit_edges.push_back(cycle + 1);
      lf_partner_credits++;
    end
    if (rl_in_credit === 1'b1) begin
      rl_credit_edges.push_back(cycle + 1);
      rl_partner_credits++;
    end
    if (lf_out_valid === 1'b1) begin
      lf_out_seen.push_back('{cycle + 1, {48'd0, lf_out_msg[63:0]}});
      if (lf_out_msg[71:64] !== lf_out_expected) begin
        $display("ERROR lf_out check bits %h, expected %h", lf_out_msg[71:64], lf_out_expected);
        errors++;
      end
    end
    if (rl_out_valid === 1'b1) begin
      rl_out_seen.push_back('{cycle + 1, {48'd0, rl_out_msg[63:0]}});
      if (rl_out_msg[71:64] !== rl_out_expected) begin
        $display("ERROR rl_out check bits");
        errors++;
      end
    end
    cycle++;
  end

  always @(posedge clk) begin
    if (rst_n && dut.core_rst_n && dut.u_csr.local_rst_n) begin
      for (int b = 0; b < 4; b++) begin
        if (dut.bank_inject_valid[b] && $realtime > core_release_time) begin
          inject_after_release++;
        end
      end
    end
  end

  // next core edge after a short settle past the falling edge
  task automatic core_step(input int count = 1);
    repeat (count) @(negedge clk);
    #0.1;
  endtask

  task automatic reg_step(input int count = 1);
    repeat (count) @(negedge reg_clk);
    #0.1;
  endtask

  function automatic logic [63:0] message(input logic [3:0] opcode, input logic [34:0] line, input logic [9:0] tag);
    return {opcode, 6'd3, 2'd1, tag, line, 7'd0};
  endfunction

  function automatic logic [34:0] line_address(input int bank, input int slice, input int set);
    return {21'h12345, 8'(set), 2'(bank), 4'(slice)};
  endfunction

  task automatic check(input bit condition, input string text);
    if (!condition) begin
      $display("ERROR %s", text);
      errors++;
    end
  endtask

  // send one message on a port, waiting for a credit when it is a request
  task automatic send_lf(input logic [63:0] payload, input logic [71:0] error_mask, input bit credited, output int edge_number);
    if (credited) begin
      while (lf_partner_credits == 0) begin
        core_step();
      end
      lf_partner_credits--;
    end
    lf_payload = payload;
    lf_error = error_mask;
    lf_in_valid = 1'b1;
    edge_number = cycle;
    core_step();
    lf_in_valid = 1'b0;
    lf_error = '0;
  endtask

  task automatic send_rl(input logic [63:0] payload, input logic [71:0] error_mask, input bit credited, output int edge_number);
    if (credited) begin
      while (rl_partner_credits == 0) begin
        core_step();
      end
      rl_partner_credits--;
    end
    rl_payload = payload;
    rl_error = error_mask;
    rl_in_valid = 1'b1;
    edge_number = cycle;
    core_step();
    rl_in_valid = 1'b0;
    rl_error = '0;
  endtask

  task automatic pulse_lf_out_credit(input int count);
    repeat (count) begin
      lf_out_credit = 1'b1;
      core_step();
    end
    lf_out_credit = 1'b0;
  endtask

  task automatic pulse_rl_out_credit(input int count);
    repeat (count) begin
      rl_out_credit = 1'b1;
      core_step();
    end
    rl_out_credit = 1'b0;
  endtask

  // register access from the reg_clk side; gives up when the port stays silent
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int ack_cycles, output bit acked);
    int count;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = wdata;
    count = 0;
    acked = 1'b0;
    while (count < 400) begin
      reg_step();
      count++;
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        break;
      end
    end
    ack_cycles = count;
    rdata = reg_rdata;
    reg_req = 1'b0;
    count = 0;
    while (reg_ack === 1'b1 && count < 400) begin
      reg_step();
      count++;
    end
    last_release_cycles = count;
    if (reg_rdata !== 32'd0) begin
      $display("ERROR reg_rdata not zero after reg_ack fell");
      errors++;
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] rdata);
    int cycles;
    bit acked;
    reg_access(1'b0, address, 32'd0, rdata, cycles, acked);
    check(acked, $sformatf("read of %h acknowledged", address));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] wdata);
    int cycles;
    bit acked;
    logic [31:0] unused;
    reg_access(1'b1, address, wdata, unused, cycles, acked);
    check(acked, $sformatf("write of %h acknowledged", address));
  endtask

  task automatic clear_records();
    lf_credit_edges.delete();
    rl_credit_edges.delete();
    lf_out_seen.delete();
    rl_out_seen.delete();
    engine_commands.delete();
    engine_lf_in.delete();
    engine_rl_in.delete();
    for (int b = 0; b < 4; b++) begin
      bank_arrivals[b].delete();
      bank_responses[b].delete();
      for (int s = 0; s < 3; s++) begin
        bank_rsp_credit_pulses[b][s] = 0;
      end
    end
    for (int s = 0; s < 3; s++) begin
      engine_credit_pulses[s] = 0;
    end
  endtask

  // core reset with the partners; gives the edge that first samples rst_n high
  task automatic core_reset(input int length, output int release_edge);
    rst_n = 1'b0;
    core_release_time = 1.0e12;
    core_step(length);
    clear_records();
    lf_partner_credits = 0;
    rl_partner_credits = 0;
    rst_n = 1'b1;
    release_edge = cycle;
    core_release_time = $realtime;
    inject_after_release = 0;
  endtask

  // reset release and credits
  task automatic test_reset_credits();
    int release_edge;
    core_reset(70, release_edge);
    core_step(30);
    check(lf_credit_edges.size() == 8, $sformatf("lf_in credits after reset: %0d", lf_credit_edges.size()));
    check(rl_credit_edges.size() == 8, $sformatf("rl_in credits after reset: %0d", rl_credit_edges.size()));
    for (int i = 0; i < lf_credit_edges.size(); i++) begin
      check(lf_credit_edges[i] == release_edge + 5 + i,
            $sformatf("lf_in credit %0d sampled at edge %0d after release", i, lf_credit_edges[i] - release_edge));
    end
    for (int i = 0; i < rl_credit_edges.size(); i++) begin
      check(rl_credit_edges[i] == release_edge + 5 + i, "rl_in credit edge");
    end
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 3; s++) begin
        check(bank_rsp_credit_pulses[b][s] == 2, $sformatf("bank %0d sink %0d credits %0d", b, s, bank_rsp_credit_pulses[b][s]));
      end
    end
    for (int s = 0; s < 3; s++) begin
      check(engine_credit_pulses[s] == 2, $sformatf("engine credits %0d: %0d", s, engine_credit_pulses[s]));
    end
    $display("INFO lf_in_credit first sampled on edge %0d after the edge that first samples rst_n high",
             lf_credit_edges[0] - release_edge);
  endtask

  // ingress: latency, correction, drops
  task automatic test_ingress();
    int sent;
    logic [63:0] payload;
    logic [31:0] value;
    int credits_before;

    // request to bank 2 reaches the bank's input register on edge 2
    payload = message(OP_RD_SHD, line_address(2, 0, 5), 10'd17);
    send_lf(payload, '0, 1'b1, sent);
    core_step(4);
    check(bank_arrivals[2].size() == 1, "lf request at bank 2");
    if (bank_arrivals[2].size() == 1) begin
      check(bank_arrivals[2][0].cycle == sent + 2, $sformatf("lf request at bank on edge %0d", bank_arrivals[2][0].cycle - sent));
      check(bank_arrivals[2][0].msg == payload && bank_arrivals[2][0].source == 2'd0, "lf request payload");
    end

    // corrected single-bit error, snoop to bank 1
    payload = message(OP_SNP_INV, line_address(1, 0, 9), 10'd33);
    send_rl(payload, 72'd1 << 37, 1'b1, sent);
    core_step(4);
    check(bank_arrivals[1].size() == 1, "rl request at bank 1");
    if (bank_arrivals[1].size() == 1) begin
      check(bank_arrivals[1][0].cycle == sent + 2, "rl request latency");
      check(bank_arrivals[1][0].msg == payload && bank_arrivals[1][0].source == 2'd1, "rl corrected payload");
    end

    // responses reach the engine's input register on edge 2
    payload = message(OP_FILL_SHD, line_address(3, 0, 1), 10'd4);
    send_rl(payload, 72'd1 << 70, 1'b0, sent);
    core_step(4);
    check(engine_rl_in.size() == 1 && engine_rl_in[0].cycle == sent + 2 &&
          engine_rl_in[0].msg[63:0] == {payload[63:60], 8'd0, payload[51:11], 11'd0}, "rl response at the engine on edge 2");
    payload = message(OP_INV_ACK, line_address(0, 0, 1), 10'd4);
    send_lf(payload, '0, 1'b0, sent);
    core_step(4);
    check(engine_lf_in.size() == 1 && engine_lf_in[0].cycle == sent + 2, "lf response at the engine on edge 2");

    // double-bit error, wrong slice and foreign opcode: dropped with credit returned
    core_step(10);
    credits_before = lf_partner_credits;
    send_lf(message(OP_RD_OWN, line_address(0, 0, 2), 10'd1), (72'd1 << 3) | (72'd1 << 50), 1'b1, sent);
    send_lf(message(OP_RD_OWN, line_address(0, 7, 2), 10'd1), '0, 1'b1, sent);
    send_lf(message(OP_SNP_SHD, line_address(0, 0, 2), 10'd1), '0, 1'b1, sent);
    send_lf(message(OP_INV_ACK, line_address(0, 9, 2), 10'd1), '0, 1'b0, sent);
    core_step(10);
    check(lf_partner_credits == credits_before, "credits of dropped lf messages returned");
    for (int b = 0; b < 4; b++) begin
      check(bank_arrivals[b].size() == (b == 1 || b == 2 ? 1 : 0), "dropped messages reach no bank");
    end
    check(engine_lf_in.size() == 1, "misrouted response reaches no engine");

    // replay routed by address
    payload = message(OP_RP_FILL_SHD, line_address(3, 0, 7), 10'd9);
    engine_replay.push_back(payload);
    core_step(6);
    check(bank_arrivals[3].size() == 1 && bank_arrivals[3][0].source == 2'd2 && bank_arrivals[3][0].msg == payload,
          "replay at bank 3");

    // ingress buffer holds requests while a bank's credits are used up
    for (int i = 0; i < 8; i++) begin
      send_lf(message(OP_RD_SHD, line_address(0, 0, 10 + i), 10'(i)), '0, 1'b1, sent);
    end
    core_step(20);
    check(bank_arrivals[0].size() == 8, $sformatf("eight requests at bank 0: %0d", bank_arrivals[0].size()));
    for (int i = 0; i < bank_arrivals[0].size(); i++) begin
      check(bank_arrivals[0][i].msg[51:42] == 10'(i), "bank 0 requests in order");
    end

    // counters
    reg_read(16'h0068, value);
    check(value == 32'd2, $sformatf("RL_CE_COUNT %0d", value));
    reg_read(16'h0064, value);
    check(value == 32'd1, $sformatf("LF_DROP_COUNT %0d", value));
    reg_read(16'h0070, value);
    check(value == 32'd3, $sformatf("MISROUTED_COUNT %0d", value));
    reg_read(16'h0008, value);
    check(value == 32'd7, $sformatf("STATUS %h", value));
    reg_read(16'h0018, value);
    check(value == 32'd1, $sformatf("FATAL_CAUSE %h", value));
    reg_write(16'h0008, 32'd1);
    reg_read(16'h0008, value);
    check(value == 32'd6, $sformatf("STATUS after clearing fatal %h", value));
    reg_read(16'h0018, value);
    check(value == 32'd0, "FATAL_CAUSE cleared with fatal");
    reg_write(16'h0070, 32'd0);
    reg_read(16'h0070, value);
    check(value == 32'd0, "MISROUTED_COUNT cleared by a write");
    reg_read(16'h002C, value);
    check(value == 32'd8, $sformatf("BANK_LOOKUPS of bank 0 %0d", value));
    reg_read(16'h002C + 16'h0020, value);
    check(value == 32'd1, $sformatf("BANK_LOOKUPS of bank 2 %0d", value));
  endtask

  // response path latency and local fabric egress order
  task automatic test_lf_egress();
    int start;
    logic [63:0] payload;

    pulse_lf_out_credit(15);
    core_step(5);
    lf_out_seen.delete();

    // bank output register on edge 6 is sampled by the partner on edge 9
    payload = message(OP_GRANT, line_address(1, 0, 3), 10'd7);
    bank_responses[1].push_back('{SINK_LF, {48'd0, payload}});
    start = cycle;
    core_step(8);
    check(lf_out_seen.size() == 1, "grant on lf_out");
    if (lf_out_seen.size() == 1) begin
      check(lf_out_seen[0].cycle == start + 3, $sformatf("bank output to partner in %0d edges", lf_out_seen[0].cycle - start));
      check(lf_out_seen[0].msg[63:0] == {payload[63:60], 6'd0, payload[53:0]}, "grant payload with the node of CONFIG");
    end
    lf_out_seen.delete();

    // bank first when a bank message and a back-invalidate reach the queue together
    bank_responses[0].push_back('{SINK_LF, {48'd0, message(OP_FORWARD, line_address(0, 0, 3), 10'd1)}});
    core_step();
    engine_lf_out.push_back(message(OP_BACK_INV, line_address(0, 0, 3), 10'd2));
    core_step(10);
    check(lf_out_seen.size() == 2 && lf_out_seen[0].msg[63:60] == OP_FORWARD && lf_out_seen[1].msg[63:60] == OP_BACK_INV,
          "forward ahead of back-invalidate");
    check(lf_out_seen.size() == 2 && lf_out_seen[1].cycle == lf_out_seen[0].cycle + 1, "back-to-back egress");
    lf_out_seen.delete();

    // round robin over four banks arriving together
    for (int b = 0; b < 4; b++) begin
      bank_responses[b].push_back('{SINK_LF, {48'd0, message(OP_GRANT, line_address(b, 0, 3), 10'(b))}});
    end
    core_step(12);
    check(lf_out_seen.size() == 4, "four grants");
    for (int i = 1; i < lf_out_seen.size(); i++) begin
      check(lf_out_seen[i].msg[43:42] == 2'(lf_out_seen[i - 1].msg[43:42] + 2'd1), "round robin order");
      check(lf_out_seen[i].cycle == lf_out_seen[i - 1].cycle + 1, "merge one a cycle");
    end
    lf_out_seen.delete();

    // credits used up: traffic waits in order, nothing lost; the counter saturates at 15
    core_step(5);
    pulse_lf_out_credit(20);
    for (int i = 0; i < 24; i++) begin
      bank_responses[i % 4].push_back('{SINK_LF, {48'd0, message(OP_GRANT, line_address(i % 4, 0, i), 10'(i))}});
      if (i % 3 == 0) begin
        engine_lf_out.push_back(message(OP_BACK_INV, line_address(i % 4, 0, i), 10'(100 + i)));
      end
    end
    core_step(60);
    check(lf_out_seen.size() == 15, $sformatf("sent with 20 credits given at rest: %0d", lf_out_seen.size()));
    pulse_lf_out_credit(40);
    core_step(40);
    check(lf_out_seen.size() == 32, $sformatf("all lf_out messages sent: %0d", lf_out_seen.size()));
    for (int b = 0; b < 4; b++) begin
      int last;
      last = -1;
      for (int i = 0; i < lf_out_seen.size(); i++) begin
        if (lf_out_seen[i].msg[63:60] == OP_GRANT && lf_out_seen[i].msg[12:11] == 2'(b)) begin
          check(int'(lf_out_seen[i].msg[51:42]) > last, "one bank's messages in order");
          last = int'(lf_out_seen[i].msg[51:42]);
        end
      end
    end
  endtask

  // remote link egress: responses and requests in turn, requests by credit
  task automatic test_rl_egress();
    rl_out_seen.delete();
    engine_rl_req.push_back(message(OP_LINK_READ, line_address(0, 0, 1), 10'd1));
    engine_rl_req.push_back(message(OP_LINK_EVICT, line_address(0, 0, 2), 10'd2));
    core_step(10);
    check(rl_out_seen.size() == 0, "no link request without credit");
    bank_responses[2].push_back('{SINK_RL, {48'd0, message(OP_SNP_ACK, line_address(2, 0, 1), 10'd3)}});
    engine_rl_ack.push_back(message(OP_SNP_ACK, line_address(1, 0, 1), 10'd4));
    core_step(10);
    check(rl_out_seen.size() == 2 && rl_out_seen[0].msg[63:60] == OP_SNP_ACK && rl_out_seen[1].msg[63:60] == OP_SNP_ACK,
          "snoop acks without credit");
    pulse_rl_out_credit(1);
    core_step(6);
    check(rl_out_seen.size() == 3 && rl_out_seen[2].msg[63:60] == OP_LINK_READ, "one link request per credit");
    bank_responses[3].push_back('{SINK_RL, {48'd0, message(OP_SNP_ACK, line_address(3, 0, 1), 10'd5)}});
    bank_responses[3].push_back('{SINK_RL, {48'd0, message(OP_SNP_ACK, line_address(3, 0, 1), 10'd6)}});
    core_step(2);
    pulse_rl_out_credit(1);
    core_step(10);
    check(rl_out_seen.size() == 6, "all rl_out messages");
    if (rl_out_seen.size() == 6) begin
      check(rl_out_seen[3].msg[63:60] == OP_SNP_ACK && rl_out_seen[4].msg[63:60] == OP_SNP_ACK &&
            rl_out_seen[5].msg[63:60] == OP_LINK_EVICT, "responses ahead of the waiting request");
    end
    // a waiting link request and the waiting responses take turns
    pulse_rl_out_credit(4);
    core_step(4);
    rl_out_seen.delete();
    for (int b = 0; b < 4; b++) begin
      bank_responses[b].push_back('{SINK_RL, {48'd0, message(OP_SNP_ACK, line_address(b, 0, 1), 10'(20 + b))}});
    end
    engine_rl_req.push_back(message(OP_LINK_READ, line_address(0, 0, 5), 10'd30));
    engine_rl_req.push_back(message(OP_LINK_READ, line_address(0, 0, 6), 10'd31));
    core_step(12);
    check(rl_out_seen.size() == 6, $sformatf("responses and requests together: %0d", rl_out_seen.size()));
    for (int i = 1; i < rl_out_seen.size(); i++) begin
      check(rl_out_seen[i].cycle == rl_out_seen[i - 1].cycle + 1, "rl_out one a cycle");
    end
    if (rl_out_seen.size() == 6) begin
      int first_read;
      int second_read;
      first_read = -1;
      second_read = -1;
      foreach (rl_out_seen[i]) begin
        if (rl_out_seen[i].msg[63:60] == OP_LINK_READ && rl_out_seen[i].msg[51:42] == 10'd30) first_read = i;
        if (rl_out_seen[i].msg[63:60] == OP_LINK_READ && rl_out_seen[i].msg[51:42] == 10'd31) second_read = i;
      end
      check(first_read >= 0 && first_read < 4, "a waiting link request does not wait for every response");
      check(second_read == first_read + 2 && rl_out_seen[first_read + 1].msg[63:60] == OP_SNP_ACK,
            "one response between the two link requests");
    end

    // proxy commands
    bank_responses[1].push_back('{SINK_PRX, {36'd0, 12'h5a5, message(4'h1, line_address(1, 0, 1), 10'd8)}});
    core_step(8);
    check(engine_commands.size() == 1 && engine_commands[0].msg[75:64] == 12'h5a5, "command at the engine");
  endtask

  // register port
  task automatic test_registers();
    logic [31:0] value;
    int cycles;
    bit acked;
    reg_access(1'b0, 16'h0000, 32'd0, value, cycles, acked);
    check(value == 32'h0D1C0001, $sformatf("ID %h", value));
    $display("INFO reg_ack seen %0d reg_clk cycles after reg_req rose, and low %0d after reg_req fell", cycles,
             last_release_cycles);
    reg_write(16'h0004, 32'h0000_0A15);
    reg_read(16'h0004, value);
    check(value == 32'h0000_0A15, $sformatf("CONFIG %h", value));
    engine_occupancy = 6'h15;
    reg_read(16'h0014, value);
    check(value == 32'h15, "occupancy reaches its register");
    reg_write(16'h0004, 32'h0);
    reg_write(16'h0010, 32'h0000_0021);
    core_step(5);
    check(inject_single[2] == 1, "single-bit error armed in bank 2");
    reg_read(16'h0010, value);
    check(value == 32'h20, $sformatf("INJECT reads back %h", value));
    reg_read(16'h0100, value);
    check(value == 32'h0, "unmapped address reads 0");
  endtask

  // rst_n asserted at each core cycle of a register access
  task automatic test_core_reset_sweep();
    logic [31:0] value;
    int cycles;
    bit acked;
    int release_edge;
    for (int delay = 0; delay < 90; delay += 1) begin
      for (int kind = 0; kind < 2; kind++) begin
        int injected_before;
        injected_before = inject_single[0] + inject_single[1] + inject_single[2] + inject_single[3];
        inject_after_release = 0;
        reg_step();
        fork
          begin
            reg_access(kind == 1, kind == 1 ? 16'h0010 : 16'h0000, 32'h0000_0011, value, cycles, acked);
          end
          begin
            #(delay * 1.0);
            core_reset(64, release_edge);
          end
        join
        check(acked, $sformatf("access acknowledged with rst_n at %0d ns", delay));
        if (kind == 0) begin
          check(value == 32'h0D1C0001, $sformatf("ID whole with rst_n at %0d ns: %h", delay, value));
        end else begin
          int injected;
          core_step(10);
          injected = inject_single[0] + inject_single[1] + inject_single[2] + inject_single[3] - injected_before;
          check(injected >= 1 && injected <= 2 && inject_after_release <= 1,
                $sformatf("write with rst_n at %0d ns performed %0d times, %0d after reset", delay, injected,
                          inject_after_release));
        end
        // first access right after the reset ends
        core_step(30);
        reg_read(16'h0000, value);
        check(value == 32'h0D1C0001, "read after core reset");
      end
    end
  endtask

  // reg_rst_n asserted at each core cycle of a register access
  task automatic test_reg_reset_sweep();
    logic [31:0] value;
    int cycles;
    bit acked;
    for (int delay = 0; delay < 70; delay += 1) begin
      int injected_before;
      injected_before = inject_single[0] + inject_single[1] + inject_single[2] + inject_single[3];
      reg_step();
      fork
        begin
          reg_access(1'b1, 16'h0010, 32'h0000_0011, value, cycles, acked);
        end
        begin
          #(delay * 1.0);
          reg_rst_n = 1'b0;
          reg_step(4);
          reg_req = 1'b0;
          reg_rst_n = 1'b1;
        end
      join
      reg_req = 1'b0;
      reg_step(1);
      reg_read(16'h0000, value);
      check(value == 32'h0D1C0001, $sformatf("read right after reg_rst_n at %0d ns", delay));
      core_step(10);
      check(inject_single[0] + inject_single[1] + inject_single[2] + inject_single[3] - injected_before <= 1,
            "write performed at most once around reg_rst_n");
      check(reg_irq == 1'b0, "reg_irq low");
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    lf_in_valid = 1'b0;
    rl_in_valid = 1'b0;
    lf_payload = '0;
    rl_payload = '0;
    lf_error = '0;
    rl_error = '0;
    lf_out_credit = 1'b0;
    rl_out_credit = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    core_release_time = 0;
    reg_step(5);
    reg_rst_n = 1'b1;

    test_reset_credits();
    test_ingress();
    test_lf_egress();
    test_rl_egress();
    test_registers();
    test_core_reset_sweep();
    test_reg_reset_sweep();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
