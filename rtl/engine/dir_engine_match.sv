// Table compare for the four banks' lookups, registered here for the banks to sample at B3. Each entry belongs to the
// bank named by its low two index bits, so it compares only that bank's lookup address, and its result goes to that
// bank's port.
module dir_engine_match
  import dir_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                                    clk,
  input  logic [3:0]                              lookup_valid,
  input  logic [3:0][LOCAL_ADDR_BITS-1:0]         lookup_addr,
  input  logic [ENTRIES-1:0]                      entry_valid,
  input  logic [ENTRIES-1:0][LOCAL_ADDR_BITS-1:0] entry_addr,
  input  logic [ENTRIES-1:0][1:0]                 entry_kind,
  input  logic [ENTRIES-1:0]                      entry_mark,
  output logic [3:0]                              hit,
  output logic [3:0][INDEX_BITS-1:0]              index,
  output logic [3:0][1:0]                         kind,
  output logic [3:0]                              mark
);

  logic [ENTRIES-1:0]         match;
  logic [3:0]                 port_hit;
  logic [3:0][INDEX_BITS-1:0] port_index;
  logic [3:0][1:0]            port_kind;
  logic [3:0]                 port_mark;

  // compare with the lookup of the entry's own bank
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign match[i] = lookup_valid[i%4] & entry_valid[i] & (entry_addr[i] == lookup_addr[i%4]);
  end

  // An address is held by one entry at most, so the fields of the matching entry are simply ORed together.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      port_hit[b] = 1'b0;
      port_index[b] = '0;
      port_kind[b] = '0;
      port_mark[b] = 1'b0;
      for (int i = b; i < ENTRIES; i += 4) begin
        port_hit[b] = port_hit[b] | match[i];
        port_index[b] = port_index[b] | (INDEX_BITS'(i) & {INDEX_BITS{match[i]}});
        port_kind[b] = port_kind[b] | (entry_kind[i] & {2{match[i]}});
        port_mark[b] = port_mark[b] | (entry_mark[i] & match[i]);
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
