// Table entry array with the banks' lookup compare. Each bank owns the entries whose low two index bits are its
// number, and its one write port reaches only those. The port carries the set once, the first allocation's tag and
// kind, and the victim's tag, each allocation with its granted index. The ports are
// registered here and written on the next edge, so a lookup sees them two cycles after the bank's B4. An allocation to
// an entry already in use is a snoop replay changing its own entry's kind and takes no granted index. The mark is set
// when the entry's fill is accepted and cleared by any allocation.
module dir_engine_table
  import dir_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                                    clk,
  input  logic                                    reset_n,

  // bank table ports
  input  logic [3:0]                              lookup_valid,
  input  logic [3:0][LOCAL_ADDR_BITS-1:0]         lookup_addr,
  output logic [3:0]                              match_hit,
  output logic [3:0][INDEX_BITS-1:0]              match_index,
  output logic [3:0][1:0]                         match_kind,
  output logic [3:0]                              match_mark,
  input  logic [3:0]                              alloc0_valid,
  input  logic [3:0][INDEX_BITS-1:0]              alloc0_index,
  input  logic [3:0][1:0]                         alloc0_kind,
  input  logic [3:0][LOCAL_ADDR_BITS-1:0]         alloc0_addr,
  input  logic [3:0]                              alloc1_valid,
  input  logic [3:0][INDEX_BITS-1:0]              alloc1_index,
  input  logic [3:0][LINE_TAG_BITS-1:0]           alloc1_tag,
  input  logic [3:0]                              retire_valid,
  input  logic [3:0][INDEX_BITS-1:0]              retire_index,

  // fills accepted by the proxy
  input  logic [ENTRIES-1:0]                      fill_mark,

  // entry state
  output logic [ENTRIES-1:0]                      entry_valid,
  output logic [ENTRIES-1:0][1:0]                 entry_bank,
  output logic [ENTRIES-1:0][LOCAL_ADDR_BITS-1:0] entry_addr,
  output logic [ENTRIES-1:0]                      entry_written,
  output logic [ENTRIES-1:0]                      entry_first,
  output logic [ENTRIES-1:0]                      entry_retired,

  // lines being written this cycle, for the registered line checks
  output logic [3:0][LINE_SET_BITS-1:0]           write_set,
  output logic [3:0][LINE_TAG_BITS-1:0]           write_tag0,
  output logic [3:0][LINE_TAG_BITS-1:0]           write_tag1,
  output logic [3:0][1:0]                         consumed
);

  // write ports
  logic [3:0]                       alloc0_valid_q;
  logic [3:0][INDEX_BITS-1:0]       alloc0_index_q;
  logic [3:0]                       alloc1_valid_q;
  logic [3:0][INDEX_BITS-1:0]       alloc1_index_q;
  logic [3:0][1:0]                  kind_q;
  logic [3:0][LINE_SET_BITS-1:0]    set_q;
  logic [3:0][LINE_TAG_BITS-1:0]    tag0_q;
  logic [3:0][LINE_TAG_BITS-1:0]    tag1_q;
  logic [3:0]                       retire_valid_q;
  logic [3:0][INDEX_BITS-1:0]       retire_index_q;

  logic [ENTRIES-1:0][1:0]          entry_kind;
  logic [ENTRIES-1:0]               entry_mark;

  // input registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alloc0_valid_q <= '0;
      alloc1_valid_q <= '0;
      retire_valid_q <= '0;
    end else begin
      alloc0_valid_q <= alloc0_valid;
      alloc1_valid_q <= alloc1_valid;
      retire_valid_q <= retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    alloc0_index_q <= alloc0_index;
    alloc1_index_q <= alloc1_index;
    retire_index_q <= retire_index;
    kind_q <= alloc0_kind;
    tag1_q <= alloc1_tag;
  end

  for (genvar b = 0; b < 4; b++) begin : g_port
    always_ff @(posedge clk) begin
      set_q[b] <= alloc0_addr[b][LINE_SET_BITS-1:0];
      tag0_q[b] <= alloc0_addr[b][LINE_SET_BITS+:LINE_TAG_BITS];
    end
  end

  assign write_set = set_q;
  assign write_tag0 = tag0_q;
  assign write_tag1 = tag1_q;

  // granted indices used, per bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic in_use;
      in_use = 1'b0;
      for (int i = b; i < ENTRIES; i += 4) begin
        in_use = in_use | (entry_valid[i] & (alloc0_index_q[b] == INDEX_BITS'(i)));
      end
      consumed[b] = {1'b0, alloc0_valid_q[b] & ~in_use} + {1'b0, alloc1_valid_q[b]};
    end
  end

  // entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    localparam int OWNER = i % 4;

    logic                     first;
    logic                     second;
    logic                     write;
    logic                     retire;
    logic [1:0]               kind;
    logic [LINE_SET_BITS-1:0] set;
    logic [LINE_TAG_BITS-1:0] tag;

    assign first = alloc0_valid_q[OWNER] & (alloc0_index_q[OWNER] == INDEX_BITS'(i));
    assign second = alloc1_valid_q[OWNER] & (alloc1_index_q[OWNER] == INDEX_BITS'(i));
    assign retire = retire_valid_q[OWNER] & (retire_index_q[OWNER] == INDEX_BITS'(i));

    assign write = first | second;
    assign entry_written[i] = write;
    assign entry_first[i] = first;
    assign entry_retired[i] = retire;

    // state
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        entry_valid[i] <= 1'b0;
        entry_mark[i] <= 1'b0;
      end else if (write) begin
        entry_valid[i] <= 1'b1;
        entry_mark[i] <= 1'b0;
      end else if (retire) begin
        entry_valid[i] <= 1'b0;
        entry_mark[i] <= 1'b0;
      end else if (fill_mark[i]) begin
        entry_mark[i] <= 1'b1;
      end
    end

    // line and kind, loaded only when written
    // A bank's two allocations of a cycle name different entries.
    always_ff @(posedge clk) begin
      if (write) begin
        kind <= first ? kind_q[OWNER] : KIND_EVICT;
        set <= set_q[OWNER];
        tag <= first ? tag0_q[OWNER] : tag1_q[OWNER];
      end
    end

    assign entry_bank[i] = 2'(OWNER);
    assign entry_kind[i] = kind;
    assign entry_addr[i] = {tag, set};
  end

  // lookups
  dir_engine_match #(.ENTRIES(ENTRIES)) u_match (
    .clk          (clk),
    .lookup_valid (lookup_valid),
    .lookup_addr  (lookup_addr),
    .entry_valid  (entry_valid),
    .entry_addr   (entry_addr),
    .entry_kind   (entry_kind),
    .entry_mark   (entry_mark),
    .hit          (match_hit),
    .index        (match_index),
    .kind         (match_kind),
    .mark         (match_mark)
  );

endmodule
