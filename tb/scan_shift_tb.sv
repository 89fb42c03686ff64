// Shifts a pseudo-random pattern through every scan chain of a stitched netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  // Chain table and DUT instance, written for each netlist by scripts/scan_shift.tcl
  `include "scan_chains.svh"

  logic clk = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire  [SCAN_WIDTH-1:0] scan_out;

  `include "scan_dut.svh"

  always #5 clk = !clk;                 // 100 MHz shift clock

  bit pattern [CHAINS][CYCLES];
  bit [31:0] state [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];

  // Each scan_out is sampled and each scan_in changed on the falling edge. The
  // bit that enters on rising edge k leaves a chain of n flops before edge k + n.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h2545f491 ^ (32'h9e3779b9 * (chain + 1));
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // CHECK
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length(chain)) begin
          if (scan_out[chain_out(chain)] !== (pattern[chain][cycle - chain_length(chain)] ^ chain_inverts(chain))) begin
            errors[chain]++;
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle;
            end
          end
        end
      end

      // NEXT BITS
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        pattern[chain][cycle] = state[chain][0];
        scan_in[chain_in(chain)] = pattern[chain][cycle];
      end
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("pass  %s: scan_in[%0d] to scan_out[%0d], %0d flops, %0d bits checked", chain_label(chain),
                 chain_in(chain), chain_out(chain), chain_length(chain), CYCLES - chain_length(chain));
      end else begin
        $display("FAIL  %s: scan_in[%0d] to scan_out[%0d], %0d flops, %0d of %0d bits wrong, first at cycle %0d",
                 chain_label(chain), chain_in(chain), chain_out(chain), chain_length(chain), errors[chain],
                 CYCLES - chain_length(chain), first_error[chain]);
      end
    end
    $finish;
  end

endmodule
