// Two-flop synchronizer for one level signal
module dir_sync2 (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  logic first_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      sync_out <= 1'b0;
    end else begin
      first_stage <= async_in;
      sync_out <= first_stage;
    end
  end

endmodule
