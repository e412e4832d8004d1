// Credit counter of one channel, empty after reset until the receiver returns its depth
module dir_engine_credit #(
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic reset_n,
  input  logic credit,
  input  logic take,
  output logic available
);

  localparam int WIDTH = $clog2(DEPTH + 1);

  logic             credit_q;
  logic [WIDTH-1:0] count;

  // A credit returned in this cycle may be spent at once, so the port register costs no cycle of the loop.
  assign available = (count != '0) | credit_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_q <= 1'b0;
      count <= '0;
    end else begin
      credit_q <= credit;
      count <= count + WIDTH'(credit_q) - WIDTH'(take);
    end
  end

endmodule
