// Egress queue that keeps messages from the merge register and the proxy in arrival order
//
// Both sources can arrive in one cycle, and the merge register's message is then queued first. The merge side may
// hold at most FIRST_LIMIT entries, so the proxy's messages, which arrive by credit and cannot be refused, always find
// room. An arriving message is offered at once while the queue is empty.
module dir_arrival_queue #(
  parameter int WIDTH       = 64,
  parameter int DEPTH       = 4,
  parameter int FIRST_LIMIT = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // merge register
  input  logic             first_valid,
  input  logic [WIDTH-1:0] first_data,
  output logic             first_take,

  // proxy
  input  logic             second_valid,
  input  logic [WIDTH-1:0] second_data,

  // head
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             head_second,
  input  logic             take
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] next_write_pointer;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   first_count;
  logic [DEPTH-1:0]        entry_second;
  logic [WIDTH-1:0]        entry_data [DEPTH];
  logic [DEPTH-1:0]        read_select;
  logic                    empty;
  logic                    first_in;
  logic                    arrival_valid;
  logic                    both_arrive;
  logic                    consumed;
  logic                    pop;
  logic                    write0_valid;
  logic                    write0_second;
  logic                    write1_valid;
  logic                    first_written;
  logic                    first_popped;

  assign empty = count == '0;

  // arrivals in order
  assign first_in = first_valid && first_count < (POINTER_BITS + 1)'(FIRST_LIMIT);
  assign first_take = first_in;
  assign arrival_valid = first_in || second_valid;
  assign both_arrive = first_in && second_valid;

  // head, as an and-or of one-hot selects
  assign head_valid = !empty || arrival_valid;
  assign head_second = empty ? !first_in : entry_second[read_pointer];

  always_comb begin
    head_data = (first_data & {WIDTH{empty && first_in}}) | (second_data & {WIDTH{empty && !first_in}});
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entry_data[i] & {WIDTH{read_select[i]}});
    end
  end

  // writes, after the first arrival when it leaves at once
  assign consumed = empty && take;
  assign pop = take && !empty;
  assign write0_valid = consumed ? both_arrive : arrival_valid;
  assign write0_second = consumed || !first_in;
  assign write1_valid = !consumed && both_arrive;
  assign next_write_pointer = write_pointer + 1'b1;

  assign first_written = write0_valid && !write0_second;
  assign first_popped = pop && !entry_second[read_pointer];

  // pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      first_count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(write0_valid) + POINTER_BITS'(write1_valid);
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(write0_valid) + (POINTER_BITS + 1)'(write1_valid)
             - (POINTER_BITS + 1)'(pop);
      if (first_written && !first_popped) begin
        first_count <= first_count + 1'b1;
      end else if (first_popped && !first_written) begin
        first_count <= first_count - 1'b1;
      end
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             select0;
    logic             select1;
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    assign select0 = write0_valid && write_pointer == POINTER_BITS'(i);
    assign select1 = write1_valid && next_write_pointer == POINTER_BITS'(i);

    dir_clock_gate u_gate (
      .clk         (clk),
      .enable      (select0 || select1),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    // Every write but the merge register's own takes the proxy's message.
    always_ff @(posedge entry_clk) begin
      data <= select0 && first_written ? first_data : second_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_second[i] <= 1'b0;
      end else if (select0) begin
        entry_second[i] <= write0_second;
      end else if (select1) begin
        entry_second[i] <= 1'b1;
      end
    end

    assign entry_data[i] = data;
    assign read_select[i] = !empty && read_pointer == POINTER_BITS'(i);
  end

endmodule
