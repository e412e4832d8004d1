// Lowest set bit of a vector, with a log-depth prefix of the bits below each position
module dir_engine_first_one #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] first,
  output logic [WIDTH-1:0] below,
  output logic             any
);

  localparam int STAGES = $clog2(WIDTH);

  logic [STAGES:0][WIDTH-1:0] prefix;

  // any request below each position
  assign prefix[0] = {request[WIDTH-2:0], 1'b0};

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << s)) begin : g_merge
        assign prefix[s+1][i] = prefix[s][i] | prefix[s][i-(1<<s)];
      end else begin : g_pass
        assign prefix[s+1][i] = prefix[s][i];
      end
    end
  end

  assign below = prefix[STAGES];
  assign first = request & ~below;
  assign any = below[WIDTH-1] | request[WIDTH-1];

endmodule
