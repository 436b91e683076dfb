// Control outputs of the routed netlist after reset, from an unknown start
`timescale 1ns/10ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 1ns;
  localparam realtime RING_PERIOD = 10ns;
  localparam int RESET_RING_CYCLES = 4;
  localparam int SETTLE_CORE_CYCLES = 8;
  localparam int WATCH_CORE_CYCLES = 400;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  wire  [15:0] scan_out;
  wire         event_valid;
  wire [127:0] event_data;
  wire         ring_out_valid;
  wire  [47:0] ring_out_data;

  bi_flow_checker dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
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
    .ring_station_id(4'd3),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  int unknown_cycles;
  string first_unknown;

  // Every control output is sampled at the falling core edge once both resets have been released
  // and the fourth edge of each clock has passed.
  task automatic watch(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      if ($isunknown({event_valid, ring_out_valid, scan_out})) begin
        if (unknown_cycles == 0)
          first_unknown = $sformatf("at %0t: event_valid %b, ring_out_valid %b, scan_out %b", $time, event_valid, ring_out_valid, scan_out);
        unknown_cycles++;
      end
    end
  endtask

  initial begin
    unknown_cycles = 0;
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    repeat (SETTLE_CORE_CYCLES) @(posedge core_clk);
    watch(WATCH_CORE_CYCLES);
    $display("reset: %0d of %0d cycles with an unknown control output", unknown_cycles, WATCH_CORE_CYCLES);
    if (unknown_cycles) begin
      $display("reset: first %s", first_unknown);
      $error("a control output is unknown after reset");
    end
    $finish;
  end

endmodule
