// Event counter, cleared by a register write, saturating or wrapping
module dir_event_counter #(
  parameter int WIDTH     = 16,
  parameter int STEP_BITS = 1,
  parameter bit SATURATE  = 1'b1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic [STEP_BITS-1:0] step,
  output logic [WIDTH-1:0]     count
);

  logic [WIDTH:0] sum;

  assign sum = {1'b0, count} + (WIDTH + 1)'(step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (SATURATE && sum[WIDTH]) begin
      count <= '1;
    end else begin
      count <= sum[WIDTH-1:0];
    end
  end

endmodule
