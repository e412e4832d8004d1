// Reset synchronizer: asserts at once, releases after two clock edges
module dir_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Test mode takes the reset straight from its pin, so that scan capture controls it.
  assign sync_rst_n = test_mode ? async_rst_n : second_stage;

endmodule
