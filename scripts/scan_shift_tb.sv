// Scan shift through every chain of the routed netlist
`timescale 1ns/10ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 10ns;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         event_valid;
  wire [127:0] event_data;
  wire         ring_out_valid;
  wire  [47:0] ring_out_data;

  bi_flow_checker dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .host0_valid(1'b0),
    .host0_header('0),
    .host1_valid(1'b0),
    .host1_header('0),
    .device0_valid(1'b0),
    .device0_header('0),
    .device1_valid(1'b0),
    .device1_header('0),
    .event_valid(event_valid),
    .event_data(event_data),
    .event_ready(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_data('0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_station_id('0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks shift at the tester's rate, in phase.
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;

  int longest;
  int cycles;
  logic [CHAINS-1:0] sent [$];
  int faults [CHAINS];
  int checked [CHAINS];
  logic [31:0] pattern [CHAINS];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
      pattern[chain] = 32'h1234_5679 * (chain + 1);
      faults[chain] = 0;
      checked[chain] = 0;
    end
    cycles = longest + 200;

    // Inputs change and outputs are sampled at the falling edge, half a period from every shift.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = sent[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (faults[chain] < 3)
              $display("chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            faults[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        // a 32-bit Galois LFSR for each chain
        pattern[chain] = {1'b0, pattern[chain][31:1]} ^ (pattern[chain][0] ? 32'h8020_0003 : 32'h0);
        scan_in[chain] = pattern[chain][0];
      end
      sent.push_back(scan_in);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, CHAIN_LENGTH[chain], checked[chain], faults[chain]);
      if (faults[chain] || checked[chain] < 200) $error("scan chain %0d fails", chain);
    end
    $display("scan shift done");
    $finish;
  end

endmodule
