// First-in first-out queue that offers an arriving entry at once while it is empty
module dir_pass_queue #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             take
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    empty;
  logic                    write;
  logic                    pop;
  logic [WIDTH-1:0]        entry_data [DEPTH];
  logic [DEPTH-1:0]        read_select;

  assign empty = count == '0;
  assign write = push_valid && !(empty && take);
  assign pop = take && !empty;

  // head, as an and-or of one-hot selects
  assign head_valid = !empty || push_valid;

  always_comb begin
    head_data = push_data & {WIDTH{empty}};
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entry_data[i] & {WIDTH{read_select[i]}});
    end
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (write && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !write) begin
        count <= count - 1'b1;
      end
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    dir_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_pointer == POINTER_BITS'(i)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry_data[i] = data;
    assign read_select[i] = !empty && read_pointer == POINTER_BITS'(i);
  end

endmodule
