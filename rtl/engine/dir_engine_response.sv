// Responses from the ingress ports, always accepted. Each is registered at the input (edge 2) together with the
// one-hot entry that its tag names, checked against that entry, and taken by the entry on the next edge (edge 3),
// which is also when a fill sets the mark. A response that its entry does not wait for is dropped and counted.
module dir_engine_response
  import dir_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                                    clk,
  input  logic                                    reset_n,
  input  logic                                    lf_valid,
  input  logic [MSG_BITS-1:0]                     lf_msg,
  input  logic                                    rl_valid,
  input  logic [MSG_BITS-1:0]                     rl_msg,

  // entry state
  input  logic [ENTRIES-1:0][1:0]                 entry_bank,
  input  logic [ENTRIES-1:0][LOCAL_ADDR_BITS-1:0] entry_addr,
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
  output logic                                    rl_touch_valid,
  output logic [INDEX_BITS-1:0]                   rl_touch_index,
  output logic                                    lf_touch_valid,
  output logic [INDEX_BITS-1:0]                   lf_touch_index,
  output logic                                    rl_unexpected,
  output logic                                    lf_unexpected
);

  logic                       lf_valid_q;
  logic                       lf_inv_ack_q;
  logic [1:0]                 lf_socket_q;
  logic [INDEX_BITS-1:0]      lf_index_q;
  logic [LOCAL_ADDR_BITS+1:0] lf_addr;
  logic [ENTRIES-1:0]         lf_select;
  logic                       rl_valid_q;
  logic                       rl_fill_q;
  logic                       rl_evict_ack_q;
  logic                       rl_exclusive_q;
  logic [INDEX_BITS-1:0]      rl_index_q;
  logic [LOCAL_ADDR_BITS+1:0] rl_addr;
  logic [ENTRIES-1:0]         rl_select;

  logic [LOCAL_ADDR_BITS+1:0] rl_line;
  logic                       rl_line_ok;
  logic [LOCAL_ADDR_BITS+1:0] lf_line;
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

  // Node and slice are not compared: the ingress port has already checked the slice. A tag at or above the table
  // depth selects no entry.
  always_ff @(posedge clk) begin
    lf_inv_ack_q <= lf_msg[OPCODE_LSB+:4] == OP_INV_ACK;
    lf_socket_q <= lf_msg[SOCKET_LSB+:2];
    lf_index_q <= lf_msg[TAG_LSB+:INDEX_BITS];
    lf_addr <= lf_msg[ADDR_LSB+LINE_BANK_LSB+:LOCAL_ADDR_BITS+2];
    rl_fill_q <= (rl_msg[OPCODE_LSB+:4] == OP_FILL_SHD) | (rl_msg[OPCODE_LSB+:4] == OP_FILL_EXC);
    rl_evict_ack_q <= rl_msg[OPCODE_LSB+:4] == OP_EVICT_ACK;
    rl_exclusive_q <= rl_msg[OPCODE_LSB+:4] == OP_FILL_EXC;
    rl_index_q <= rl_msg[TAG_LSB+:INDEX_BITS];
    rl_addr <= rl_msg[ADDR_LSB+LINE_BANK_LSB+:LOCAL_ADDR_BITS+2];
    for (int i = 0; i < ENTRIES; i++) begin
      lf_select[i] <= lf_msg[TAG_LSB+:10] == 10'(i);
      rl_select[i] <= rl_msg[TAG_LSB+:10] == 10'(i);
    end
  end

  // lines of the named entries
  always_comb begin
    rl_line = '0;
    lf_line = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      rl_line = rl_line | ({entry_addr[i], entry_bank[i]} & {(LOCAL_ADDR_BITS+2){rl_select[i]}});
      lf_line = lf_line | ({entry_addr[i], entry_bank[i]} & {(LOCAL_ADDR_BITS+2){lf_select[i]}});
    end
  end

  assign rl_line_ok = rl_valid_q & (rl_line == rl_addr);
  assign lf_line_ok = lf_valid_q & lf_inv_ack_q & (lf_line == lf_addr);

  // The line compare is the late signal, so the fill kind is offered to the entry without it. The entry keeps the
  // kind only while it waits for its fill, and a later accepted fill writes it again.
  assign fill_offer = rl_select & waits_fill & {ENTRIES{rl_fill_q}};

  // remote link: fills and evict acks
  assign fill_accept = fill_offer & {ENTRIES{rl_line_ok}};
  assign evict_ack_accept = rl_select & waits_evict_ack & {ENTRIES{rl_evict_ack_q & rl_line_ok}};
  assign fill_exclusive = rl_exclusive_q;
  assign rl_ok = |(fill_accept | evict_ack_accept);
  assign rl_touch_valid = rl_ok;
  assign rl_touch_index = rl_index_q;
  assign rl_unexpected = rl_valid_q & ~rl_ok;

  // local fabric: invalidate acks from the socket that was back-invalidated
  for (genvar i = 0; i < ENTRIES; i++) begin : g_socket
    assign lf_socket_ok[i] = inv_socket[i] == lf_socket_q;
  end

  assign inv_ack_accept = lf_select & waits_inv_ack & lf_socket_ok & {ENTRIES{lf_line_ok}};
  assign lf_ok = |inv_ack_accept;
  assign lf_touch_valid = lf_ok;
  assign lf_touch_index = lf_index_q;
  assign lf_unexpected = lf_valid_q & ~lf_ok;

endmodule
