// Responses from the ingress ports, always accepted. Each is registered at the input (edge 2) together with the
// one-hot entry that its tag names. A fill or evict ack reads that entry's line through its own read port and registers
// the comparison (edge 3), and is taken by the entry on the next edge (edge 4), which is also when a fill sets the mark.
// An INV_ACK is registered once more and reads its entry's line through the local channel's port, which is held off it
// in the cycle before, registers the comparison (edge 4) and is taken on edge 5. A response that its entry does not wait
// for is dropped and counted. The entry's state is read in the cycle in which it takes the response.
module dir_engine_response
  import dir_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                                    clk,
  input  logic                                    reset_n,

  // INV_ACK from the local fabric
  input  logic                                    lf_valid,
  input  logic [1:0]                              lf_socket,
  input  logic [9:0]                              lf_tag,
  input  logic [SLICE_LINE_BITS-1:0]              lf_line,

  // fills and evict acks from the remote link, by opcode bits 1:0
  input  logic                                    rl_valid,
  input  logic [1:0]                              rl_opcode,
  input  logic [9:0]                              rl_tag,
  input  logic [SLICE_LINE_BITS-1:0]              rl_line,

  // line checks through the read ports
  output logic [ENTRIES-1:0]                      rl_select,
  input  logic [SLICE_LINE_BITS-1:0]              rl_entry_line,
  output logic                                    lf_check_next,
  output logic [ENTRIES-1:0]                      lf_check_select,
  input  logic [SLICE_LINE_BITS-1:0]              lf_entry_line,

  // table writes, for the line checks
  input  logic [ENTRIES-1:0]                      entry_written,
  input  logic [ENTRIES-1:0]                      entry_first,
  input  logic [3:0][LINE_SET_BITS-1:0]           write_set,
  input  logic [3:0][LINE_TAG_BITS-1:0]           write_tag0,
  input  logic [3:0][LINE_TAG_BITS-1:0]           write_tag1,

  // entry state
  input  logic [ENTRIES-1:0]                      waits_fill,
  input  logic [ENTRIES-1:0]                      waits_evict_ack,
  input  logic [ENTRIES-1:0]                      waits_inv_ack,
  input  logic [ENTRIES-1:0][1:0]                 inv_socket,

  // accepted responses
  output logic [ENTRIES-1:0]                      fill_offer,
  output logic [ENTRIES-1:0]                      fill_accept,
  output logic                                    fill_exclusive,
  output logic [ENTRIES-1:0]                      evict_ack_accept,
  output logic [ENTRIES-1:0]                      inv_ack_accept,
  output logic                                    rl_unexpected,
  output logic                                    lf_unexpected
);

  logic                       lf_valid_q;
  logic [1:0]                 lf_socket_q;
  logic [SLICE_LINE_BITS-1:0] lf_line_q;
  logic [ENTRIES-1:0]         lf_select;
  logic                       lf_check;
  logic [1:0]                 lf_check_socket;
  logic [SLICE_LINE_BITS-1:0] lf_check_line;
  logic                       rl_valid_q;
  logic                       rl_fill_q;
  logic                       rl_evict_ack_q;
  logic                       rl_exclusive_q;
  logic [SLICE_LINE_BITS-1:0] rl_line_q;

  logic                       rl_take;
  logic [ENTRIES-1:0]         rl_take_select;
  logic                       rl_take_fill;
  logic                       rl_take_evict_ack;
  logic                       rl_take_exclusive;
  logic                       rl_same;
  logic                       lf_take;
  logic [ENTRIES-1:0]         lf_take_select;
  logic [1:0]                 lf_take_socket;
  logic                       lf_same;
  logic                       rl_line_ok;
  logic                       lf_line_ok;
  logic [ENTRIES-1:0]         lf_socket_ok;
  logic                       rl_ok;
  logic                       lf_ok;

  // input registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lf_valid_q <= 1'b0;
      rl_valid_q <= 1'b0;
    end else begin
      lf_valid_q <= lf_valid;
      rl_valid_q <= rl_valid;
    end
  end

  // The ingress ports have already checked opcode and slice. A tag at or above the table depth selects no entry.
  always_ff @(posedge clk) begin
    lf_socket_q <= lf_socket;
    lf_line_q <= lf_line;
    rl_fill_q <= rl_opcode[1];
    rl_evict_ack_q <= ~rl_opcode[1];
    rl_exclusive_q <= rl_opcode[0];
    rl_line_q <= rl_line;
    for (int i = 0; i < ENTRIES; i++) begin
      lf_select[i] <= lf_tag == 10'(i);
      rl_select[i] <= rl_tag == 10'(i);
    end
  end

  // INV_ACK check stage
  assign lf_check_next = lf_valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lf_check <= 1'b0;
      lf_check_select <= '0;
    end else begin
      lf_check <= lf_valid_q;
      lf_check_select <= lf_select & {ENTRIES{lf_valid_q}};
    end
  end

  always_ff @(posedge clk) begin
    lf_check_socket <= lf_socket_q;
    lf_check_line <= lf_line_q;
  end

  // line checks, registered
  dir_engine_line_check #(.ENTRIES(ENTRIES)) u_rl_check (
    .clk           (clk),
    .select        (rl_select),
    .entry_line    (rl_entry_line),
    .line          (rl_line_q),
    .entry_written (entry_written),
    .entry_first   (entry_first),
    .write_set     (write_set),
    .write_tag0    (write_tag0),
    .write_tag1    (write_tag1),
    .same          (rl_same)
  );

  dir_engine_line_check #(.ENTRIES(ENTRIES)) u_lf_check (
    .clk           (clk),
    .select        (lf_check_select),
    .entry_line    (lf_entry_line),
    .line          (lf_check_line),
    .entry_written (entry_written),
    .entry_first   (entry_first),
    .write_set     (write_set),
    .write_tag0    (write_tag0),
    .write_tag1    (write_tag1),
    .same          (lf_same)
  );

  // take stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rl_take <= 1'b0;
      lf_take <= 1'b0;
      rl_take_select <= '0;
      lf_take_select <= '0;
    end else begin
      rl_take <= rl_valid_q;
      lf_take <= lf_check;
      rl_take_select <= rl_select & {ENTRIES{rl_valid_q}};
      lf_take_select <= lf_check_select;
    end
  end

  always_ff @(posedge clk) begin
    rl_take_fill <= rl_fill_q;
    rl_take_evict_ack <= rl_evict_ack_q;
    rl_take_exclusive <= rl_exclusive_q;
    lf_take_socket <= lf_check_socket;
  end

  assign rl_line_ok = rl_take & rl_same;
  assign lf_line_ok = lf_take & lf_same;

  // The line compare was made in the cycle before, so the fill kind is offered to the entry with the rest. The entry
  // keeps the kind only while it waits for its fill, and a later accepted fill writes it again.
  assign fill_offer = rl_take_select & waits_fill & {ENTRIES{rl_take_fill}};

  // remote link: fills and evict acks
  assign fill_accept = fill_offer & {ENTRIES{rl_line_ok}};
  assign evict_ack_accept = rl_take_select & waits_evict_ack & {ENTRIES{rl_take_evict_ack & rl_line_ok}};
  assign fill_exclusive = rl_take_exclusive;
  assign rl_ok = |(fill_accept | evict_ack_accept);
  assign rl_unexpected = rl_take & ~rl_ok;

  // local fabric: invalidate acks from the socket that was back-invalidated
  for (genvar i = 0; i < ENTRIES; i++) begin : g_socket
    assign lf_socket_ok[i] = inv_socket[i] == lf_take_socket;
  end

  assign inv_ack_accept = lf_take_select & waits_inv_ack & lf_socket_ok & {ENTRIES{lf_line_ok}};
  assign lf_ok = |inv_ack_accept;
  assign lf_unexpected = lf_take & ~lf_ok;

endmodule
