// Round-robin arbiter: requesters above the last winner go first. The enable gates only the grant, so that a late
// enable such as a returned credit stays off the priority logic.
module dir_engine_arbiter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] request,
  input  logic             enable,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] first_masked;
  logic [WIDTH-1:0] first_any;
  logic [WIDTH-1:0] pick;
  logic [WIDTH-1:0] above_pick;
  logic             any_masked;
  logic             any_request;

  // winner
  dir_engine_first_one #(.WIDTH(WIDTH)) u_masked (
    .request (request & priority_mask),
    .first   (first_masked),
    .below   (),
    .any     (any_masked)
  );

  dir_engine_first_one #(.WIDTH(WIDTH)) u_any (
    .request (request),
    .first   (first_any),
    .below   (),
    .any     (any_request)
  );

  assign pick = any_masked ? first_masked : first_any;
  assign grant = pick & {WIDTH{enable}};

  // priority after the winner
  dir_engine_first_one #(.WIDTH(WIDTH)) u_next (
    .request (pick),
    .first   (),
    .below   (above_pick),
    .any     ()
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_mask <= '0;
    end else if (any_request & enable) begin
      priority_mask <= above_pick;
    end
  end

endmodule
