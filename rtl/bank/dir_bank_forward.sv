// Same-set forwarding. A lookup that reads a set written by one of the four
// lookups ahead of it gets that lookup's new set instead of the SRAM data. The
// new sets of the second to fourth lookup ahead are selected here for B3, and the
// lookup right ahead is flagged so that the update stage selects its new set.
module dir_bank_forward (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_mode,

  // lookup in the read stage
  input  logic [7:0]   lookup_set_index,
  input  logic [119:0] corrected_set,

  // older lookups: one ahead in the update stage, two ahead in B4
  input  logic         correct_valid,
  input  logic [7:0]   correct_set_index,
  input  logic         update_valid,
  input  logic [7:0]   update_set_index,
  input  logic [119:0] update_set,

  // towards B3
  output logic         forward_last,
  output logic         forwarded,
  output logic [119:0] next_set
);

  logic         write_valid;
  logic [7:0]   write_set_index;
  logic [119:0] write_set;
  logic         written_valid;
  logic [7:0]   written_set_index;
  logic [119:0] written_set;
  logic         write_clk;
  logic         written_clk;
  logic         from_update;
  logic         from_write;
  logic         from_written;

  // new sets three and four lookups ahead
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid   <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      write_valid   <= update_valid;
      written_valid <= write_valid;
    end
  end

  dir_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (update_valid),
    .test_enable (scan_mode),
    .gated_clk   (write_clk)
  );

  dir_clock_gate u_written_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_mode),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge write_clk) begin
    write_set_index <= update_set_index;
    write_set       <= update_set;
  end

  always_ff @(posedge written_clk) begin
    written_set_index <= write_set_index;
    written_set       <= write_set;
  end

  // selects, youngest writer first
  assign forward_last = correct_valid && correct_set_index == lookup_set_index;
  assign from_update  = update_valid && update_set_index == lookup_set_index;
  assign from_write   = write_valid && write_set_index == lookup_set_index;
  assign from_written = written_valid && written_set_index == lookup_set_index;
  assign forwarded    = forward_last || from_update || from_write || from_written;

  always_comb begin
    if (from_update) begin
      next_set = update_set;
    end else if (from_write) begin
      next_set = write_set;
    end else if (from_written) begin
      next_set = written_set;
    end else begin
      next_set = corrected_set;
    end
  end

endmodule
