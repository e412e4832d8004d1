// Request queue of one source. A message is registered at the bank's input and
// written to the tail entry on the next edge, unless the issue stage takes it
// straight from the input register because the queue is empty. A credit goes
// back to the crossbar for every message issued, and for every entry after reset.
module dir_bank_request_queue
  import dir_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_mode,

  input  logic                in_valid,
  input  logic [MSG_BITS-1:0] in_msg,
  output logic                credit,

  output logic                head_valid,
  output logic [MSG_BITS-1:0] head_msg,
  input  logic                take
);

  localparam int POINTER_BITS = 3;

  logic                                input_valid;
  logic [MSG_BITS-1:0]                 input_msg;
  logic [QUEUE_DEPTH-1:0]              entry_clk;
  logic [QUEUE_DEPTH-1:0][MSG_BITS-1:0] entries;
  logic [POINTER_BITS-1:0]             head;
  logic [POINTER_BITS-1:0]             tail;
  logic [POINTER_BITS:0]               count;
  logic                                stored;
  logic                                push;
  logic                                pop;

  // input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_msg <= in_msg;
  end

  // entries
  // The tail entry is free, so we write it whenever a message is in the input
  // register and let the tail pointer decide whether it is kept.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    dir_clock_gate u_gate (
      .clk         (clk),
      .enable      (input_valid && tail == POINTER_BITS'(i)),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk[i])
    );

    logic [MSG_BITS-1:0] held;

    always_ff @(posedge entry_clk[i]) begin
      held <= input_msg;
    end

    assign entries[i] = held;
  end

  // head and bypass
  assign stored     = count != '0;
  assign head_valid = stored || input_valid;
  assign head_msg   = stored ? entries[head] : input_msg;

  // pointers
  assign pop  = take && stored;
  assign push = input_valid && !(take && !stored);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      head  <= head + POINTER_BITS'(pop);
      tail  <= tail + POINTER_BITS'(push);
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  // credit
  // After reset the queue's depth is owed to the crossbar and paid one a cycle, like any freed entry.
  logic [3:0] owed;
  logic [3:0] owed_next;

  assign owed_next = owed + 4'(take);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owed <= 4'(QUEUE_DEPTH);
      credit <= 1'b0;
    end else begin
      owed <= owed_next - 4'(owed_next != 4'd0);
      credit <= owed_next != 4'd0;
    end
  end

endmodule
