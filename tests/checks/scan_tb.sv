`timescale 1ns / 1ps

module scan_tb;
  `include "scan_level.svh"

  // The shift mode runs every clock at 100 MHz. The fabric clock is 3 ns late, so that the two
  // domains never share an edge.
  localparam realtime Period = 10ns;
  localparam realtime DomainOffset = 3ns;
  localparam int ResetCycles = 4;

  logic [Cycles-1:0] sent [Chains];
  logic [Cycles-1:0] seen [Chains];
  logic [Chains-1:0] finished = '0;

  for (genvar domain = 0; domain < Domains; domain++) begin : g_clock
    initial begin
      #(domain * DomainOffset);
      forever #(Period / 2) clock[domain] = ~clock[domain];
    end
  end

  // shift mode and reset
  initial begin
    test_mode = 1'b1;
    scan_en = 1'b1;
    reset_n = 1'b0;
    repeat (ResetCycles) @(posedge clock[0]);
    reset_n = 1'b1;
  end

  // Every chain shifts a 31-bit maximal-length sequence, from a seed of its own, on the clock of its
  // flip-flops. The input is driven and the output sampled a quarter period after each rising edge.
  for (genvar chain = 0; chain < Chains; chain++) begin : g_chain
    initial begin
      logic [30:0] state;
      state = 31'h2545_f491 ^ (31'(chain + 1) * 31'h0019_660d);
      wait (reset_n === 1'b1);
      for (int cycle = 0; cycle < Cycles; cycle++) begin
        @(posedge clock[Domain[chain]]);
        #(Period / 4);
        seen[chain][cycle] = chain_out[chain];
        sent[chain][cycle] = state[30];
        chain_in[chain] = state[30];
        state = {state[29:0], state[30] ^ state[27]};
      end
      finished[chain] = 1'b1;
    end
  end

  function automatic int mismatches(int chain, int lag, bit inverted);
    int count = 0;
    for (int cycle = lag; cycle < lag + Window; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - lag] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  // verdict of each chain, and the lag and polarity that fit a failing one best
  initial begin
    wait (&finished);
    for (int chain = 0; chain < Chains; chain++) begin
      int wrong;
      int best_lag;
      bit best_inverted;
      int best_wrong;
      wrong = mismatches(chain, Lag[chain], Inverted[chain]);
      if (wrong == 0) begin
        $display("scan chain %0d: 0 of %0d bits wrong", chain, Window);
        continue;
      end
      best_wrong = Window + 1;
      for (int lag = (Lag[chain] > Search ? Lag[chain] - Search : 1); lag <= Lag[chain] + Search; lag++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          int count;
          count = mismatches(chain, lag, inverted[0]);
          if (count < best_wrong) begin
            best_wrong = count;
            best_lag = lag;
            best_inverted = inverted[0];
          end
        end
      end
      if (best_wrong == 0) begin
        $display("scan chain %0d: %0d of %0d bits wrong, the output follows the input %0d cycles later, %s",
                 chain, wrong, Window, best_lag, best_inverted ? "inverted" : "not inverted");
      end else begin
        $display("scan chain %0d: %0d of %0d bits wrong, no lag within %0d cycles of %0d fits", chain, wrong,
                 Window, Search, Lag[chain]);
      end
    end
    $display("scan shift: done");
    $finish;
  end

  initial begin
    #(Period * (Cycles + ResetCycles + 10));
    $display("scan shift: stopped by the watchdog, %0d of %0d chains finished", $countones(finished), Chains);
    $finish;
  end
endmodule
