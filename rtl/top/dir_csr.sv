// Configuration and status registers, event counters and the interrupt level
//
// Events from the ports, banks and engine are registered once and then counted. A register access is performed in one
// cycle: a write wins over an event that updates the same counter in that cycle, while a status bit set by an event in
// the cycle of its clearing write stays set, so that no error is lost.
module dir_csr (
  input  logic            clk,
  input  logic            rst_n,

  // access from the register port
  input  logic            access_valid,
  input  logic            access_write,
  input  logic [13:0]     access_address,
  // Only the configuration fields read write data, and any write clears a counter.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]     access_rdata,

  // port events
  input  logic            lf_corrected,
  input  logic            lf_double,
  input  logic            lf_misrouted,
  input  logic            rl_corrected,
  input  logic            rl_double,
  input  logic            rl_misrouted,

  // bank events
  input  logic [3:0]      bank_lookup,
  input  logic [3:0]      bank_retry,
  input  logic [3:0]      bank_forward,
  input  logic [3:0]      bank_ce,
  input  logic [3:0]      bank_ue,
  input  logic [3:0][7:0] bank_err_set,

  // engine status
  input  logic [1:0]      engine_unexpected,
  input  logic [5:0]      engine_occupancy,

  // configuration and controls
  output logic [5:0]      node_id,
  output logic [3:0]      slice_id,
  output logic [3:0]      inject_valid,
  output logic            inject_double,
  output logic            irq_level
);

  localparam logic [31:0] BLOCK_ID = 32'h0D1C_0001;

  // word addresses
  localparam logic [13:0] ADDR_ID            = 14'h000;
  localparam logic [13:0] ADDR_CONFIG        = 14'h001;
  localparam logic [13:0] ADDR_STATUS        = 14'h002;
  localparam logic [13:0] ADDR_IRQ_ENABLE    = 14'h003;
  localparam logic [13:0] ADDR_INJECT        = 14'h004;
  localparam logic [13:0] ADDR_OCCUPANCY     = 14'h005;
  localparam logic [13:0] ADDR_FATAL_CAUSE   = 14'h006;
  localparam logic [13:0] ADDR_BANK_BASE     = 14'h008;
  localparam logic [13:0] ADDR_LF_CE         = 14'h018;
  localparam logic [13:0] ADDR_LF_DROP       = 14'h019;
  localparam logic [13:0] ADDR_RL_CE         = 14'h01A;
  localparam logic [13:0] ADDR_RL_DROP       = 14'h01B;
  localparam logic [13:0] ADDR_MISROUTED     = 14'h01C;
  localparam logic [13:0] ADDR_UNEXPECTED    = 14'h01D;
  localparam logic [13:0] ADDR_RETRY         = 14'h020;
  localparam logic [13:0] ADDR_FORWARD       = 14'h021;

  logic            local_rst_n;
  logic            write;

  logic            lf_corrected_q;
  logic            lf_double_q;
  logic            lf_misrouted_q;
  logic            rl_corrected_q;
  logic            rl_double_q;
  logic            rl_misrouted_q;
  logic [3:0]      bank_lookup_q;
  logic [3:0]      bank_retry_q;
  logic [3:0]      bank_forward_q;
  logic [3:0]      bank_ce_q;
  logic [3:0]      bank_ue_q;
  logic [3:0][7:0] bank_err_set_q;
  logic [1:0]      unexpected_q;
  logic [5:0]      occupancy;

  logic [2:0]      irq_enable;
  logic [2:0]      status;
  logic [2:0]      status_set;
  logic [2:0]      fatal_cause;
  logic [2:0]      fatal_cause_set;
  logic [1:0]      inject_bank;

  logic [3:0][15:0] bank_ce_count;
  logic [3:0][15:0] bank_ue_count;
  logic [3:0][8:0]  bank_err_addr;
  logic [3:0][31:0] bank_lookups;
  logic [15:0]      lf_ce_count;
  logic [15:0]      lf_drop_count;
  logic [15:0]      rl_ce_count;
  logic [15:0]      rl_drop_count;
  logic [15:0]      misrouted_count;
  logic [15:0]      unexpected_count;
  logic [31:0]      retry_count;
  logic [31:0]      forward_count;
  logic [2:0]       retry_step;
  logic [2:0]       forward_step;

  // local reset
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  assign write = access_valid && access_write;

  // event registers
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      lf_corrected_q <= 1'b0;
      lf_double_q <= 1'b0;
      lf_misrouted_q <= 1'b0;
      rl_corrected_q <= 1'b0;
      rl_double_q <= 1'b0;
      rl_misrouted_q <= 1'b0;
      bank_lookup_q <= 4'd0;
      bank_retry_q <= 4'd0;
      bank_forward_q <= 4'd0;
      bank_ce_q <= 4'd0;
      bank_ue_q <= 4'd0;
      bank_err_set_q <= '0;
      unexpected_q <= 2'd0;
      occupancy <= 6'd0;
    end else begin
      lf_corrected_q <= lf_corrected;
      lf_double_q <= lf_double;
      lf_misrouted_q <= lf_misrouted;
      rl_corrected_q <= rl_corrected;
      rl_double_q <= rl_double;
      rl_misrouted_q <= rl_misrouted;
      bank_lookup_q <= bank_lookup;
      bank_retry_q <= bank_retry;
      bank_forward_q <= bank_forward;
      bank_ce_q <= bank_ce;
      bank_ue_q <= bank_ue;
      bank_err_set_q <= bank_err_set;
      unexpected_q <= engine_unexpected;
      occupancy <= engine_occupancy;
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      node_id <= 6'd0;
      slice_id <= 4'd0;
      irq_enable <= 3'd0;
    end else if (write) begin
      if (access_address == ADDR_CONFIG) begin
        node_id <= access_wdata[5:0];
        slice_id <= access_wdata[11:8];
      end
      if (access_address == ADDR_IRQ_ENABLE) begin
        irq_enable <= access_wdata[2:0];
      end
    end
  end

  // status and fatal cause
  assign status_set[0] = lf_double_q || rl_double_q || bank_ue_q != 4'd0;
  assign status_set[1] = lf_corrected_q || rl_corrected_q || bank_ce_q != 4'd0;
  assign status_set[2] = lf_misrouted_q || rl_misrouted_q || unexpected_q != 2'd0;
  assign fatal_cause_set = {bank_ue_q != 4'd0, rl_double_q, lf_double_q};

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      status <= 3'd0;
      fatal_cause <= 3'd0;
      irq_level <= 1'b0;
    end else begin
      if (write && access_address == ADDR_STATUS) begin
        status <= (status & ~access_wdata[2:0]) | status_set;
      end else begin
        status <= status | status_set;
      end
      if (write && access_address == ADDR_STATUS && access_wdata[0]) begin
        fatal_cause <= fatal_cause_set;
      end else begin
        fatal_cause <= fatal_cause | fatal_cause_set;
      end
      irq_level <= (status & irq_enable) != 3'd0;
    end
  end

  // error injection, one cycle to the addressed bank
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      inject_bank <= 2'd0;
      inject_valid <= 4'd0;
      inject_double <= 1'b0;
    end else begin
      inject_valid <= 4'd0;
      if (write && access_address == ADDR_INJECT) begin
        inject_bank <= access_wdata[5:4];
        inject_valid[access_wdata[5:4]] <= access_wdata[1:0] != 2'd0;
        inject_double <= access_wdata[1];
      end
    end
  end

  // bank counters
  for (genvar b = 0; b < 4; b++) begin : g_bank
    localparam logic [13:0] ADDR_CE      = ADDR_BANK_BASE + 14'(4 * b);
    localparam logic [13:0] ADDR_UE      = ADDR_BANK_BASE + 14'(4 * b + 1);
    localparam logic [13:0] ADDR_LOOKUPS = ADDR_BANK_BASE + 14'(4 * b + 3);

    dir_event_counter #(
      .WIDTH     (16),
      .STEP_BITS (1),
      .SATURATE  (1'b1)
    ) u_ce_count (
      .clk   (clk),
      .rst_n (local_rst_n),
      .clear (write && access_address == ADDR_CE),
      .step  (bank_ce_q[b]),
      .count (bank_ce_count[b])
    );

    dir_event_counter #(
      .WIDTH     (16),
      .STEP_BITS (1),
      .SATURATE  (1'b1)
    ) u_ue_count (
      .clk   (clk),
      .rst_n (local_rst_n),
      .clear (write && access_address == ADDR_UE),
      .step  (bank_ue_q[b]),
      .count (bank_ue_count[b])
    );

    dir_event_counter #(
      .WIDTH     (32),
      .STEP_BITS (1),
      .SATURATE  (1'b0)
    ) u_lookup_count (
      .clk   (clk),
      .rst_n (local_rst_n),
      .clear (write && access_address == ADDR_LOOKUPS),
      .step  (bank_lookup_q[b]),
      .count (bank_lookups[b])
    );

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        bank_err_addr[b] <= 9'd0;
      end else if (bank_ce_q[b] || bank_ue_q[b]) begin
        bank_err_addr[b] <= {bank_ue_q[b], bank_err_set_q[b]};
      end
    end
  end

  // port and engine counters
  dir_event_counter #(
    .WIDTH     (16),
    .STEP_BITS (1),
    .SATURATE  (1'b1)
  ) u_lf_ce_count (
    .clk   (clk),
    .rst_n (local_rst_n),
    .clear (write && access_address == ADDR_LF_CE),
    .step  (lf_corrected_q),
    .count (lf_ce_count)
  );

  dir_event_counter #(
    .WIDTH     (16),
    .STEP_BITS (1),
    .SATURATE  (1'b1)
  ) u_lf_drop_count (
    .clk   (clk),
    .rst_n (local_rst_n),
    .clear (write && access_address == ADDR_LF_DROP),
    .step  (lf_double_q),
    .count (lf_drop_count)
  );

  dir_event_counter #(
    .WIDTH     (16),
    .STEP_BITS (1),
    .SATURATE  (1'b1)
  ) u_rl_ce_count (
    .clk   (clk),
    .rst_n (local_rst_n),
    .clear (write && access_address == ADDR_RL_CE),
    .step  (rl_corrected_q),
    .count (rl_ce_count)
  );

  dir_event_counter #(
    .WIDTH     (16),
    .STEP_BITS (1),
    .SATURATE  (1'b1)
  ) u_rl_drop_count (
    .clk   (clk),
    .rst_n (local_rst_n),
    .clear (write && access_address == ADDR_RL_DROP),
    .step  (rl_double_q),
    .count (rl_drop_count)
  );

  dir_event_counter #(
    .WIDTH     (16),
    .STEP_BITS (2),
    .SATURATE  (1'b1)
  ) u_misrouted_count (
    .clk   (clk),
    .rst_n (local_rst_n),
    .clear (write && access_address == ADDR_MISROUTED),
    .step  (2'(lf_misrouted_q) + 2'(rl_misrouted_q)),
    .count (misrouted_count)
  );

  dir_event_counter #(
    .WIDTH     (16),
    .STEP_BITS (2),
    .SATURATE  (1'b1)
  ) u_unexpected_count (
    .clk   (clk),
    .rst_n (local_rst_n),
    .clear (write && access_address == ADDR_UNEXPECTED),
    .step  (unexpected_q),
    .count (unexpected_count)
  );

  // message counters, all banks in one cycle
  assign retry_step = 3'(bank_retry_q[0]) + 3'(bank_retry_q[1]) + 3'(bank_retry_q[2]) + 3'(bank_retry_q[3]);
  assign forward_step = 3'(bank_forward_q[0]) + 3'(bank_forward_q[1]) + 3'(bank_forward_q[2])
                      + 3'(bank_forward_q[3]);

  dir_event_counter #(
    .WIDTH     (32),
    .STEP_BITS (3),
    .SATURATE  (1'b0)
  ) u_retry_count (
    .clk   (clk),
    .rst_n (local_rst_n),
    .clear (write && access_address == ADDR_RETRY),
    .step  (retry_step),
    .count (retry_count)
  );

  dir_event_counter #(
    .WIDTH     (32),
    .STEP_BITS (3),
    .SATURATE  (1'b0)
  ) u_forward_count (
    .clk   (clk),
    .rst_n (local_rst_n),
    .clear (write && access_address == ADDR_FORWARD),
    .step  (forward_step),
    .count (forward_count)
  );

  // read data
  always_comb begin
    access_rdata = 32'd0;
    case (access_address)
      ADDR_ID: access_rdata = BLOCK_ID;
      ADDR_CONFIG: access_rdata = {20'd0, slice_id, 2'd0, node_id};
      ADDR_STATUS: access_rdata = {29'd0, status};
      ADDR_IRQ_ENABLE: access_rdata = {29'd0, irq_enable};
      ADDR_INJECT: access_rdata = {26'd0, inject_bank, 2'd0, inject_double && inject_valid != 4'd0,
                                   !inject_double && inject_valid != 4'd0};
      ADDR_OCCUPANCY: access_rdata = {26'd0, occupancy};
      ADDR_FATAL_CAUSE: access_rdata = {29'd0, fatal_cause};
      ADDR_LF_CE: access_rdata = {16'd0, lf_ce_count};
      ADDR_LF_DROP: access_rdata = {16'd0, lf_drop_count};
      ADDR_RL_CE: access_rdata = {16'd0, rl_ce_count};
      ADDR_RL_DROP: access_rdata = {16'd0, rl_drop_count};
      ADDR_MISROUTED: access_rdata = {16'd0, misrouted_count};
      ADDR_UNEXPECTED: access_rdata = {16'd0, unexpected_count};
      ADDR_RETRY: access_rdata = retry_count;
      ADDR_FORWARD: access_rdata = forward_count;
      default: begin
        for (int b = 0; b < 4; b++) begin
          if (access_address == ADDR_BANK_BASE + 14'(4 * b)) begin
            access_rdata = {16'd0, bank_ce_count[b]};
          end
          if (access_address == ADDR_BANK_BASE + 14'(4 * b + 1)) begin
            access_rdata = {16'd0, bank_ue_count[b]};
          end
          if (access_address == ADDR_BANK_BASE + 14'(4 * b + 2)) begin
            access_rdata = {23'd0, bank_err_addr[b]};
          end
          if (access_address == ADDR_BANK_BASE + 14'(4 * b + 3)) begin
            access_rdata = bank_lookups[b];
          end
        end
      end
    endcase
  end

endmodule
