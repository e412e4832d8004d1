// Responses from the ingress ports, always accepted. Each is registered at the input and checked against the entry
// that its tag names (edge 2), and the entry takes it on the next edge (edge 3), which is also when a fill sets the
// mark. A response that its entry does not wait for is dropped and counted.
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
  logic [3:0]                 lf_opcode;
  logic [1:0]                 lf_socket_q;
  logic [9:0]                 lf_tag;
  logic [LOCAL_ADDR_BITS+1:0] lf_addr;
  logic                       rl_valid_q;
  logic [3:0]                 rl_opcode;
  logic [9:0]                 rl_tag;
  logic [LOCAL_ADDR_BITS+1:0] rl_addr;

  logic [ENTRIES-1:0]         rl_select;
  logic [ENTRIES-1:0]         lf_select;
  logic [LOCAL_ADDR_BITS+1:0] rl_line;
  logic [LOCAL_ADDR_BITS+1:0] lf_line;
  logic                       rl_waits_fill;
  logic                       rl_waits_evict_ack;
  logic                       lf_waits;
  logic [1:0]                 lf_socket;
  logic                       rl_is_fill;
  logic                       rl_is_evict_ack;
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

  // Node and slice are not compared: the ingress port has already checked the slice.
  always_ff @(posedge clk) begin
    lf_opcode <= lf_msg[OPCODE_LSB+:4];
    lf_socket_q <= lf_msg[SOCKET_LSB+:2];
    lf_tag <= lf_msg[TAG_LSB+:10];
    lf_addr <= lf_msg[ADDR_LSB+LINE_BANK_LSB+:LOCAL_ADDR_BITS+2];
    rl_opcode <= rl_msg[OPCODE_LSB+:4];
    rl_tag <= rl_msg[TAG_LSB+:10];
    rl_addr <= rl_msg[ADDR_LSB+LINE_BANK_LSB+:LOCAL_ADDR_BITS+2];
  end

  // entries named by the tags, none for a tag at or above the table depth
  assign rl_touch_index = rl_tag[INDEX_BITS-1:0];
  assign lf_touch_index = lf_tag[INDEX_BITS-1:0];

  always_comb begin
    rl_line = '0;
    lf_line = '0;
    rl_waits_fill = 1'b0;
    rl_waits_evict_ack = 1'b0;
    lf_waits = 1'b0;
    lf_socket = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      rl_select[i] = (rl_tag == 10'(i));
      lf_select[i] = (lf_tag == 10'(i));
      rl_line = rl_line | ({entry_addr[i], entry_bank[i]} & {(LOCAL_ADDR_BITS+2){rl_select[i]}});
      lf_line = lf_line | ({entry_addr[i], entry_bank[i]} & {(LOCAL_ADDR_BITS+2){lf_select[i]}});
      rl_waits_fill = rl_waits_fill | (waits_fill[i] & rl_select[i]);
      rl_waits_evict_ack = rl_waits_evict_ack | (waits_evict_ack[i] & rl_select[i]);
      lf_waits = lf_waits | (waits_inv_ack[i] & lf_select[i]);
      lf_socket = lf_socket | (inv_socket[i] & {2{lf_select[i]}});
    end
  end

  // remote link: fills and evict acks
  assign rl_is_fill = (rl_opcode == OP_FILL_SHD) | (rl_opcode == OP_FILL_EXC);
  assign rl_is_evict_ack = rl_opcode == OP_EVICT_ACK;
  assign rl_ok = rl_valid_q & (rl_line == rl_addr) &
                 ((rl_is_fill & rl_waits_fill) | (rl_is_evict_ack & rl_waits_evict_ack));

  assign fill_accept = rl_select & {ENTRIES{rl_ok & rl_is_fill}};
  assign evict_ack_accept = rl_select & {ENTRIES{rl_ok & rl_is_evict_ack}};
  assign fill_exclusive = rl_opcode == OP_FILL_EXC;
  assign rl_touch_valid = rl_ok;
  assign rl_unexpected = rl_valid_q & ~rl_ok;

  // local fabric: invalidate acks from the socket that was back-invalidated
  assign lf_ok = lf_valid_q & (lf_opcode == OP_INV_ACK) & lf_waits &
                 (lf_socket == lf_socket_q) &
                 (lf_line == lf_addr);

  assign inv_ack_accept = lf_select & {ENTRIES{lf_ok}};
  assign lf_touch_valid = lf_ok;
  assign lf_unexpected = lf_valid_q & ~lf_ok;

endmodule
