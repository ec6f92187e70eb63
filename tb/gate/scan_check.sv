// ----------------------------------------------------------------------------
// scan_check.sv  Scan chain shift stimulus and output check
// ----------------------------------------------------------------------------

module scan_check #(
  parameter int CHAINS             = 1,
  parameter int LONGEST            = 1,
  parameter int LENGTH    [CHAINS] = '{default: 1},
  parameter bit INVERTING [CHAINS] = '{default: 1'b0},
  parameter int WINDOW             = 256
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLES     = LONGEST + WINDOW;
  localparam int MAX_ERRORS = 10;
  localparam int MIN_MATCH  = 32;

  logic        sent     [CHAINS][CYCLES + 1];
  logic        received [CHAINS][CYCLES + 1];
  logic [31:0] lfsr     [CHAINS];

  // ---- Stimulus ----
  // A maximal-length 32-bit LFSR a chain, each from its own seed, so that
  // within a run neither a wrong delay nor a chain from another input matches.
  function automatic logic [31:0] step(input logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k]    = 32'h1D87_2B41 ^ (32'h9E37_79B9 * (k + 1));
      sent[k][0] = lfsr[k][0];
      scan_in[k] = lfsr[k][0];
    end
  end

  // ---- Shift ----
  // Inputs change and outputs are sampled at the falling edge, so
  // received[k][m] is the chain output after m rising edges and must equal
  // the bit sent ahead of edge m - LENGTH. A falling edge ahead of the first
  // rising one, as from X at time 0, shifts nothing and is not counted.
  int   cycle   = 0;
  logic started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @(negedge clk) begin
    if (started && cycle < CYCLES) begin
      cycle = cycle + 1;
      for (int k = 0; k < CHAINS; k++) begin
        received[k][cycle] = scan_out[k];
        lfsr[k]            = step(lfsr[k]);
        sent[k][cycle]     = lfsr[k][0];
        scan_in[k]         = lfsr[k][0];
      end
    end
  end

  // ---- Measurement ----
  function automatic bit agrees(input int k, input int source, input int delay, input bit inverting);
    for (int m = (delay > CYCLES - WINDOW ? delay : CYCLES - WINDOW); m <= CYCLES; m++)
      if (received[k][m] !== (sent[source][m - delay] ^ inverting))
        return 1'b0;
    return 1'b1;
  endfunction

  // The output is compared over the last WINDOW cycles, or from the cycle
  // in which a longer chain would be flushed, with its own chain input
  // first and then with the others, so that a chain carrying another
  // chain's stream is named.
  task automatic measure(input int k);
    for (int offset = 0; offset < CHAINS; offset++)
      for (int delay = 1; delay <= CYCLES - MIN_MATCH; delay++)
        for (int inverting = 0; inverting < 2; inverting++)
          if (agrees(k, (k + offset) % CHAINS, delay, inverting)) begin
            $display("scan: chain %0d measured as scan_in[%0d] through %0d flops inverting %0d",
                     k, (k + offset) % CHAINS, delay, inverting);
            return;
          end
    $display("scan: chain %0d matches no chain input, delay and polarity", k);
  endtask

  // ---- Verdict ----
  // Every output bit from the flush on is checked, so a chain that is too
  // long shows unknown bits from its start state.
  int failed_chains = 0;

  task automatic finish();
    for (int k = 0; k < CHAINS; k++) begin
      int unknown = 0;
      int wrong   = 0;
      for (int m = LENGTH[k]; m <= CYCLES; m++) begin
        if ($isunknown(received[k][m])) begin
          if (unknown < MAX_ERRORS)
            $display("scan: chain %0d output unknown after %0d edges", k, m);
          unknown++;
        end else if (received[k][m] !== (sent[k][m - LENGTH[k]] ^ INVERTING[k])) begin
          if (wrong < MAX_ERRORS)
            $display("scan: chain %0d output %b after %0d edges, expected %b", k, received[k][m], m,
                     sent[k][m - LENGTH[k]] ^ INVERTING[k]);
          wrong++;
        end
      end
      if (unknown || wrong) begin
        failed_chains++;
        $display("scan: chain %0d FAIL, expected %0d flops inverting %0d: %0d unknown and %0d wrong of %0d bits",
                 k, LENGTH[k], INVERTING[k], unknown, wrong, CYCLES - LENGTH[k] + 1);
        measure(k);
      end else begin
        $display("scan: chain %0d pass, %0d flops inverting %0d, %0d bits checked",
                 k, LENGTH[k], INVERTING[k], CYCLES - LENGTH[k] + 1);
      end
    end
  endtask

  initial begin
    wait (cycle == CYCLES);
    finish();
    if (failed_chains) begin
      $display("SCAN FAIL: %0d of %0d chains", failed_chains, CHAINS);
      $error("scan chains failed");
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
