// Response merge for one sink: the four banks' messages into one register by round robin
//
// Each bank has a buffer of CREDITS entries for this sink with pass-through, filled by credit. The merge register is
// loaded whenever it is empty or its message leaves this cycle. A bank's credit goes back when its message leaves the
// merge register, which for an egress port is when it enters the egress queue. CREDITS credits go to each bank after
// reset. The credit loop takes four cycles, so four credits let one bank send one message a cycle.
module dir_response_merge #(
  parameter int         WIDTH   = 64,
  parameter logic [1:0] SINK    = 2'd0,
  parameter int         CREDITS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // banks
  input  logic [3:0]            rsp_valid,
  input  logic [3:0][1:0]       rsp_sink,
  input  logic [3:0][WIDTH-1:0] rsp_msg,
  output logic [3:0]            bank_credit,

  // merge register
  output logic                  merge_valid,
  output logic [WIDTH-1:0]      merge_msg,
  input  logic                  merge_take
);

  logic                  local_rst_n;
  logic [3:0]            head_valid;
  logic [3:0][WIDTH-1:0] head_msg;
  logic [3:0]            grant;
  logic [1:0]            winner;
  logic [1:0]            last_winner;
  logic                  advance;
  logic                  load;
  logic [1:0]            merge_bank;
  logic [2:0]            initial_credits;
  logic                  merge_clk;
  logic [WIDTH-1:0]      merged_msg;

  // local reset
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // bank buffers
  for (genvar b = 0; b < 4; b++) begin : g_bank
    dir_pass_queue #(
      .WIDTH (WIDTH),
      .DEPTH (CREDITS)
    ) u_buffer (
      .clk        (clk),
      .rst_n      (local_rst_n),
      .test_mode  (test_mode),
      .push_valid (rsp_valid[b] && rsp_sink[b] == SINK),
      .push_data  (rsp_msg[b]),
      .head_valid (head_valid[b]),
      .head_data  (head_msg[b]),
      .take       (grant[b])
    );
  end

  // round robin, starting after the last winner
  always_comb begin
    winner = last_winner;
    for (int offset = 4; offset >= 1; offset--) begin
      if (head_valid[2'(last_winner + 2'(offset))]) begin
        winner = 2'(last_winner + 2'(offset));
      end
    end
  end

  assign advance = !merge_valid || merge_take;
  assign load = advance && head_valid != 4'd0;

  always_comb begin
    grant = 4'd0;
    grant[winner] = load;
  end

  always_comb begin
    merged_msg = '0;
    for (int b = 0; b < 4; b++) begin
      merged_msg = merged_msg | (head_msg[b] & {WIDTH{grant[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      last_winner <= 2'd3;
    end else if (load) begin
      last_winner <= winner;
    end
  end

  // merge register
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      merge_valid <= 1'b0;
      merge_bank <= 2'd0;
    end else if (advance) begin
      merge_valid <= load;
      merge_bank <= winner;
    end
  end

  dir_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_msg <= merged_msg;
  end

  // credits back to the banks
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      initial_credits <= 3'(CREDITS);
      bank_credit <= 4'd0;
    end else begin
      if (initial_credits != 3'd0) begin
        initial_credits <= initial_credits - 1'b1;
      end
      for (int b = 0; b < 4; b++) begin
        bank_credit[b] <= initial_credits != 3'd0 || (merge_valid && merge_take && merge_bank == 2'(b));
      end
    end
  end

endmodule
