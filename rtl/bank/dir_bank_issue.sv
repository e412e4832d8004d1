// Issue stage. One lookup a cycle is taken from the heads of the three request
// queues by round robin, once the SRAMs are cleared, while the output queue has
// room for every lookup in flight, and for a snoop only while an index is held
// for it. The winner is registered at B1 and its set address goes to the SRAMs.
module dir_bank_issue
  import dir_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,

  // queue heads, local fabric, remote link, replay
  input  logic [2:0]               head_valid,
  input  logic [2:0][MSG_BITS-1:0] head_msg,
  output logic [2:0]               take,
  output logic                     fire,

  // conditions
  input  logic                     start,
  input  logic                     snoop_allowed,
  input  logic                     room,

  // B1 register
  output logic                     issue_valid,
  output logic [2:0]               issue_source,
  output logic [MSG_BITS-1:0]      issue_msg,
  output logic [LOCAL_ADDR_BITS-1:0] lookup_addr,

  // SRAM read
  output logic [1:0]               read_enable,
  output logic [6:0]               read_address
);

  logic [2:0]          eligible;
  logic [1:0]          last;
  logic [2:0]          grant;
  logic [MSG_BITS-1:0] winner_msg;
  logic [7:0]          winner_set;

  assign eligible = head_valid & {1'b1, snoop_allowed, 1'b1} & {3{start && room}};

  // round robin, starting after the last winner
  always_comb begin
    grant = 3'b000;
    case (1'b1)
      last[0]: begin
        grant[1] = eligible[1];
        grant[2] = eligible[2] && !eligible[1];
        grant[0] = eligible[0] && !eligible[1] && !eligible[2];
      end
      last[1]: begin
        grant[2] = eligible[2];
        grant[0] = eligible[0] && !eligible[2];
        grant[1] = eligible[1] && !eligible[2] && !eligible[0];
      end
      default: begin
        grant[0] = eligible[0];
        grant[1] = eligible[1] && !eligible[0];
        grant[2] = eligible[2] && !eligible[0] && !eligible[1];
      end
    endcase
  end

  assign fire = |grant;
  assign take = grant;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last <= 2'b00;
    end else if (fire) begin
      last <= grant[1:0];
    end
  end

  // winner
  always_comb begin
    winner_msg = '0;
    for (int s = 0; s < 3; s++) begin
      winner_msg = winner_msg | (head_msg[s] & {MSG_BITS{grant[s]}});
    end
  end

  assign winner_set   = winner_msg[ADDR_LSB + LINE_SET_LSB +: 8];
  assign read_enable  = {fire && winner_set[7], fire && !winner_set[7]};
  assign read_address = winner_set[6:0];

  // B1 register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid  <= 1'b0;
      issue_source <= 3'b000;
    end else begin
      issue_valid  <= fire;
      issue_source <= grant;
    end
  end

  always_ff @(posedge clk) begin
    issue_msg <= winner_msg;
  end

  // The table port gets a copy of its own, so that its pins are not behind the B1 fan-out. The reset keeps
  // synthesis from merging it back into issue_msg.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_addr <= '0;
    end else begin
      lookup_addr <= winner_msg[ADDR_LSB + LINE_SET_LSB +: LOCAL_ADDR_BITS];
    end
  end

endmodule
