// Table compare for the four banks' lookups, registered here for the banks to sample at B3. Each entry belongs to one
// bank, so it compares only that bank's lookup address, and its result goes to that bank's port.
module dir_engine_match
  import dir_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                                    clk,
  input  logic [3:0]                              lookup_valid,
  input  logic [3:0][LOCAL_ADDR_BITS-1:0]         lookup_addr,
  input  logic [ENTRIES-1:0]                      entry_valid,
  input  logic [ENTRIES-1:0][1:0]                 entry_bank,
  input  logic [ENTRIES-1:0][LOCAL_ADDR_BITS-1:0] entry_addr,
  input  logic [ENTRIES-1:0][1:0]                 entry_kind,
  input  logic [ENTRIES-1:0]                      entry_mark,
  output logic [3:0]                              hit,
  output logic [3:0][INDEX_BITS-1:0]              index,
  output logic [3:0][1:0]                         kind,
  output logic [3:0]                              mark
);

  logic [ENTRIES-1:0]         match;
  logic [3:0]                 owner [ENTRIES];
  logic [3:0]                 port_hit;
  logic [3:0][INDEX_BITS-1:0] port_index;
  logic [3:0][1:0]            port_kind;
  logic [3:0]                 port_mark;

  // compare with the lookup of the entry's own bank
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                       own_valid;
    logic [LOCAL_ADDR_BITS-1:0] own_addr;

    always_comb begin
      own_valid = 1'b0;
      own_addr = '0;
      for (int b = 0; b < 4; b++) begin
        owner[i][b] = entry_valid[i] & (entry_bank[i] == 2'(b));
        own_valid = own_valid | (lookup_valid[b] & owner[i][b]);
        own_addr = own_addr | (lookup_addr[b] & {LOCAL_ADDR_BITS{owner[i][b]}});
      end
    end

    assign match[i] = own_valid & (entry_addr[i] == own_addr);
  end

  // An address is held by one entry at most, so the fields of the matching entry are simply ORed together.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      port_hit[b] = 1'b0;
      port_index[b] = '0;
      port_kind[b] = '0;
      port_mark[b] = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        logic own;
        own = match[i] & owner[i][b];
        port_hit[b] = port_hit[b] | own;
        port_index[b] = port_index[b] | (INDEX_BITS'(i) & {INDEX_BITS{own}});
        port_kind[b] = port_kind[b] | (entry_kind[i] & {2{own}});
        port_mark[b] = port_mark[b] | (entry_mark[i] & own);
      end
    end
  end

  // The result registers have no reset, because the entries are cleared by reset and no lookup is valid then, so
  // they are cleared on the first edge. This keeps the reset gate off the compare path.
  always_ff @(posedge clk) begin
    hit <= port_hit;
    index <= port_index;
    kind <= port_kind;
    mark <= port_mark;
  end

endmodule
