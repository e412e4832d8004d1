// Replay routing: the proxy's replay is registered for the bank that its address selects
module dir_replay_router
  import dir_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  input  logic                     replay_valid,
  input  logic [MSG_BITS-1:0]      replay_msg,

  output logic [3:0]               bank_valid,
  output logic [3:0][MSG_BITS-1:0] bank_msg
);

  logic       local_rst_n;
  logic [1:0] bank;

  // local reset
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  assign bank = replay_msg[ADDR_LSB + LINE_BANK_LSB +: 2];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic send;
    logic bank_clk;
    logic [MSG_BITS-1:0] data;

    assign send = replay_valid && bank == 2'(b);

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        bank_valid[b] <= 1'b0;
      end else begin
        bank_valid[b] <= send;
      end
    end

    dir_clock_gate u_gate (
      .clk         (clk),
      .enable      (send),
      .test_enable (test_mode),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      data <= replay_msg;
    end

    assign bank_msg[b] = data;
  end

endmodule
