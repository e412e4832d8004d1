// Tag compare of the four ways of a set; a way matches when it is not free
module dir_bank_way_match
  import dir_pkg::*;
(
  input  logic [119:0]    set,
  input  logic [20:0]     line_tag,
  output logic [WAYS-1:0] match
);

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [2:0] state;

    assign state    = set[30*w+6 +: 3];
    assign match[w] = (state == STATE_SHD || state == STATE_EXC || state == STATE_PND)
                   && set[30*w+9 +: 21] == line_tag;
  end

endmodule
