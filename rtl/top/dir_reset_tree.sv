// Reset synchronizers and the top reset register of each clock domain
module dir_reset_tree (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic reg_domain_rst_n
);

  logic core_sync_rst_n;
  logic reg_sync_rst_n;

  // core domain
  dir_reset_sync u_core_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_sync_rst_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_rst_n;
  end

  // register port domain
  dir_reset_sync u_reg_sync (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (reg_sync_rst_n)
  );

  always_ff @(posedge reg_clk) begin
    reg_domain_rst_n <= reg_sync_rst_n;
  end

endmodule
