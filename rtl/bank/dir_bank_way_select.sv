// Way decode of the update stage: the fields of the way holding the line, the
// lowest free way and the lowest way in a stable state, which is the victim of a
// full set
module dir_bank_way_select
  import dir_pkg::*;
(
  input  logic [119:0]    set,
  input  logic [WAYS-1:0] match,

  output logic [WAYS-1:0] first_free,
  output logic [WAYS-1:0] first_stable,
  output logic            any_free,
  output logic            any_stable,

  output logic            hit,
  output logic            hit_shared,
  output logic            hit_exclusive,
  output logic            hit_pending,
  output logic [3:0]      hit_sharers,
  output logic [1:0]      hit_forwarder,

  output logic [20:0]     victim_tag,
  output logic [3:0]      victim_sharers,
  output logic            victim_exclusive
);

  logic [WAYS-1:0][20:0] tag;
  logic [WAYS-1:0][2:0]  state;
  logic [WAYS-1:0][3:0]  sharers;
  logic [WAYS-1:0][1:0]  forwarder;
  logic [WAYS-1:0]       shared;
  logic [WAYS-1:0]       exclusive;
  logic [WAYS-1:0]       pending;
  logic [WAYS-1:0]       stable;
  logic [WAYS-1:0]       free;

  // fields; codes 4 to 7 read as free
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign tag[w]       = set[30*w+9 +: 21];
    assign state[w]     = set[30*w+6 +: 3];
    assign sharers[w]   = set[30*w+2 +: 4];
    assign forwarder[w] = set[30*w +: 2];
    assign shared[w]    = state[w] == STATE_SHD;
    assign exclusive[w] = state[w] == STATE_EXC;
    assign pending[w]   = state[w] == STATE_PND;
    assign stable[w]    = shared[w] || exclusive[w];
    assign free[w]      = !(stable[w] || pending[w]);
  end

  // lowest free and lowest stable way
  assign first_free[0]   = free[0];
  assign first_free[1]   = free[1] && !free[0];
  assign first_free[2]   = free[2] && !free[1] && !free[0];
  assign first_free[3]   = free[3] && !free[2] && !free[1] && !free[0];
  assign first_stable[0] = stable[0];
  assign first_stable[1] = stable[1] && !stable[0];
  assign first_stable[2] = stable[2] && !stable[1] && !stable[0];
  assign first_stable[3] = stable[3] && !stable[2] && !stable[1] && !stable[0];
  assign any_free        = |free;
  assign any_stable      = |stable;

  // A line is held in at most one way, so the matching fields are ORed together.
  always_comb begin
    hit_shared       = 1'b0;
    hit_exclusive    = 1'b0;
    hit_pending      = 1'b0;
    hit_sharers      = '0;
    hit_forwarder    = '0;
    victim_tag       = '0;
    victim_sharers   = '0;
    victim_exclusive = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      hit_shared       = hit_shared | (match[w] & shared[w]);
      hit_exclusive    = hit_exclusive | (match[w] & exclusive[w]);
      hit_pending      = hit_pending | (match[w] & pending[w]);
      hit_sharers      = hit_sharers | (sharers[w] & {4{match[w]}});
      hit_forwarder    = hit_forwarder | (forwarder[w] & {2{match[w]}});
      victim_tag       = victim_tag | (tag[w] & {21{first_stable[w]}});
      victim_sharers   = victim_sharers | (sharers[w] & {4{first_stable[w]}});
      victim_exclusive = victim_exclusive | (first_stable[w] & exclusive[w]);
    end
  end

  assign hit = |match;

endmodule
