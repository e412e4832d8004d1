// Core side of the register port crossing
//
// The request level from the register side is synchronized. On its rise the held fields are captured, the access is
// made in the next cycle, the read data is loaded and the acknowledge level rises. The acknowledge falls when the
// request level is seen low. The read data register has no reset, so a read acknowledged just before a core reset
// still returns whole data.
module dir_reg_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // crossing from the register side
  input  logic        request_level,
  input  logic        held_write,
  input  logic [13:0] held_address,
  input  logic [31:0] held_wdata,
  output logic        ack_level,
  output logic [31:0] read_data,
  output logic        core_ready,

  // access to the registers
  output logic        access_valid,
  output logic        access_write,
  output logic [13:0] access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    DONE
  } state_t;

  logic   local_rst_n;
  state_t state;
  logic   request_seen;
  logic   capture;
  logic   capture_clk;
  logic   read_clk;

  // local reset, also seen by the register side
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  assign core_ready = local_rst_n;

  // request synchronizer
  dir_sync2 u_request_sync (
    .clk      (clk),
    .rst_n    (local_rst_n),
    .async_in (request_level),
    .sync_out (request_seen)
  );

  // handshake
  assign capture = state == IDLE && request_seen;
  assign access_valid = state == ACCESS;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      state <= IDLE;
      ack_level <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_seen) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          state <= DONE;
          ack_level <= 1'b1;
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
            ack_level <= 1'b0;
          end
        end
      endcase
    end
  end

  // captured fields
  dir_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= held_write;
    access_address <= held_address;
    access_wdata <= held_wdata;
  end

  // read data, without reset
  dir_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_valid && !access_write),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= access_rdata;
  end

endmodule
