// Responses from the ingress ports, always accepted. Each is registered at the input (edge 2) together with the
// one-hot entry that its tag names. A fill or evict ack is checked against that entry's line through its own read
// port and taken by the entry on the next edge (edge 3), which is also when a fill sets the mark. An INV_ACK is
// registered once more and read through the local channel's port, which is held off it in the cycle before, so it is
// taken on edge 4. A response that its entry does not wait for is dropped and counted.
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

  assign rl_line_ok = rl_valid_q & (rl_entry_line == rl_line_q);
  assign lf_line_ok = lf_check & (lf_entry_line == lf_check_line);

  // The line compare is the late signal, so the fill kind is offered to the entry without it. The entry keeps the
  // kind only while it waits for its fill, and a later accepted fill writes it again.
  assign fill_offer = rl_select & waits_fill & {ENTRIES{rl_fill_q}};

  // remote link: fills and evict acks
  assign fill_accept = fill_offer & {ENTRIES{rl_line_ok}};
  assign evict_ack_accept = rl_select & waits_evict_ack & {ENTRIES{rl_evict_ack_q & rl_line_ok}};
  assign fill_exclusive = rl_exclusive_q;
  assign rl_ok = |(fill_accept | evict_ack_accept);
  assign rl_unexpected = rl_valid_q & ~rl_ok;

  // local fabric: invalidate acks from the socket that was back-invalidated
  for (genvar i = 0; i < ENTRIES; i++) begin : g_socket
    assign lf_socket_ok[i] = inv_socket[i] == lf_check_socket;
  end

  assign inv_ack_accept = lf_check_select & waits_inv_ack & lf_socket_ok & {ENTRIES{lf_line_ok}};
  assign lf_ok = |inv_ack_accept;
  assign lf_unexpected = lf_check & ~lf_ok;

endmodule
