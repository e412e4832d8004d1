// Directory sets in four 128x64 SRAMs: sets 0 to 127 in pair 0, sets 128 to
// 255 in pair 1, each pair holding bits 63:0 and 127:64 side by side.
module dir_bank_storage (
  input  logic         clk,

  // read, sampled at B1
  input  logic [1:0]   read_enable,
  input  logic [6:0]   read_address,
  input  logic         read_pair,
  output logic [127:0] read_set,

  // write, sampled at B5
  input  logic [1:0]   write_enable,
  input  logic [6:0]   write_address,
  input  logic [127:0] write_set
);

  logic [1:0][127:0] pair_data;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    dir_sram_128x64 u_low (
      .clk           (clk),
      .read_enable   (read_enable[p]),
      .read_address  (read_address),
      .read_data     (pair_data[p][63:0]),
      .write_enable  (write_enable[p]),
      .write_address (write_address),
      .write_data    (write_set[63:0])
    );

    dir_sram_128x64 u_high (
      .clk           (clk),
      .read_enable   (read_enable[p]),
      .read_address  (read_address),
      .read_data     (pair_data[p][127:64]),
      .write_enable  (write_enable[p]),
      .write_address (write_address),
      .write_data    (write_set[127:64])
    );
  end

  assign read_set = read_pair ? pair_data[1] : pair_data[0];

endmodule
