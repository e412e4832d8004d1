// Correction step of the extended Hamming code. The syndrome is the encoder's
// check bits 6:0 XOR the received ones, and the parity error is the XOR of every
// received bit, so a caller can register them between the two steps.
module dir_secded_dec #(
  parameter int DATA_BITS = 64
) (
  input  logic [DATA_BITS-1:0] data,
  input  logic [6:0]           syndrome,
  input  logic                 parity_error,
  output logic [DATA_BITS-1:0] corrected,
  output logic                 single_error,
  output logic                 double_error
);

  function automatic int data_position(input int index);
    int found;
    int result;
    found = 0;
    result = 0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (found == index) begin
          result = position;
        end
        found++;
      end
    end
    return result;
  endfunction

  localparam int LAST_POSITION = data_position(DATA_BITS - 1);

  logic in_range;

  for (genvar i = 0; i < DATA_BITS; i++) begin : g_flip
    localparam logic [6:0] POSITION = 7'(data_position(i));
    assign corrected[i] = data[i] ^ (parity_error && syndrome == POSITION);
  end

  // A syndrome past the last used position of a shortened code has no single-bit cause.
  assign in_range     = {25'd0, syndrome} <= LAST_POSITION;
  assign single_error = parity_error && in_range;
  assign double_error = parity_error ? !in_range : syndrome != 7'd0;

endmodule
