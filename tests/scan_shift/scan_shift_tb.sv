`timescale 1ns / 1ps

module scan_shift_tb;

  `include "harness.svh"

  localparam real scan_period = 10.0;
  localparam int search_window = 64;

  int longest;
  int cycles;
  bit stimulus [chain_count][];
  logic response [chain_count][];

  // xorshift, one seed a chain, so that chains carry different data
  function automatic int unsigned next_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int count_mismatches(int chain, int delay, bit invert);
    int mismatches;
    mismatches = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (response[chain][cycle] !== (stimulus[chain][cycle - delay] ^ invert)) begin
        mismatches++;
      end
    end
    return mismatches;
  endfunction

  initial begin
    int unsigned state [chain_count];
    int failures;
    int mismatches;
    int unknown;
    int unflushed;
    int first;
    int observed;
    bit observed_invert;

    failures = 0;
    longest = 0;
    foreach (chain_length[chain]) begin
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end

    // 0011 for one chain length, then random for another
    cycles = 2 * longest + 2 * search_window;
    foreach (stimulus[chain]) begin
      stimulus[chain] = new[cycles];
      response[chain] = new[cycles];
      state[chain] = 32'h9e37_79b9 + 32'h1000_0193 * chain;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < longest + search_window) begin
          stimulus[chain][cycle] = cycle[1];
        end else begin
          state[chain] = next_random(state[chain]);
          stimulus[chain][cycle] = state[chain][16];
        end
      end
    end

    // Shift mode with every other input low. The resets stay asserted to show that scan_mode holds the
    // synchronizers released.
    clear_inputs();
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_clk = 1'b0;
    #(scan_period);

    // sample and drive while scan_clk is low
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(scan_period / 4);
      for (int chain = 0; chain < chain_count; chain++) begin
        response[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain][cycle];
      end
      #(scan_period / 4);
      scan_clk = 1'b1;
      #(scan_period / 2);
      scan_clk = 1'b0;
    end

    // compare after each chain has flushed
    for (int chain = 0; chain < chain_count; chain++) begin
      mismatches = 0;
      unknown = 0;
      unflushed = 0;
      first = -1;
      for (int cycle = 0; cycle < chain_length[chain]; cycle++) begin
        if ($isunknown(response[chain][cycle])) begin
          unflushed++;
        end
      end
      for (int cycle = chain_length[chain]; cycle < cycles; cycle++) begin
        if ($isunknown(response[chain][cycle])) begin
          unknown++;
        end
        if (response[chain][cycle] !== (stimulus[chain][cycle - chain_length[chain]] ^ chain_inverted[chain])) begin
          mismatches++;
          if (first < 0) begin
            first = cycle;
          end
        end
      end
      if (mismatches == 0) begin
        $display("scan_shift chain %0d: length %0d, %s, %0d bits compared, %0d unknown before the flush: pass",
                 chain, chain_length[chain], chain_inverted[chain] ? "inverted" : "not inverted",
                 cycles - chain_length[chain], unflushed);
      end else begin
        observed = -1;
        failures++;
        for (int delay = chain_length[chain] - search_window; delay <= chain_length[chain] + search_window; delay++) begin
          if (delay < 1 || observed >= 0) begin
            continue;
          end
          for (int invert = 0; invert < 2; invert++) begin
            if (observed < 0 && count_mismatches(chain, delay, invert[0]) == 0) begin
              observed = delay;
              observed_invert = invert[0];
            end
          end
        end
        $display("scan_shift chain %0d: length %0d, %s: FAIL, %0d of %0d bits wrong (%0d unknown), first at cycle %0d",
                 chain, chain_length[chain], chain_inverted[chain] ? "inverted" : "not inverted", mismatches,
                 cycles - chain_length[chain], unknown, first);
        if (observed >= 0) begin
          $display("scan_shift chain %0d: shifts as a chain of %0d, %s", chain, observed,
                   observed_invert ? "inverted" : "not inverted");
        end else begin
          $display("scan_shift chain %0d: matches no length within %0d of the listed one", chain, search_window);
        end
      end
    end

    if (failures == 0) begin
      $display("TEST PASS");
      $finish;
    end
    $display("TEST FAIL");
    $fatal(1, "%0d of %0d chains failed", failures, chain_count);
  end

endmodule
