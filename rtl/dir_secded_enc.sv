// Check bits of the extended Hamming code used for messages and directory sets
module dir_secded_enc #(
  parameter int DATA_BITS = 64
) (
  input  logic [DATA_BITS-1:0] data,
  output logic [7:0]           check
);

  // Data bit i sits at the i-th Hamming position that is not a power of two.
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

  function automatic logic [DATA_BITS-1:0] cover_mask(input int check_index);
    logic [DATA_BITS-1:0] mask;
    for (int index = 0; index < DATA_BITS; index++) begin
      mask[index] = ((data_position(index) >> check_index) & 1) != 0;
    end
    return mask;
  endfunction

  // A data bit reaches the overall parity once directly and once through each
  // Hamming bit it feeds, so the parity is taken over the bits whose position
  // has an even number of ones. This keeps it as shallow as a Hamming bit.
  function automatic logic [DATA_BITS-1:0] parity_mask();
    logic [DATA_BITS-1:0] mask;
    int                   ones;
    for (int index = 0; index < DATA_BITS; index++) begin
      ones = 0;
      for (int k = 0; k < 7; k++) begin
        ones += (data_position(index) >> k) & 1;
      end
      mask[index] = (ones % 2) == 0;
    end
    return mask;
  endfunction

  localparam logic [DATA_BITS-1:0] PARITY_MASK = parity_mask();

  for (genvar k = 0; k < 7; k++) begin : g_hamming
    localparam logic [DATA_BITS-1:0] MASK = cover_mask(k);
    assign check[k] = ^(data & MASK);
  end

  // overall parity makes all bits together even
  assign check[7] = ^(data & PARITY_MASK);

endmodule
