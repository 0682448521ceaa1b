// ============================================================================
// scan_shift_tb.sv
// Shift through every scan chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAINS, LENGTH_LIMIT and SCAN_FLOPS come from the command line
  localparam int    CHAINS       = `CHAINS;
  localparam int    LENGTH_LIMIT = `LENGTH_LIMIT;
  localparam int    SCAN_FLOPS   = `SCAN_FLOPS;
  localparam real   PERIOD       = 40.0;
  localparam int    MAX_REPORTS  = 10;

  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  // Each cycle sets scan_in 10 ns before the rising edge and reads scan_out
  // 25 ns after it, once a lockup latch at a chain end has opened at the
  // falling edge.
  always #(PERIOD / 2) shift_clk = ~shift_clk;

  `include "scan_shift_dut.svh"

  int          cycle;
  int          failures;
  int          length [CHAINS];
  int          found [CHAINS];
  int          first [CHAINS];
  int          total;
  int          seed = 1;
  logic [CHAINS-1:0] observed;

  task automatic next_cycle(input logic [CHAINS-1:0] bits);
    #(PERIOD / 8);
    scan_in = bits;
    @(posedge shift_clk);
    cycle++;
    #(PERIOD / 2 + PERIOD / 8);
    observed = scan_out;
  endtask

  // ---- Flush and measure ------------------------------------------------------
  // A single 1 follows LENGTH_LIMIT zeros. The chain length is the number of
  // rising edges from the one that takes the 1 to the read that shows it.
  task automatic measure(input int pass);
    int start;
    for (int chain = 0; chain < CHAINS; chain++) begin
      found[chain] = 0;
    end
    repeat (LENGTH_LIMIT + 2) next_cycle('0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (observed[chain] !== 1'b0) begin
        $display("SCAN SHIFT FAIL: chain %0d reads %b after %0d zeros, pass %0d", chain, observed[chain], LENGTH_LIMIT + 2, pass);
        failures++;
      end
    end
    for (int step = 0; step <= LENGTH_LIMIT + 1; step++) begin
      next_cycle(step == 0 ? '1 : '0);
      if (step == 0) begin
        start = cycle;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (found[chain] == 0 && observed[chain] === 1'b1) begin
          found[chain] = cycle - start + 1;
        end else if (found[chain] == 0 && observed[chain] !== 1'b0) begin
          if (failures < MAX_REPORTS) begin
            $display("SCAN SHIFT FAIL: chain %0d reads %b at step %0d, pass %0d", chain, observed[chain], step, pass);
          end
          failures++;
          found[chain] = -1;
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (found[chain] <= 0) begin
        $display("SCAN SHIFT FAIL: chain %0d shows no 1 within %0d cycles, pass %0d", chain, LENGTH_LIMIT + 1, pass);
        failures++;
      end
    end
  endtask

  // ---- Pattern ----------------------------------------------------------------
  // Each chain takes a random pattern of twice its length, and every bit must
  // come out exactly its length later.
  task automatic pattern_test();
    int longest;
    int errors [CHAINS];
    int compared [CHAINS];
    logic [CHAINS-1:0] bits;
    logic pattern [CHAINS][2 * LENGTH_LIMIT];
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      compared[chain] = 0;
      for (int index = 0; index < 2 * length[chain]; index++) begin
        pattern[chain][index] = 1'($urandom);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    for (int step = 0; step < 3 * longest; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = step < 2 * length[chain] ? pattern[chain][step] : 1'b0;
      end
      next_cycle(bits);
      // The bit taken at this edge shows after length - 1 further edges
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = step - length[chain] + 1;
        if (index >= 0 && index < 2 * length[chain]) begin
          compared[chain]++;
          if (observed[chain] !== pattern[chain][index]) begin
            if (errors[chain] < MAX_REPORTS) begin
              $display("SCAN SHIFT FAIL: chain %0d bit %0d reads %b, shifted in %b", chain, index, observed[chain], pattern[chain][index]);
            end
            errors[chain]++;
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d pattern bits compared, %0d errors", chain, length[chain], compared[chain], errors[chain]);
      if (compared[chain] != 2 * length[chain] || errors[chain] != 0) begin
        failures++;
      end
    end
  endtask

  // ---- Sequence ---------------------------------------------------------------
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    measure(1);
    for (int chain = 0; chain < CHAINS; chain++) first[chain] = found[chain];
    measure(2);
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = first[chain];
      if (first[chain] != found[chain]) begin
        $display("SCAN SHIFT FAIL: chain %0d measured %0d, then %0d", chain, first[chain], found[chain]);
        failures++;
      end
    end
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: measured %0d, then %0d", chain, first[chain], found[chain]);
      total += length[chain];
    end

    // The pattern runs on lengths that are known, even when they do not
    // add up, so that a break also shows as wrong bits
    if (failures == 0) begin
      if (total != SCAN_FLOPS) begin
        $display("SCAN SHIFT FAIL: chains hold %0d flops, the netlist has %0d scan flops", total, SCAN_FLOPS);
        failures++;
      end
      pattern_test();
    end
    $display("cycles %0d, failures %0d", cycle, failures);
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
