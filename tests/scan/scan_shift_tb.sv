`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int PATTERN = LONGEST + 64;

  logic                  shift_clk = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in_drive = '0;
  wire  [SCAN_WIDTH-1:0] scan_out_seen;

  `include "scan_dut.svh"

  // 100 MHz shift clock on every clock port
  always #5 shift_clk = ~shift_clk;

  logic pattern [CHAINS][PATTERN];
  logic seen [CHAINS][PATTERN];
  logic parity [CHAINS];
  int   failures = 0;
  int   seed = 1;
  int   errors;
  int   first;
  logic expected;
  string polarity;
  string first_failure;

  task automatic fail(input string message);
    if (failures == 0) begin
      first_failure = message;
    end
    failures++;
    $display("scan-shift: %s", message);
  endtask

  // delay, in shifts, at which the output repeats the pattern, or -1
  function automatic int delay_found(input int chain);
    bit equal;
    bit inverted;
    for (int delay = 1; delay < PATTERN - 32; delay++) begin
      equal = 1;
      inverted = 1;
      for (int step = delay; step < PATTERN; step++) begin
        if (seen[chain][step] !== pattern[chain][step - delay]) begin
          equal = 0;
        end
        if (seen[chain][step] !== !pattern[chain][step - delay]) begin
          inverted = 0;
        end
      end
      if (equal || inverted) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    // Zeros fill every chain first. Each QN stage inverts, so the output then settles to the
    // parity of the inversions along the chain, which the pattern is compared against.
    repeat (LONGEST + 4) @(negedge shift_clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      parity[chain] = scan_out_seen[out_bit(chain)];
      if ($isunknown(parity[chain])) begin
        fail($sformatf("chain %0d (scan_in[%0d] to scan_out[%0d]) still gives %b after %0d shifts of zeros",
          chain, in_bit(chain), out_bit(chain), parity[chain], LONGEST + 4));
      end
    end

    // random pattern, applied and sampled at the falling edge
    for (int step = 0; step < PATTERN; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][step] = scan_out_seen[out_bit(chain)];
        pattern[chain][step] = $random(seed) & 1;
        scan_in_drive[in_bit(chain)] = pattern[chain][step];
      end
      @(negedge shift_clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = 0;
      first = -1;
      for (int step = 0; step < PATTERN; step++) begin
        expected = step < chain_length(chain) ? parity[chain] : pattern[chain][step - chain_length(chain)] ^ parity[chain];
        if (seen[chain][step] !== expected) begin
          errors++;
          if (first < 0) begin
            first = step;
          end
        end
      end
      if (errors) begin
        fail($sformatf("chain %0d (scan_in[%0d] to scan_out[%0d], %s, %0d flops): %0d of %0d bits wrong from shift %0d, pattern seen after %0d shifts",
          chain, in_bit(chain), out_bit(chain), chain_clock(chain), chain_length(chain), errors, PATTERN, first, delay_found(chain)));
      end else begin
        polarity = parity[chain] ? "inverting" : "not inverting";
        $display("scan-shift: chain %0d (scan_in[%0d] to scan_out[%0d], %s): %0d flops, %s", chain, in_bit(chain),
          out_bit(chain), chain_clock(chain), chain_length(chain), polarity);
      end
    end

    if (failures) begin
      $display("scan-shift: FAIL: %s", first_failure);
      $fatal(1);
    end
    $display("scan-shift: pass");
    $finish;
  end

endmodule
