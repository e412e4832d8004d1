// Bank commands. The command is registered at the input and again for the check cycle, in which a merge or deferral
// reads its entry's line through the remote channel's read port and registers the comparison. Every command is applied
// in the cycle after that and taken by its entries on the edge that ends it. The remote channel is held off the port
// in the cycle before the read. A merge whose entry no longer holds the line (its replay has already been sent, or the
// entry was retired) is answered from the command's own fields, which wait in the late answer queue until the remote
// channel sends them. A merge or deferral that the entry cannot take, or a late merge that finds the queue full, is
// dropped and counted.
module dir_engine_command
  import dir_pkg::*;
#(
  parameter int ENTRIES      = 32,
  parameter int LATE_ANSWERS = 8
) (
  input  logic                                    clk,
  input  logic                                    reset_n,

  // command fields
  input  logic                                    command_valid,
  input  logic [3:0]                              command_opcode,
  input  logic [5:0]                              command_node,
  input  logic [1:0]                              command_socket,
  input  logic [9:0]                              command_tag,
  input  logic [SLICE_LINE_BITS-1:0]              command_line,
  input  logic [2:0]                              command_aux,
  input  logic [INDEX_BITS-1:0]                   command_entry_a,
  input  logic [INDEX_BITS-1:0]                   command_entry_b,
  input  logic [3:0]                              command_inv_mask,
  input  logic [3:0]                              command_victim_mask,

  // line check through the remote channel's read port
  output logic                                    check_next,
  output logic [ENTRIES-1:0]                      check_select,
  input  logic [SLICE_LINE_BITS-1:0]              check_line,

  // table writes, for the line check
  input  logic [ENTRIES-1:0]                      entry_written,
  input  logic [ENTRIES-1:0]                      entry_first,
  input  logic [3:0][LINE_SET_BITS-1:0]           write_set,
  input  logic [3:0][LINE_TAG_BITS-1:0]           write_tag0,
  input  logic [3:0][LINE_TAG_BITS-1:0]           write_tag1,

  // entry state
  input  logic [ENTRIES-1:0]                      entry_valid,
  input  logic [ENTRIES-1:0]                      merge_live,
  input  logic [ENTRIES-1:0]                      snoop_free,
  input  logic [ENTRIES-1:0]                      defer_ready,
  input  logic [ENTRIES-1:0]                      is_snoop,

  // entry writes
  output logic [ENTRIES-1:0]                      init,
  output logic [ENTRIES-1:0]                      init_victim,
  output logic [ENTRIES-1:0]                      merge,
  output logic [ENTRIES-1:0]                      defer,
  output logic [3:0]                              opcode,
  output logic [5:0]                              node,
  output logic [1:0]                              socket,
  output logic [9:0]                              tag,
  output logic [2:0]                              aux,
  output logic [3:0]                              inv_mask,
  output logic [3:0]                              victim_mask,

  // answers to merges that came too late, the oldest first
  output logic                                    direct_ack_request,
  output logic [5:0]                              direct_ack_node,
  output logic [9:0]                              direct_ack_tag,
  output logic [SLICE_LINE_BITS-1:0]              direct_ack_line,
  input  logic                                    direct_ack_sent,

  // dropped commands
  output logic                                    unexpected
);

  logic                       valid_q;
  logic [3:0]                 opcode_q;
  logic [5:0]                 node_q;
  logic [1:0]                 socket_q;
  logic [9:0]                 tag_q;
  logic [SLICE_LINE_BITS-1:0] line_q;
  logic [2:0]                 aux_q;
  logic [INDEX_BITS-1:0]      entry_a_q;
  logic [INDEX_BITS-1:0]      entry_b_q;
  logic [3:0]                 inv_mask_q;
  logic [3:0]                 victim_mask_q;

  logic                       valid_c;
  logic [3:0]                 opcode_c;
  logic [5:0]                 node_c;
  logic [1:0]                 socket_c;
  logic [9:0]                 tag_c;
  logic [SLICE_LINE_BITS-1:0] line_c;
  logic [2:0]                 aux_c;
  logic [INDEX_BITS-1:0]      entry_a_c;
  logic [INDEX_BITS-1:0]      entry_b_c;
  logic [3:0]                 inv_mask_c;
  logic [3:0]                 victim_mask_c;

  logic                       valid_apply;
  logic                       same;
  logic [INDEX_BITS-1:0]      entry_b;
  logic [ENTRIES-1:0]         select_a;
  logic [ENTRIES-1:0]         select_b;
  logic [SLICE_LINE_BITS-1:0] line_command;
  logic                       held_live;
  logic                       snoop_a;
  logic                       starts;
  logic                       is_merge;
  logic                       is_defer;
  logic                       merge_in;
  logic                       merge_late;
  logic                       defer_in;
  logic                       direct_take;

  localparam int LATE_BITS = LATE_ANSWERS > 1 ? $clog2(LATE_ANSWERS) : 1;
  localparam int ANSWER_BITS = 16 + SLICE_LINE_BITS;

  logic [LATE_BITS:0]                       late_count;
  logic [LATE_BITS-1:0]                     late_write;
  logic [LATE_BITS-1:0]                     late_read;
  logic                                     late_full;
  logic [LATE_ANSWERS-1:0][ANSWER_BITS-1:0] late_answer;
  logic [LATE_ANSWERS-1:0]                  late_read_select;
  logic [ANSWER_BITS-1:0]                   late_head;

  // input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    opcode_q <= command_opcode;
    node_q <= command_node;
    socket_q <= command_socket;
    tag_q <= command_tag;
    line_q <= command_line;
    aux_q <= command_aux;
    entry_a_q <= command_entry_a;
    entry_b_q <= command_entry_b;
    inv_mask_q <= command_inv_mask;
    victim_mask_q <= command_victim_mask;
  end

  // merges and deferrals read their entry's line in the apply cycle
  assign check_next = valid_q & ((opcode_q == CMD_MERGE) | (opcode_q == CMD_DEFER));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_c <= 1'b0;
      check_select <= '0;
    end else begin
      valid_c <= valid_q;
      for (int i = 0; i < ENTRIES; i++) begin
        check_select[i] <= check_next & (entry_a_q == INDEX_BITS'(i));
      end
    end
  end

  // fields for the check cycle
  always_ff @(posedge clk) begin
    opcode_c <= opcode_q;
    node_c <= node_q;
    socket_c <= socket_q;
    tag_c <= tag_q;
    aux_c <= aux_q;
    line_c <= line_q;
    entry_a_c <= entry_a_q;
    entry_b_c <= entry_b_q;
    inv_mask_c <= inv_mask_q;
    victim_mask_c <= victim_mask_q;
  end

  // line check, registered for the apply cycle
  dir_engine_line_check #(.ENTRIES(ENTRIES)) u_line_check (
    .clk           (clk),
    .select        (check_select),
    .entry_line    (check_line),
    .line          (line_c),
    .entry_written (entry_written),
    .entry_first   (entry_first),
    .write_set     (write_set),
    .write_tag0    (write_tag0),
    .write_tag1    (write_tag1),
    .same          (same)
  );

  // fields and entry A's one-hot select for the apply cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_apply <= 1'b0;
    end else begin
      valid_apply <= valid_c;
    end
  end

  always_ff @(posedge clk) begin
    opcode <= opcode_c;
    node <= node_c;
    socket <= socket_c;
    tag <= tag_c;
    aux <= aux_c;
    line_command <= line_c;
    entry_b <= entry_b_c;
    inv_mask <= inv_mask_c;
    victim_mask <= victim_mask_c;
    for (int i = 0; i < ENTRIES; i++) begin
      select_a[i] <= entry_a_c == INDEX_BITS'(i);
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      select_b[i] = entry_b == INDEX_BITS'(i);
    end
  end

  // decisions
  // Each entry decides a merge or deferral from its own state, so no multiplexer lies between the entry state and
  // the entry's write. The selected entry's state is collected only for the late answer queue and the error count.
  assign starts = valid_apply & ((opcode == CMD_READ) | (opcode == CMD_READ_EVICT) | (opcode == CMD_LOCAL_EVICT) |
                                 (opcode == CMD_SNOOP));
  assign is_merge = valid_apply & (opcode == CMD_MERGE);
  assign is_defer = valid_apply & (opcode == CMD_DEFER);

  for (genvar i = 0; i < ENTRIES; i++) begin : g_decide
    assign merge[i] = select_a[i] & is_merge & same & entry_valid[i] & merge_live[i] & snoop_free[i];
    assign defer[i] = select_a[i] & is_defer & same & entry_valid[i] & defer_ready[i] & snoop_free[i];
  end

  assign held_live = same & (|(select_a & entry_valid & merge_live));
  assign snoop_a = |(select_a & is_snoop);
  assign merge_in = |merge;
  assign defer_in = |defer;
  assign merge_late = ~held_live;
  assign direct_take = is_merge & merge_late & ~late_full;

  // A merge into a snoop entry is a protocol error of the home. It is counted and answered all the same.
  assign unexpected = (is_merge & ~merge_in & ~direct_take) | (merge_in & snoop_a) | (is_defer & ~defer_in);

  // entry writes
  assign init = select_a & {ENTRIES{starts}};
  assign init_victim = select_b & {ENTRIES{starts & (opcode == CMD_READ_EVICT)}};

  // late answer queue
  assign late_full = late_count == (LATE_BITS + 1)'(LATE_ANSWERS);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      late_count <= '0;
      late_write <= '0;
      late_read <= '0;
    end else begin
      late_count <= late_count + (LATE_BITS + 1)'(direct_take) - (LATE_BITS + 1)'(direct_ack_sent);
      if (direct_take) begin
        late_write <= late_write == LATE_BITS'(LATE_ANSWERS - 1) ? '0 : late_write + 1'b1;
      end
      if (direct_ack_sent) begin
        late_read <= late_read == LATE_BITS'(LATE_ANSWERS - 1) ? '0 : late_read + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < LATE_ANSWERS; i++) begin : g_late
    always_ff @(posedge clk) begin
      if (direct_take & (late_write == LATE_BITS'(i))) begin
        late_answer[i] <= {node, tag, line_command};
      end
    end

    assign late_read_select[i] = late_read == LATE_BITS'(i);
  end

  dir_engine_read #(
    .ENTRIES (LATE_ANSWERS),
    .WIDTH   (ANSWER_BITS)
  ) u_late_read (
    .select   (late_read_select),
    .fields   (late_answer),
    .selected (late_head)
  );

  assign {direct_ack_node, direct_ack_tag, direct_ack_line} = late_head;

  // The head leaves the queue on the cycle after its grant, when the channel reads it, so it asks no second time.
  assign direct_ack_request = late_count > (LATE_BITS + 1)'(direct_ack_sent);

endmodule
