// Replay lists, one per bank, kept as linked lists through the entries in the order in which the entries became
// ready. The four sources that can make an entry ready (a link response, an INV_ACK, a bank command and a sent
// SNP_ACK) name the entry they touched. On the next cycle every touched entry that has become ready is picked, and on
// the cycle after it is appended to its bank's list, in that source order. A fill's entry that has a deferred snoop
// stays at the head after the fill's replay, so the snoop's replay is the bank's next one. One replay a cycle is
// chosen, by round robin over the banks that hold a replay credit, and its message is registered on the next edge.
module dir_engine_replay
  import dir_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic [ENTRIES-1:0]                  wanted,
  input  logic [ENTRIES-1:0]                  stays,
  input  logic [ENTRIES-1:0][1:0]             entry_bank,
  input  logic [ENTRIES-1:0][MSG_BITS-1:0]    payload,
  input  logic [MSG_BITS-1:0]                 common,
  input  logic [2:0]                          touch_valid,
  input  logic [2:0][INDEX_BITS-1:0]          touch_index,
  input  logic                                ack_touch_valid,
  input  logic [INDEX_BITS-1:0]               ack_touch_index,
  input  logic [3:0]                          credit,
  output logic [ENTRIES-1:0]                  issue,
  output logic                                valid,
  output logic [MSG_BITS-1:0]                 message
);

  logic [2:0]                         input_valid_q;
  logic [2:0][INDEX_BITS-1:0]         input_index_q;
  logic [3:0]                         touch_valid_q;
  logic [3:0][INDEX_BITS-1:0]         touch_index_q;
  logic [ENTRIES-1:0]                 fresh;
  logic [3:0]                         pick;
  logic [3:0][1:0]                    pick_bank;
  logic [ENTRIES-1:0]                 picked;

  logic [3:0]                         insert;
  logic [3:0][INDEX_BITS-1:0]         insert_index;
  logic [3:0][1:0]                    insert_bank;
  logic [3:0]                         link_write;
  logic [3:0][INDEX_BITS-1:0]         link_at;
  logic [3:0]                         append;
  logic [3:0][INDEX_BITS-1:0]         append_first;
  logic [3:0][INDEX_BITS-1:0]         append_last;

  logic [ENTRIES-1:0]                 queued;
  logic [ENTRIES-1:0][INDEX_BITS-1:0] next;
  logic [3:0][INDEX_BITS-1:0]         head;
  logic [3:0][INDEX_BITS-1:0]         tail;
  logic [3:0]                         filled;

  logic [3:0][ENTRIES-1:0]            head_select;
  logic [3:0]                         head_wanted;
  logic [3:0]                         head_stays;
  logic [3:0][INDEX_BITS-1:0]         head_next;
  logic [3:0]                         available;
  logic [3:0]                         request;
  logic [3:0]                         win;
  logic [3:0]                         pop;
  logic [3:0]                         single;
  logic [INDEX_BITS-1:0]              issue_index;
  logic                               chosen;
  logic [INDEX_BITS-1:0]              chosen_index;
  logic [MSG_BITS-1:0]                selected;

  // Touches of the previous cycle. The SNP_ACK sender already registers the index that it granted.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid_q <= '0;
    end else begin
      input_valid_q <= touch_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_index_q <= touch_index;
  end

  assign touch_valid_q = {ack_touch_valid, input_valid_q};
  assign touch_index_q = {ack_touch_index, input_index_q};

  // touched entries that became ready, each once
  assign fresh = wanted & ~queued;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic ready;
      logic repeated;
      ready = 1'b0;
      pick_bank[k] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        ready = ready | (fresh[i] & (touch_index_q[k] == INDEX_BITS'(i)));
        pick_bank[k] = pick_bank[k] | (entry_bank[i] & {2{touch_index_q[k] == INDEX_BITS'(i)}});
      end
      repeated = 1'b0;
      for (int j = 0; j < 4; j++) begin
        repeated = repeated | ((j < k) & touch_valid_q[j] & (touch_index_q[j] == touch_index_q[k]));
      end
      pick[k] = touch_valid_q[k] & ready & ~repeated;
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      picked[i] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        picked[i] = picked[i] | (pick[k] & (touch_index_q[k] == INDEX_BITS'(i)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      insert <= '0;
    end else begin
      insert <= pick;
    end
  end

  always_ff @(posedge clk) begin
    insert_index <= touch_index_q;
    insert_bank <= pick_bank;
  end

  // Each insert links behind the latest earlier insert of its bank, or else behind the bank's tail. The pop of this
  // cycle does not change that, because a popped single head only leaves a stale link behind.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic earlier;
      earlier = 1'b0;
      link_at[k] = tail[insert_bank[k]];
      for (int j = 0; j < 4; j++) begin
        if ((j < k) & insert[j] & (insert_bank[j] == insert_bank[k])) begin
          earlier = 1'b1;
          link_at[k] = insert_index[j];
        end
      end
      link_write[k] = insert[k] & (earlier | filled[insert_bank[k]]);
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      append[b] = 1'b0;
      append_first[b] = '0;
      append_last[b] = '0;
      for (int k = 0; k < 4; k++) begin
        if (insert[3-k] & (insert_bank[3-k] == 2'(b))) begin
          append_first[b] = insert_index[3-k];
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (insert[k] & (insert_bank[k] == 2'(b))) begin
          append[b] = 1'b1;
          append_last[b] = insert_index[k];
        end
      end
    end
  end

  // heads
  for (genvar b = 0; b < 4; b++) begin : g_bank
    dir_engine_credit #(.DEPTH(QUEUE_DEPTH)) u_credit (
      .clk       (clk),
      .reset_n   (reset_n),
      .credit    (credit[b]),
      .take      (win[b]),
      .available (available[b])
    );

    always_comb begin
      head_wanted[b] = 1'b0;
      head_stays[b] = 1'b0;
      head_next[b] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        head_select[b][i] = head[b] == INDEX_BITS'(i);
        head_wanted[b] = head_wanted[b] | (wanted[i] & head_select[b][i]);
        head_stays[b] = head_stays[b] | (stays[i] & head_select[b][i]);
        head_next[b] = head_next[b] | (next[i] & {INDEX_BITS{head_select[b][i]}});
      end
    end

    // A head that is not ready waits, which happens only when a protocol error reopened its entry.
    assign request[b] = filled[b] & head_wanted[b] & available[b];
    assign single[b] = head[b] == tail[b];
    assign pop[b] = win[b] & ~head_stays[b];
  end

  dir_engine_arbiter #(.WIDTH(4)) u_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (request),
    .enable  (1'b1),
    .grant   (win)
  );

  // winning head
  always_comb begin
    issue_index = '0;
    for (int b = 0; b < 4; b++) begin
      issue_index = issue_index | (head[b] & {INDEX_BITS{win[b]}});
    end
    for (int i = 0; i < ENTRIES; i++) begin
      issue[i] = |(win & {head_select[3][i], head_select[2][i], head_select[1][i], head_select[0][i]});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chosen <= 1'b0;
    end else begin
      chosen <= |win;
    end
  end

  always_ff @(posedge clk) begin
    chosen_index <= issue_index;
  end

  // The entry has already marked the replay as sent, and its payload is formed accordingly.
  always_comb begin
    selected = common;
    for (int i = 0; i < ENTRIES; i++) begin
      selected = selected | (payload[i] & {MSG_BITS{chosen_index == INDEX_BITS'(i)}});
    end
  end

  // list ends
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      filled <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (pop[b] & ~single[b]) begin
          head[b] <= head_next[b];
        end else if (append[b] & (pop[b] | ~filled[b])) begin
          head[b] <= append_first[b];
        end
        if (append[b]) begin
          tail[b] <= append_last[b];
        end
        filled[b] <= (filled[b] & ~(pop[b] & single[b])) | append[b];
      end
    end
  end

  // links and membership
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                  write;
    logic [INDEX_BITS-1:0] value;

    always_comb begin
      write = 1'b0;
      value = '0;
      for (int k = 0; k < 4; k++) begin
        write = write | (link_write[k] & (link_at[k] == INDEX_BITS'(i)));
        value = value | (insert_index[k] & {INDEX_BITS{link_write[k] & (link_at[k] == INDEX_BITS'(i))}});
      end
    end

    always_ff @(posedge clk) begin
      if (write) begin
        next[i] <= value;
      end
    end

    // Queued from the pick, one cycle before the append, so that the entry is not picked twice.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        queued[i] <= 1'b0;
      end else begin
        queued[i] <= (queued[i] | picked[i]) & ~(issue[i] & ~stays[i]);
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 1'b0;
      message <= '0;
    end else begin
      valid <= chosen;
      if (chosen) begin
        message <= selected;
      end
    end
  end

endmodule
