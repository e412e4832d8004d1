// Table indices granted by the engine, held in order until the update stage
// allocates them. One index is kept for remote snoops: a snoop is issued only
// while the bank holds more indices than there are snoops in B1 to B3, and a
// local lookup in the update stage may take n indices only if more than the
// snoops behind it (in B1 and B2) are left.
module dir_bank_index_pool
  import dir_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  // grants from the engine
  input  logic                  grant_valid,
  input  logic [INDEX_BITS-1:0] grant_index,

  // snoops in B1 and B2, and a snoop being issued
  input  logic [1:0]            snoop_in_stage,
  input  logic                  snoop_issue,

  // issue and update stages
  output logic                  snoop_allowed,
  output logic                  alloc_one_allowed,
  output logic                  alloc_two_allowed,
  input  logic [1:0]            take,
  input  logic                  taken_two,
  output logic [INDEX_BITS-1:0] index0,
  output logic [INDEX_BITS-1:0] index1
);

  localparam int SLOTS = 4;

  logic                             grant_valid_q;
  logic [INDEX_BITS-1:0]            grant_index_q;
  logic [SLOTS-1:0][INDEX_BITS-1:0] slot;
  logic [2:0]                       count;
  logic                             taken_one;
  logic [1:0]                       taken;
  logic [2:0]                       held;
  logic [2:0]                       snoops_behind;
  logic [2:0]                       held_next;
  logic [2:0]                       snoops_next;
  logic [5:0]                       allowed_next;

  // grant input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_valid_q <= 1'b0;
    end else begin
      grant_valid_q <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    grant_index_q <= grant_index;
  end

  // The update stage decides late in its cycle how many indices it takes, so we
  // register that number and remove the indices on the next edge. Until then the
  // head and the count are read past them. A take of two is already registered
  // in the update stage (its second allocation), and a copy here would be merged
  // with it by synthesis, so only a take of one has a register of its own.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      taken_one <= 1'b0;
    end else begin
      taken_one <= take[0];
    end
  end

  assign taken = {taken_two, taken_one};

  assign held   = count - {1'b0, taken};
  assign index0 = slot[taken];
  assign index1 = slot[taken + 2'd1];

  // reserve checks
  assign snoops_behind     = {2'd0, snoop_in_stage[0]} + {2'd0, snoop_in_stage[1]};
  assign alloc_one_allowed = held >= snoops_behind + 3'd2;
  assign alloc_two_allowed = held >= snoops_behind + 3'd3;

  // The snoop check for the next cycle is registered, so that arbitration starts
  // from a flop. It is prepared for each number of indices taken in the update
  // stage and for a snoop issued or not, which are known late in the cycle.
  assign held_next   = held + {2'd0, grant_valid_q};
  assign snoops_next = snoops_behind;

  for (genvar t = 0; t < 3; t++) begin : g_taken
    for (genvar f = 0; f < 2; f++) begin : g_issued
      assign allowed_next[2 * t + f] = held_next > snoops_next + 3'(t) + 3'(f);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      snoop_allowed <= 1'b0;
    end else begin
      snoop_allowed <= allowed_next[{take, snoop_issue}];
    end
  end

  // drop the taken indices, append the grant
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      count <= held + {2'd0, grant_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      if (grant_valid_q && held == 3'(j)) begin
        slot[j] <= grant_index_q;
      end else if (j + int'(taken) < SLOTS) begin
        slot[j] <= slot[j + int'(taken)];
      end
    end
  end

endmodule
