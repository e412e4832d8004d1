// Proxy sequencer of one table entry. A bank command starts the sequence: back-invalidates one at a time in ascending
// socket order, each waiting for its INV_ACK, then the link request, and the replay once the response is in. A merged
// snoop adds sockets to invalidate and its own SNP_ACK ahead of the link request. A deferred snoop adds a second replay,
// which becomes due once the fill's replay has been granted. The entry holds only state; the output channels read its
// fields after they have picked it, and form the messages there.
module dir_engine_entry
  import dir_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,

  // table
  input  logic                       retire,

  // bank command
  input  logic                       command_init,
  input  logic                       command_victim,
  input  logic                       command_merge,
  input  logic                       command_defer,
  input  logic [3:0]                 command_opcode,
  input  logic [5:0]                 command_node,
  input  logic [1:0]                 command_socket,
  input  logic [9:0]                 command_tag,
  input  logic [2:0]                 command_aux,
  input  logic [3:0]                 command_inv_mask,
  input  logic [3:0]                 command_victim_mask,

  // responses
  input  logic                       fill_offer,
  input  logic                       fill_accept,
  input  logic                       fill_exclusive,
  input  logic                       evict_ack_accept,
  input  logic                       inv_ack_accept,

  // grants of the output channels
  input  logic                       inv_grant,
  input  logic                       link_grant,
  input  logic                       ack_grant,
  input  logic                       replay_issue,

  // checks of responses and commands
  output logic                       waits_fill,
  output logic                       waits_evict_ack,
  output logic                       waits_inv_ack,
  output logic [1:0]                 inv_socket,
  output logic                       merge_live,
  output logic                       snoop_free,
  output logic                       defer_ready,
  output logic                       is_snoop,

  // channel requests
  output logic                       inv_request,
  output logic                       link_request,
  output logic                       ack_request,
  output logic                       replay_wanted,

  // fields read by the channels
  output logic [1:0]                 role,
  output logic                       flag,
  output logic [5:0]                 node,
  output logic [1:0]                 socket,
  output logic [9:0]                 tag,
  output logic [5:0]                 snoop_node,
  output logic [9:0]                 snoop_tag,
  output logic                       snoop_shared,
  output logic                       exclusive,
  output logic                       defer_replayed
);

  // sequence state
  logic       seen;
  logic [3:0] inv_mask;
  logic       inv_out;
  logic       link_todo;
  logic       response_wait;
  logic       response_done;
  logic       ack_todo;
  logic       defer;
  logic       replayed;

  logic       seen_d;
  logic [3:0] inv_mask_d;
  logic       inv_out_d;
  logic [1:0] inv_socket_d;
  logic       link_todo_d;
  logic       response_wait_d;
  logic       response_done_d;
  logic       exclusive_d;
  logic       ack_todo_d;
  logic       defer_d;
  logic       replayed_d;
  logic       defer_replayed_d;

  // requester, written by the starting command
  logic [1:0] role_new;
  logic [1:0] role_d;
  logic       wanted_d;
  logic       flag_new;

  logic [3:0] lowest;
  logic [1:0] lowest_socket;
  logic       quiet;

  // next back-invalidate
  assign lowest = inv_mask & ~(inv_mask - 4'd1);
  assign lowest_socket = {lowest[3] | lowest[2], lowest[3] | lowest[1]};
  assign quiet = (inv_mask == 4'd0) & ~inv_out;

  // starting command
  always_comb begin
    role_new = ROLE_READ;
    flag_new = command_aux[0];
    if (command_victim) begin
      role_new = ROLE_VICTIM;
      flag_new = command_aux[1];
    end else if (command_opcode == CMD_LOCAL_EVICT) begin
      role_new = ROLE_LOCAL;
      flag_new = command_aux[1];
    end else if (command_opcode == CMD_SNOOP) begin
      role_new = ROLE_SNOOP;
    end
  end

  // sequence
  always_comb begin
    seen_d = seen;
    inv_mask_d = inv_mask;
    inv_out_d = inv_out;
    inv_socket_d = inv_socket;
    link_todo_d = link_todo;
    response_wait_d = response_wait;
    response_done_d = response_done;
    exclusive_d = exclusive;
    ack_todo_d = ack_todo;
    defer_d = defer;
    replayed_d = replayed;
    defer_replayed_d = defer_replayed;

    if (command_init) begin
      seen_d = 1'b1;
      inv_mask_d = '0;
      if (command_victim) begin
        inv_mask_d = command_victim_mask;
      end else if (command_opcode != CMD_LOCAL_EVICT) begin
        inv_mask_d = command_inv_mask;
      end
      inv_out_d = 1'b0;
      link_todo_d = command_victim | (command_opcode != CMD_SNOOP);
      response_wait_d = 1'b0;
      response_done_d = 1'b0;
      ack_todo_d = 1'b0;
      defer_d = 1'b0;
      replayed_d = 1'b0;
      defer_replayed_d = 1'b0;
    end

    if (inv_grant) begin
      inv_mask_d = inv_mask_d & ~lowest;
      inv_out_d = 1'b1;
      inv_socket_d = lowest_socket;
    end

    if (inv_ack_accept) begin
      inv_out_d = 1'b0;
    end

    if (command_merge) begin
      inv_mask_d = inv_mask_d | command_inv_mask;
      ack_todo_d = 1'b1;
    end

    if (ack_grant) begin
      ack_todo_d = 1'b0;
    end

    if (command_defer) begin
      defer_d = 1'b1;
    end

    if (link_grant) begin
      link_todo_d = 1'b0;
      response_wait_d = 1'b1;
    end

    if (fill_accept | evict_ack_accept) begin
      response_wait_d = 1'b0;
      response_done_d = 1'b1;
    end

    if (fill_offer) begin
      exclusive_d = fill_exclusive;
    end

    if (replay_issue & replayed) begin
      defer_replayed_d = 1'b1;
    end

    if (replay_issue) begin
      replayed_d = 1'b1;
    end

    if (retire) begin
      seen_d = 1'b0;
      inv_mask_d = '0;
      inv_out_d = 1'b0;
      link_todo_d = 1'b0;
      response_wait_d = 1'b0;
      response_done_d = 1'b0;
      ack_todo_d = 1'b0;
      defer_d = 1'b0;
      replayed_d = 1'b0;
      defer_replayed_d = 1'b0;
    end
  end

  // Replay readiness is registered from the next state, so that the replay choice starts from a flop.
  assign role_d = command_init ? role_new : role;

  always_comb begin
    wanted_d = 1'b0;
    if (seen_d & (inv_mask_d == 4'd0) & ~inv_out_d & ~ack_todo_d) begin
      case (role_d)
        ROLE_READ:   wanted_d = response_done_d & (~replayed_d | (defer_d & ~defer_replayed_d));
        ROLE_SNOOP:  wanted_d = ~replayed_d;
        default:     wanted_d = response_done_d & ~replayed_d;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      replay_wanted <= 1'b0;
      seen <= 1'b0;
      inv_mask <= '0;
      inv_out <= 1'b0;
      inv_socket <= '0;
      link_todo <= 1'b0;
      response_wait <= 1'b0;
      response_done <= 1'b0;
      exclusive <= 1'b0;
      ack_todo <= 1'b0;
      defer <= 1'b0;
      replayed <= 1'b0;
      defer_replayed <= 1'b0;
    end else begin
      replay_wanted <= wanted_d;
      seen <= seen_d;
      inv_mask <= inv_mask_d;
      inv_out <= inv_out_d;
      inv_socket <= inv_socket_d;
      link_todo <= link_todo_d;
      response_wait <= response_wait_d;
      response_done <= response_done_d;
      exclusive <= exclusive_d;
      ack_todo <= ack_todo_d;
      defer <= defer_d;
      replayed <= replayed_d;
      defer_replayed <= defer_replayed_d;
    end
  end

  // requester and snoop fields
  always_ff @(posedge clk) begin
    if (command_init) begin
      role <= role_new;
      flag <= flag_new;
      node <= command_node;
      socket <= command_socket;
      tag <= command_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (command_merge | command_defer) begin
      snoop_node <= command_node;
      snoop_tag <= command_tag;
      snoop_shared <= command_aux[2];
    end
  end

  // response and command checks
  assign waits_fill = seen & (role == ROLE_READ) & response_wait;
  assign waits_evict_ack = seen & ((role == ROLE_VICTIM) | (role == ROLE_LOCAL)) & response_wait;
  assign waits_inv_ack = seen & inv_out;
  assign merge_live = seen & ~replayed;
  assign snoop_free = ~ack_todo & ~defer;
  assign defer_ready = seen & (role == ROLE_READ) & response_done & ~defer;
  assign is_snoop = role == ROLE_SNOOP;

  // The channels form a message on the cycle after its grant, from the state that the grant left. So the
  // back-invalidate names the socket already recorded as invalidated, and the replay tells a deferred snoop from
  // its fill by the flag that the snoop's own replay sets.
  assign inv_request = seen & (inv_mask != 4'd0) & ~inv_out;
  assign link_request = seen & link_todo & quiet & ~ack_todo;
  assign ack_request = seen & ack_todo & quiet;

endmodule
