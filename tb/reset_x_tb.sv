// Four-state check that no control output of the slice is unknown once reset has acted
`timescale 1ns/1ps
module reset_x_tb;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        lf_in_valid = 1'b0;
  logic [71:0] lf_in_msg = '0;
  logic        lf_in_credit;
  logic        lf_out_valid;
  logic [71:0] lf_out_msg;
  logic        lf_out_credit = 1'b0;
  logic        rl_in_valid = 1'b0;
  logic [71:0] rl_in_msg = '0;
  logic        rl_in_credit;
  logic        rl_out_valid;
  logic [71:0] rl_out_msg;
  logic        rl_out_credit = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic [27:0] scan_out;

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
    .scan_in       (28'b0),
    .scan_out      (scan_out)
  );

  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // check bits of the message code: data bit i at the i-th position that is not a power of two
  function automatic [71:0] encode(input [63:0] data);
    reg [7:0] check;
    integer position;
    integer i;
    integer k;
    check = 8'h00;
    i = 0;
    for (position = 1; i < 64; position = position + 1) begin
      if ((position & (position - 1)) != 0) begin
        for (k = 0; k < 7; k = k + 1) begin
          if (((position >> k) & 1) != 0) check[k] = check[k] ^ data[i];
        end
        i = i + 1;
      end
    end
    check[7] = ^{data, check[6:0]};
    encode = {check, data};
  endfunction

  integer errors = 0;
  reg checking = 1'b0;
  reg reg_checking = 1'b0;

  always @(posedge clk) begin
    if (checking && ($isunknown(lf_in_credit) || $isunknown(rl_in_credit) || $isunknown(lf_out_valid) ||
                     $isunknown(rl_out_valid))) begin
      errors = errors + 1;
      if (errors < 10)
        $display("%0t unknown control output: lf_in_credit %b rl_in_credit %b lf_out_valid %b rl_out_valid %b",
                 $time, lf_in_credit, rl_in_credit, lf_out_valid, rl_out_valid);
    end
  end

  always @(posedge reg_clk) begin
    if (reg_checking && ($isunknown(reg_ack) || $isunknown(reg_irq))) begin
      errors = errors + 1;
      if (errors < 10) $display("%0t unknown control output: reg_ack %b reg_irq %b", $time, reg_ack, reg_irq);
    end
  end

  // The register side clears reg_ack and reg_irq within the four reg_clk cycles of its minimum reset.
  initial begin
    repeat (4) @(posedge reg_clk);
    #0.1;
    reg_checking = 1'b1;
  end

  // both resets at their minimum length, then traffic on every port
  initial begin
    repeat (8) @(posedge clk);
    checking = 1'b1;
    repeat (56) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (160) @(posedge clk);

    @(negedge clk);
    lf_in_valid = 1'b1;
    lf_in_msg = encode({4'd4, 6'd0, 2'd1, 10'd5, 35'h0000_0010, 7'd0});
    @(negedge clk);
    lf_in_valid = 1'b0;
    rl_in_valid = 1'b1;
    rl_in_msg = encode({4'd8, 6'd3, 2'd0, 10'd7, 35'h0000_0020, 7'd0});
    @(negedge clk);
    rl_in_valid = 1'b0;
    repeat (4) begin
      lf_out_credit = 1'b1;
      rl_out_credit = 1'b1;
      @(negedge clk);
    end
    lf_out_credit = 1'b0;
    rl_out_credit = 1'b0;

    @(negedge reg_clk);
    reg_addr = 16'h0000;
    reg_req = 1'b1;
    repeat (30) @(negedge reg_clk);
    reg_req = 1'b0;
    repeat (30) @(negedge reg_clk);

    // a core reset alone, then quiet cycles
    rst_n = 1'b0;
    repeat (64) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (300) @(posedge clk);

    if (errors == 0) $display("RESET_X PASS");
    else $display("RESET_X FAIL: %0d unknown control outputs", errors);
    $finish;
  end

endmodule
