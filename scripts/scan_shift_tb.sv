// ============================================================================
// scan_shift_tb.sv  Scan shift through every chain of one level
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD  = 10.0;
  localparam int  LONGEST = max_length();
  localparam int  FLUSH   = LONGEST + 8;
  localparam int  SHIFTS  = LONGEST + 256;
  localparam int  SHOWN   = 4;

  function automatic int max_length();
    int longest = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
    end
    return longest;
  endfunction

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Level under test, in shift mode
`ifdef SCAN_TOP
  arras_amq dut (
    .core_clk    (1'b0),
    .port_clk0   (1'b0),
    .port_clk1   (1'b0),
    .port_clk2   (1'b0),
    .port_clk3   (1'b0),
    .ring_clk    (1'b0),
    .scan_clk    (clk),
    .core_rst_n  (1'b1),
    .port_rst_n0 (1'b1),
    .port_rst_n1 (1'b1),
    .port_rst_n2 (1'b1),
    .port_rst_n3 (1'b1),
    .ring_rst_n  (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  // The top's clock multiplexers give every clock pin scan_clk in test mode.
  amq_port dut (
    .core_clk    (clk),
    .port_clk    (clk),
    .ring_clk    (clk),
    .core_rst_n  (1'b1),
    .port_rst_n  (1'b1),
    .ring_rst_n  (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // Pattern and check
  // Every scan flop drives its successor from QN, so a chain of odd length
  // returns the pattern inverted. scan_out is sampled just before each rising
  // edge, after the last lockup latch has opened on the falling edge.
  logic [CHAINS-1:0] pattern [SHIFTS];
  int                mismatches [CHAINS];
  int                failed;

  initial begin
    foreach (pattern[shift]) pattern[shift] = CHAINS'($urandom());
    foreach (mismatches[chain]) mismatches[chain] = 0;

    repeat (FLUSH) @(negedge clk) scan_in = '0;

    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge clk);
      scan_in = pattern[shift];
      #(PERIOD / 2 - 0.1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic sent;
        logic expected;
        sent     = shift >= LENGTH[chain] ? pattern[shift - LENGTH[chain]][chain] : 1'b0;
        expected = sent ^ LENGTH[chain][0];
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < SHOWN) begin
            $display("scan chain %0d: shift %0d, scan_out %b, expected %b", chain, shift, scan_out[chain], expected);
          end
          mismatches[chain]++;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d: length %0d, %0d shifts checked, %0d mismatches%s", chain, LENGTH[chain], SHIFTS,
               mismatches[chain], mismatches[chain] ? ", FAILED" : "");
      if (mismatches[chain]) failed++;
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed) $error("scan shift failed on %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
