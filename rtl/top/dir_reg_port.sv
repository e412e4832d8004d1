// Register port slave in the reg_clk domain
//
// A request is captured and held, and a request level goes to the core. When the core's acknowledge is seen through a
// synchronizer, the read data is taken, reg_ack rises and the request level falls at once, so that a core reset after
// the acknowledge cannot perform the access a second time. reg_ack falls when the master has dropped reg_req and the
// core's acknowledge is seen low. reg_ack is withheld while the core is seen in reset.
module dir_reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // register port pins
  input  logic        reg_req,
  input  logic        reg_we,
  // Byte address bits 1:0 are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // crossing to the core
  output logic        request_level,
  output logic        held_write,
  output logic [13:0] held_address,
  output logic [31:0] held_wdata,
  input  logic        ack_level,
  input  logic [31:0] read_data,
  input  logic        core_ready,
  input  logic        irq_level
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    ACKED
  } state_t;

  logic   local_rst_n;
  state_t state;
  logic   ack_seen;
  logic   core_ready_seen;
  logic   start;
  logic   finish;
  logic   held_clk;

  // local reset
  always_ff @(posedge reg_clk) begin
    local_rst_n <= rst_n;
  end

  // synchronizers from the core
  dir_sync2 u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (local_rst_n),
    .async_in (ack_level),
    .sync_out (ack_seen)
  );

  dir_sync2 u_ready_sync (
    .clk      (reg_clk),
    .rst_n    (local_rst_n),
    .async_in (core_ready),
    .sync_out (core_ready_seen)
  );

  dir_sync2 u_irq_sync (
    .clk      (reg_clk),
    .rst_n    (local_rst_n),
    .async_in (irq_level),
    .sync_out (reg_irq)
  );

  // handshake
  assign start = state == IDLE && reg_req && !ack_seen;
  assign finish = state == REQUEST && ack_seen && core_ready_seen;

  always_ff @(posedge reg_clk) begin
    if (!local_rst_n) begin
      state <= IDLE;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= REQUEST;
            request_level <= 1'b1;
          end
        end
        REQUEST: begin
          if (finish) begin
            state <= ACKED;
            request_level <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= held_write ? 32'd0 : read_data;
          end
        end
        default: begin
          if (!reg_req && !ack_seen) begin
            state <= IDLE;
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
          end
        end
      endcase
    end
  end

  // Held fields have no reset: after a register-side reset the core may still be reading them.
  dir_clock_gate u_held_gate (
    .clk         (reg_clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= reg_we;
    held_address <= reg_addr[15:2];
    held_wdata <= reg_wdata;
  end

endmodule
