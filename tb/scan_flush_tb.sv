// Scan flush of a netlist: a random pattern through every chain at once in shift mode
`timescale 1ns / 1ps

module scan_flush_tb;

  `include "scan_flush_dut.svh"

  // A bad netlist can join chains, so the search for a chain's delay goes up to every scan flop
  // of the design. Each delay is then judged on at least WINDOW shifted bits.
  localparam int DEPTH = SCAN_FLOPS + 8;
  localparam int WINDOW = 256;
  localparam int CYCLES = DEPTH + WINDOW;

  bit sent [SCAN_CHAINS][CYCLES];
  bit seen [SCAN_CHAINS][CYCLES];

  // Delay from one chain's input to another's output, or -1 when no delay fits every bit
  function automatic int chain_delay(int output_chain, int input_chain, output bit inverted);
    for (int delay = 0; delay <= DEPTH; delay++) begin
      bit polarity = seen[output_chain][delay] ^ sent[input_chain][0];
      int cycle = delay + 1;
      while (cycle < CYCLES && seen[output_chain][cycle] == (sent[input_chain][cycle - delay] ^ polarity)) begin
        cycle++;
      end
      if (cycle == CYCLES) begin
        inverted = polarity;
        return delay;
      end
    end
    return -1;
  endfunction

  // Shift
  // Inputs change 1 ns after the falling edge and outputs are sampled 1 ns before the rising
  // edge, so that no input moves near an edge of the zero-delay netlist.
  initial begin
    set_clocks(1'b0);
    set_shift_mode();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      drive_functional_inputs();
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
      #3;
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      #1;
      set_clocks(1'b1);
      #5;
      set_clocks(1'b0);
    end
    judge();
    $finish;
  end

  // Chains
  task automatic judge();
    int failures = 0;
    int on_chains = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      bit inverted;
      int length = chain_delay(chain, chain, inverted);
      if (length > 0) begin
        string polarity = inverted ? "inverting" : "non-inverting";
        on_chains += length;
        $display("chain %0d: length %0d, %s, PASS", chain, length, polarity);
        continue;
      end
      failures++;
      if (length == 0) begin
        $display("chain %0d: scan_in[%0d] reaches scan_out[%0d] through no flop, FAIL", chain, chain, chain);
        continue;
      end
      // Where the output comes from instead
      for (int other = 0; other < SCAN_CHAINS; other++) begin
        int delay = chain_delay(chain, other, inverted);
        if (other != chain && delay >= 0) begin
          $display("chain %0d: scan_out[%0d] carries scan_in[%0d] after %0d cycles, FAIL", chain, chain, other, delay);
          length = delay;
        end
      end
      if (length < 0) begin
        $display("chain %0d: scan_out[%0d] never carries the pattern of any scan_in, FAIL", chain, chain);
      end
    end

    // Every scan flop on exactly one chain
    if (failures == 0) begin
      string verdict = on_chains == SCAN_FLOPS ? "PASS" : "FAIL";
      failures += on_chains != SCAN_FLOPS;
      $display("scan flops: %0d on chains, %0d in the netlist, %s", on_chains, SCAN_FLOPS, verdict);
    end

    if (failures) begin
      $display("scan flush %s: fail", LEVEL);
      $fatal(1, "%0d failures", failures);
    end
    $display("scan flush %s: pass", LEVEL);
  endtask

endmodule
