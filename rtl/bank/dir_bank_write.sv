// Write stage. After reset every set is written as four free ways, both SRAM
// pairs together, and lookups start once that is done. Afterwards the new set
// registered at B4 is encoded and written, and an armed error injection inverts
// bit 0, or bits 0 and 1, of the next set that a lookup writes. The clear takes
// no error, since it writes two sets at once.
module dir_bank_write (
  input  logic         clk,
  input  logic         reset_n,

  // error injection
  input  logic         inject_valid,
  input  logic         inject_double,

  // B4 register
  input  logic         update_valid,
  input  logic [7:0]   update_set_index,
  input  logic [119:0] update_set,

  output logic         ready,

  // SRAM write, sampled at B5
  output logic [1:0]   write_enable,
  output logic [6:0]   write_address,
  output logic [127:0] write_set
);

  logic         clearing;
  logic [6:0]   clear_address;
  logic         inject_valid_q;
  logic         inject_double_q;
  logic         armed;
  logic         armed_double;
  logic [7:0]   check;

  // clearing after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clearing      <= clear_address != 7'd127;
      clear_address <= clear_address + 7'd1;
    end
  end

  assign ready = !clearing;

  // injection
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_valid_q  <= 1'b0;
      inject_double_q <= 1'b0;
      armed           <= 1'b0;
      armed_double    <= 1'b0;
    end else begin
      inject_valid_q  <= inject_valid;
      inject_double_q <= inject_double;
      if (inject_valid_q) begin
        armed        <= 1'b1;
        armed_double <= inject_double_q;
      end else if (update_valid) begin
        armed        <= 1'b0;
        armed_double <= 1'b0;
      end
    end
  end

  // encode; a set of free ways is all zeros with zero check bits

  dir_secded_enc #(
    .DATA_BITS (120)
  ) u_encode (
    .data  (update_set),
    .check (check)
  );

  assign write_enable  = {clearing || (update_valid && update_set_index[7]),
                          clearing || (update_valid && !update_set_index[7])};
  assign write_address = clearing ? clear_address : update_set_index[6:0];
  assign write_set     = ({check, update_set} ^ {126'd0, armed && armed_double, armed}) & {128{!clearing}};

endmodule
