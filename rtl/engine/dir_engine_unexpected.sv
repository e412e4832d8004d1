// Dropped responses and commands, up to three a cycle, counted for the CSR
module dir_engine_unexpected (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [2:0] events,
  output logic [1:0] count
);

  logic [2:0] events_q;

  // The events come late in their cycle, so they are counted one cycle later.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      events_q <= '0;
      count    <= '0;
    end else begin
      events_q <= events;
      count    <= 2'(events_q[0]) + 2'(events_q[1]) + 2'(events_q[2]);
    end
  end

endmodule
