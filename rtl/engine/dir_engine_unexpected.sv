// Dropped responses and commands, up to three a cycle, sent out as one pulse a cycle
module dir_engine_unexpected (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [2:0] events,
  output logic       pulse
);

  logic [2:0] events_q;
  logic [3:0] pending;
  logic [4:0] total;
  logic       drain;

  // The events come late in their cycle, so they are counted one cycle later.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      events_q <= '0;
    end else begin
      events_q <= events;
    end
  end

  assign drain = pending != 4'd0;
  assign total = 5'(pending) + 5'(events_q[0]) + 5'(events_q[1]) + 5'(events_q[2]) - 5'(drain);

  // Saturates at 15, far above any burst that a working bank or home can cause.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= '0;
      pulse <= 1'b0;
    end else begin
      pending <= total[4] ? 4'hF : total[3:0];
      pulse <= drain;
    end
  end

endmodule
