// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam realtime SHIFT_PERIOD = 10.0;
  localparam int TAIL_CYCLES = 64;

  logic shift_clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Inputs left open float to Z, which the scan muxes ignore while
  // scan_en is high.
`ifdef SCAN_TOP
  ring_stop dut (
    .clk(shift_clock),
    .reg_clk(shift_clock),
    .rst_n(1'b1),
    .reg_rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  `SCAN_LEVEL dut (
    .clk(shift_clock),
    .rst(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  bit pattern [CHAINS][$];
  int first_known [CHAINS];
  int mismatches [CHAINS];
  int longest;
  int failures;

  // Expected scan_out of a chain after a number of shift edges
  function automatic logic expected_out(int chain, int edges);
    if (edges < CHAIN_LENGTH[chain]) begin
      return 1'bx;
    end
    return pattern[chain][edges - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
  endfunction

  // Compare every chain's output after a number of shift edges
  task automatic compare(int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected = expected_out(chain, edges);
      if (first_known[chain] < 0 && scan_out[chain] !== 1'bx) begin
        first_known[chain] = edges;
      end
      if (scan_out[chain] !== expected) begin
        if (mismatches[chain] < 5) begin
          $display("scan_tb: chain %0d after %0d edges: scan_out %b, expected %b",
                   chain, edges, scan_out[chain], expected);
        end
        mismatches[chain]++;
      end
    end
  endtask

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
      mismatches[chain] = 0;
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    $display("scan_tb: %0d chains, longest %0d flops, shifting %0d cycles",
             CHAINS, longest, longest + TAIL_CYCLES);

    // start unknown, with scan_en high
    #(SHIFT_PERIOD / 2);
    compare(0);

    // shift random bits into every chain
    for (int edges = 1; edges <= longest + TAIL_CYCLES; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back($urandom_range(1));
        scan_in[chain] = pattern[chain][edges - 1];
      end
      #(SHIFT_PERIOD / 2) shift_clock = 1'b1;
      #(SHIFT_PERIOD / 2) shift_clock = 1'b0;
      compare(edges);
      if (edges % 1000 == 0) begin
        $display("scan_tb: %0d cycles shifted", edges);
      end
    end

    // report each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] < 0) begin
        $display("scan_tb: chain %0d: %0d flops%s, output never known, %0d mismatches",
                 chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? " inverting" : "", mismatches[chain]);
      end else begin
        $display("scan_tb: chain %0d: %0d flops%s, output known after %0d cycles, %0d mismatches",
                 chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? " inverting" : "",
                 first_known[chain], mismatches[chain]);
      end
      if (mismatches[chain] != 0 || first_known[chain] != CHAIN_LENGTH[chain]) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $error("scan_tb: %0d of %0d chains failed", failures, CHAINS);
    end
    $display("scan_tb: %s", failures == 0 ? "all chains shift" : "failed");
    $finish;
  end

endmodule
