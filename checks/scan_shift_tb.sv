// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

`include "scan_shift_chains.svh"

localparam realtime PERIOD = 10ns;
localparam int CHECKED_BITS = 256;

function automatic int longest();
  int result = 0;
  foreach (LENGTH[chain]) begin
    result = LENGTH[chain] > result ? LENGTH[chain] : result;
  end
  return result;
endfunction

localparam int CYCLES = longest() + CHECKED_BITS;

logic clock = 1'b0;
logic [CHAINS-1:0] scan_in = '0;
wire [CHAINS-1:0] scan_out;

`include "scan_shift_design.svh"

bit shifted [CHAINS][CYCLES];
int checked [CHAINS];
int mismatches [CHAINS];
int first_mismatch [CHAINS];
logic first_seen [CHAINS];
int seed;
int failed;

// Each cycle compares every output with the bit shifted in LENGTH cycles
// before, then drives the next bits, both in the low phase of the clock
initial begin
  if (!$value$plusargs("seed=%d", seed)) begin
    seed = 1;
  end
  void'($urandom(seed));
  foreach (first_mismatch[chain]) begin
    first_mismatch[chain] = -1;
  end

  for (int cycle = 0; cycle < CYCLES; cycle++) begin
    #(PERIOD / 4);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= LENGTH[chain]) begin
        checked[chain]++;
        if (scan_out[chain] !== (shifted[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
          mismatches[chain]++;
          if (first_mismatch[chain] < 0) begin
            first_mismatch[chain] = cycle;
            first_seen[chain] = scan_out[chain];
          end
        end
      end
      shifted[chain][cycle] = $urandom_range(1);
      scan_in[chain] = shifted[chain][cycle];
    end
    #(PERIOD / 4) clock = 1'b1;
    #(PERIOD / 2) clock = 1'b0;
  end

  // Results by chain
  for (int chain = 0; chain < CHAINS; chain++) begin
    if (mismatches[chain] == 0 && checked[chain] > 0) begin
      $display("pass chain %0d: %0d flops, %0s, %0d bits", chain, LENGTH[chain],
               INVERTED[chain] ? "inverted" : "not inverted", checked[chain]);
    end else begin
      failed++;
      $display("FAIL chain %0d: %0d flops, %0s, %0d of %0d bits wrong, first at cycle %0d (scan_out %b)",
               chain, LENGTH[chain], INVERTED[chain] ? "inverted" : "not inverted",
               mismatches[chain], checked[chain], first_mismatch[chain], first_seen[chain]);
    end
  end
  if (failed > 0) begin
    $fatal(1, "scan shift: %0d of %0d chains failed", failed, CHAINS);
  end
  $display("scan shift: all %0d chains pass", CHAINS);
  $finish;
end

endmodule
