// Correct stage. The SRAM set is corrected (or, with a double-bit error, taken as
// four free ways), replaced by a forwarded new set where an older lookup wrote
// the same set, and registered at B3 with its tag matches, the engine's table
// match, the local window compare and the forward select for the update stage.
module dir_bank_correct
  import dir_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_mode,

  // B2 register
  input  logic                              read_valid,
  input  logic [2:0]                        read_source,
  input  logic [MSG_BITS-1:0]               read_msg,
  input  logic [119:0]                      read_set,
  input  logic [6:0]                        read_syndrome,
  input  logic                              read_parity_error,

  // engine compare result, arriving for the lookup in B2
  input  logic                              tbl_match_hit,
  input  logic [INDEX_BITS-1:0]             tbl_match_index,
  input  logic [1:0]                        tbl_match_kind,
  input  logic                              tbl_match_mark,

  // B4 register of the update stage
  input  logic                              update_valid,
  input  logic [LOCAL_ADDR_BITS-1:0]        update_line,
  input  logic [119:0]                      update_set,
  input  logic                              alloc0_valid,
  input  logic [INDEX_BITS-1:0]             alloc0_index,
  input  logic [1:0]                        alloc0_kind,
  input  logic                              alloc1_valid,
  input  logic [INDEX_BITS-1:0]             alloc1_index,
  input  logic [20:0]                       victim_tag,
  input  logic                              retire_valid,
  input  logic [INDEX_BITS-1:0]             retire_index,

  // B3 register
  output logic                              correct_valid,
  output logic [2:0]                        correct_source,
  output logic [MSG_BITS-1:0]               correct_msg,
  output logic [119:0]                      correct_set,
  output logic [WAYS-1:0]                   correct_match,
  output logic                              forward_last,
  output logic                              same_line_last,
  output logic                              match_hit,
  output logic [INDEX_BITS-1:0]             match_index,
  output logic [1:0]                        match_kind,
  output logic                              match_mark,
  output logic                              window_hit,
  output logic [INDEX_BITS-1:0]             window_index,
  output logic [1:0]                        window_kind,
  output logic [2:0]                        window_retire_valid,
  output logic [2:0][INDEX_BITS-1:0]        window_retire_index,
  output logic                              corrected_error,
  output logic                              uncorrectable_error
);

  localparam int LINE_LSB = ADDR_LSB + LINE_SET_LSB;

  logic [LOCAL_ADDR_BITS-1:0]        lookup_line;
  logic [LOCAL_ADDR_BITS-1:0]        correct_line;
  logic [119:0]                      decoded_set;
  logic [119:0]                      clean_set;
  logic                              single_error;
  logic                              double_error;
  logic                              next_forward_last;
  logic                              forwarded;
  logic [119:0]                      next_set;
  logic [WAYS-1:0]                   next_match;
  logic                              next_same_line_last;
  logic                              next_window_hit;
  logic [INDEX_BITS-1:0]             next_window_index;
  logic [1:0]                        next_window_kind;
  logic [2:0]                        next_retire_valid;
  logic [2:0][INDEX_BITS-1:0]        next_retire_index;
  logic                              data_clk;

  assign lookup_line  = read_msg[LINE_LSB +: LOCAL_ADDR_BITS];
  assign correct_line = correct_msg[LINE_LSB +: LOCAL_ADDR_BITS];

  // correction
  dir_secded_dec #(
    .DATA_BITS (120)
  ) u_decode (
    .data         (read_set),
    .syndrome     (read_syndrome),
    .parity_error (read_parity_error),
    .corrected    (decoded_set),
    .single_error (single_error),
    .double_error (double_error)
  );

  assign clean_set = double_error ? '0 : decoded_set;

  // same-set forwarding
  dir_bank_forward u_forward (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_mode         (scan_mode),
    .lookup_set_index  (lookup_line[7:0]),
    .corrected_set     (clean_set),
    .correct_valid     (correct_valid),
    .correct_set_index (correct_line[7:0]),
    .update_valid      (update_valid),
    .update_set_index  (update_line[7:0]),
    .update_set        (update_set),
    .forward_last      (next_forward_last),
    .forwarded         (forwarded),
    .next_set          (next_set)
  );

  // tag matches of the B3 set
  dir_bank_way_match u_match (
    .set      (next_set),
    .line_tag (lookup_line[LOCAL_ADDR_BITS-1:8]),
    .match    (next_match)
  );

  // local window
  dir_bank_window u_window (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_mode           (scan_mode),
    .lookup_line         (lookup_line),
    .correct_valid       (correct_valid),
    .correct_line        (correct_line),
    .update_line         (update_line),
    .alloc0_valid        (alloc0_valid),
    .alloc0_index        (alloc0_index),
    .alloc0_kind         (alloc0_kind),
    .alloc1_valid        (alloc1_valid),
    .alloc1_index        (alloc1_index),
    .victim_tag          (victim_tag),
    .retire_valid        (retire_valid),
    .retire_index        (retire_index),
    .same_line_last      (next_same_line_last),
    .window_hit          (next_window_hit),
    .window_index        (next_window_index),
    .window_kind         (next_window_kind),
    .window_retire_valid (next_retire_valid),
    .window_retire_index (next_retire_index)
  );

  // B3 register
  // Errors are counted only for sets taken from the SRAM. A forwarded lookup
  // read a stale copy whose error the older lookup has already counted.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      correct_valid       <= 1'b0;
      correct_source      <= 3'b000;
      corrected_error     <= 1'b0;
      uncorrectable_error <= 1'b0;
      forward_last        <= 1'b0;
      same_line_last      <= 1'b0;
      match_hit           <= 1'b0;
      window_hit          <= 1'b0;
      window_retire_valid <= 3'b000;
    end else begin
      correct_valid       <= read_valid;
      correct_source      <= read_source;
      corrected_error     <= read_valid && single_error && !forwarded;
      uncorrectable_error <= read_valid && double_error && !forwarded;
      forward_last        <= read_valid && next_forward_last;
      same_line_last      <= read_valid && next_same_line_last;
      match_hit           <= tbl_match_hit;
      window_hit          <= read_valid && next_window_hit;
      window_retire_valid <= next_retire_valid & {3{read_valid}};
    end
  end

  dir_clock_gate u_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    correct_msg         <= read_msg;
    correct_set         <= next_set;
    correct_match       <= next_match;
    match_index         <= tbl_match_index;
    match_kind          <= tbl_match_kind;
    match_mark          <= tbl_match_mark;
    window_index        <= next_window_index;
    window_kind         <= next_window_kind;
    window_retire_index <= next_retire_index;
  end

endmodule
