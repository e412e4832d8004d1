// Registered line check of one entry. In the cycle of the read, the entry's line comes through a read port and is
// compared with the line of an incoming message, and the result is registered for the next cycle, when the message is
// taken. The table writes an entry on the edge that ends the read's cycle, so when the table writes the checked entry
// in that cycle, the message is compared with the line being written instead. The result then equals a compare made
// in the cycle in which the message is taken.
module dir_engine_line_check
  import dir_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                                  clk,

  // checked entry, one-hot or none, and its line through the read port
  input  logic [ENTRIES-1:0]                    select,
  input  logic [SLICE_LINE_BITS-1:0]            entry_line,

  // line of the incoming message
  input  logic [SLICE_LINE_BITS-1:0]            line,

  // table writes of this cycle, by entry and by bank port
  input  logic [ENTRIES-1:0]                    entry_written,
  input  logic [ENTRIES-1:0]                    entry_first,
  input  logic [3:0][LINE_SET_BITS-1:0]         write_set,
  input  logic [3:0][LINE_TAG_BITS-1:0]         write_tag0,
  input  logic [3:0][LINE_TAG_BITS-1:0]         write_tag1,

  // the entry's line in the next cycle equals the message's line
  output logic                                  same
);

  logic                       written;
  logic                       first;
  logic [3:0]                 bank;
  logic [LINE_SET_BITS-1:0]   new_set;
  logic [LINE_TAG_BITS-1:0]   new_tag;
  logic [1:0]                 new_bank;
  logic [SLICE_LINE_BITS-1:0] new_line;
  logic                       same_now;
  logic                       same_new;

  // the checked entry's bank port, from the low two index bits
  always_comb begin
    written = 1'b0;
    first = 1'b0;
    bank = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      written = written | (select[i] & entry_written[i]);
      first = first | (select[i] & entry_first[i]);
      bank[i % 4] = bank[i % 4] | select[i];
    end
  end

  // line being written to the checked entry
  always_comb begin
    new_set = '0;
    new_tag = '0;
    new_bank = '0;
    for (int b = 0; b < 4; b++) begin
      new_set = new_set | (write_set[b] & {LINE_SET_BITS{bank[b]}});
      new_tag = new_tag | ((first ? write_tag0[b] : write_tag1[b]) & {LINE_TAG_BITS{bank[b]}});
      new_bank = new_bank | (2'(b) & {2{bank[b]}});
    end
  end

  assign new_line = {new_tag, new_set, new_bank};
  assign same_now = entry_line == line;
  assign same_new = new_line == line;

  always_ff @(posedge clk) begin
    same <= written ? same_new : same_now;
  end

endmodule
