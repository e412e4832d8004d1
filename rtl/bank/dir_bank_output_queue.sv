// Output queue, in lookup order for all sinks. The output register (rsp_*) is
// loaded from the head entry, or straight from the update stage when the queue
// is empty, whenever the message's sink has a credit from the crossbar. A
// command that can cause back-invalidates also waits for every local fabric
// credit to be back, so that it cannot overtake an older forward or grant. The
// queue also counts the slots that issued lookups may still claim, so that the
// issue stage never starts a lookup whose message would find the queue full.
module dir_bank_output_queue
  import dir_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_mode,

  // issue stage
  input  logic                issue,
  output logic                room,

  // update stage and B4
  input  logic                lookup_valid,
  input  logic                message_valid,
  input  logic [2:0]          message_to,
  input  logic [1:0]          message_sink,
  input  logic                message_back_invalidate,
  input  logic [CMD_BITS-1:0] message,
  input  logic                update_valid,

  // crossbar
  output logic                rsp_valid,
  output logic [1:0]          rsp_sink,
  output logic [CMD_BITS-1:0] rsp_msg,
  input  logic                rsp_lf_credit,
  input  logic                rsp_rl_credit,
  input  logic                rsp_prx_credit
);

  localparam int DEPTH        = 8;
  localparam int POINTER_BITS = 3;
  // credits of the local fabric, remote link and proxy sinks
  localparam logic [8:0] SINK_CREDITS = {3'd2, 3'd4, 3'd4};

  typedef struct packed {
    logic [1:0]          sink;
    logic                back_invalidate;
    logic [CMD_BITS-1:0] msg;
  } entry_t;

  entry_t                  incoming;
  entry_t [DEPTH-1:0]      entries;
  entry_t                  head_entry;
  logic [DEPTH-1:0]        entry_clk;
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [3:0]              count;
  logic                    pushed;
  logic [2:0]              spent_last;
  logic [POINTER_BITS-1:0] tail_now;
  logic [3:0]              count_now;
  logic [2:0][2:0]         credits;
  logic [2:0][2:0]         credits_now;
  logic                    stored;
  logic                    head_ready;
  logic                    pass;
  logic [2:0]              available;
  logic                    proxy_clear;
  logic [2:0]              pass_to;
  logic                    push;
  logic                    pop;
  logic [2:0]              spent;
  logic [2:0]              credit_in;
  logic [3:0]              slots;
  logic                    returned_lookup;
  logic                    output_clk;

  assign incoming.sink            = message_sink;
  assign incoming.back_invalidate = message_back_invalidate;
  assign incoming.msg             = message;

  // credit input registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_in <= 3'b000;
    end else begin
      credit_in <= {rsp_prx_credit, rsp_rl_credit, rsp_lf_credit};
    end
  end

  // The push of the update stage's message and the credits it spends are known
  // late in the cycle, so they are registered and applied on the next edge. The
  // tail, count and credits are read through them meanwhile.
  assign tail_now  = pushed ? tail + 3'd1 : tail;
  assign count_now = count + {3'd0, pushed};

  // A credit from the crossbar counts in the cycle after it arrives, so that
  // the loop through the merge register takes four cycles.
  for (genvar s = 0; s < 3; s++) begin : g_credit_now
    assign credits_now[s] = credits[s] - {2'b00, spent_last[s]} + {2'b00, credit_in[s]};
  end

  // entries
  // The tail entry is written for every lookup in the update stage, and kept
  // only when the message does not pass straight to the output register.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    entry_t held;

    dir_clock_gate u_gate (
      .clk         (clk),
      .enable      (lookup_valid && tail_now == POINTER_BITS'(i)),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      held <= incoming;
    end

    assign entries[i] = held;
  end

  assign stored     = count_now != 4'd0;
  assign head_entry = entries[head];

  // sink readiness
  function automatic logic ready(input logic [1:0] sink, input logic back_invalidate,
                                 input logic [2:0][2:0] credit_state);
    logic result;
    unique case (sink)
      SINK_LF:  result = credit_state[0] != 3'd0;
      SINK_RL:  result = credit_state[1] != 3'd0;
      SINK_PRX: result = credit_state[2] != 3'd0
                      && (!back_invalidate || credit_state[0] == SINK_CREDITS[2:0]);
      default:  result = 1'b0;
    endcase
    return result;
  endfunction

  assign head_ready = ready(head_entry.sink, head_entry.back_invalidate, credits_now);
  assign pop        = stored && head_ready;

  // The update stage's message comes with one valid per sink, so that its
  // credit check is an AND-OR with the credit state.
  for (genvar s = 0; s < 3; s++) begin : g_available
    assign available[s] = credits_now[s] != 3'd0;
  end

  assign proxy_clear = !message_back_invalidate || credits_now[0] == SINK_CREDITS[2:0];
  assign pass_to     = message_to & available & {proxy_clear, 2'b11} & {3{!stored}};
  assign pass        = |pass_to;
  assign push        = message_valid && !pass;

  for (genvar s = 0; s < 3; s++) begin : g_spent
    assign spent[s] = (pop && head_entry.sink == 2'(s)) || pass_to[s];
  end

  // pointers and credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pushed     <= 1'b0;
      spent_last <= 3'b000;
      head       <= '0;
      tail       <= '0;
      count      <= '0;
    end else begin
      pushed     <= push;
      spent_last <= spent;
      head       <= pop ? head + 3'd1 : head;
      tail       <= tail_now;
      count      <= count_now - {3'd0, pop};
    end
  end

  // none until the crossbar returns them after reset
  for (genvar s = 0; s < 3; s++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credits[s] <= 3'd0;
      end else begin
        credits[s] <= credits_now[s];
      end
    end
  end

  // Slots: each issued lookup holds one until its message leaves the queue, or
  // until the edge after its update when it left no message in the queue.
  assign returned_lookup = update_valid && !pushed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slots <= 4'(DEPTH);
    end else begin
      slots <= slots - {3'd0, issue} + {3'd0, returned_lookup} + {3'd0, pop};
    end
  end

  assign room = slots != 4'd0;

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= stored ? head_ready : pass;
    end
  end

  dir_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stored || lookup_valid),
    .test_enable (scan_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rsp_sink <= stored ? head_entry.sink : message_sink;
    rsp_msg  <= stored ? head_entry.msg : message;
  end

endmodule
