// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int MARGIN = 32;
  localparam realtime PERIOD = 40ns;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Hold every functional input idle and both resets released
  eldorado_bac dut (
    .pix_clk(clock),
    .cfg_clk(clock),
    .pix_rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(1'b0),
    .in_sol(1'b0),
    .in_sof(1'b0),
    .in_data(24'd0),
    .out_valid(),
    .out_sol(),
    .out_sof(),
    .out_data(),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(16'd0),
    .reg_ack(),
    .reg_rdata()
  );

  always #(PERIOD / 2) clock = ~clock;

  int length [CHAINS];
  bit invert [CHAINS];
  bit [CHAINS-1:0] sent [MAX_CYCLES];
  bit [CHAINS-1:0] seen [MAX_CYCLES];
  logic [31:0] state [CHAINS];

  // Step a 32-bit Galois LFSR (x^32 + x^22 + x^2 + x + 1)
  function automatic logic [31:0] advance(input logic [31:0] value);
    return (value >> 1) ^ (value[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  // Count the bits of one pattern that do not come out after the given delay
  function automatic int mismatches(input int chain, input int delay, input int first, input int last);
    int count;
    count = 0;
    for (int bit_index = first; bit_index < last; bit_index++) begin
      if (seen[bit_index + delay][chain] != (sent[bit_index][chain] ^ invert[chain])) count++;
    end
    return count;
  endfunction

  // Shift two patterns, each longer than any chain, and keep what comes out
  task automatic shift_patterns(input int bits, input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle == 0 || cycle == bits) begin
        $display("scan_shift: shifting pattern %0d, %0d bits a chain", cycle == 0 ? 1 : 2, bits);
        for (int chain = 0; chain < CHAINS; chain++) begin
          state[chain] = 32'h1 + 32'h9E37_79B9 * (chain + 1) + (cycle == 0 ? 32'h0 : 32'h5A5A_0F0F);
        end
      end
      @(negedge clock);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = state[chain][0];
        state[chain] = advance(state[chain]);
      end
      scan_in = sent[cycle];
    end
    $display("scan_shift: %0d shift cycles done", cycles);
  endtask

  // Judge each chain at its traced length, then find every delay that fits
  task automatic judge(input int bits, input int cycles, output int failed);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first_pattern;
      int second_pattern;
      string delays;
      int matched;
      bit exact;

      delays = "";
      matched = 0;
      if (length[chain] > 0) begin
        first_pattern = mismatches(chain, length[chain], 0, bits);
        second_pattern = mismatches(chain, length[chain], bits, 2 * bits);
      end else begin
        first_pattern = bits;
        second_pattern = bits;
      end
      for (int delay = 1; delay <= 2 * bits; delay++) begin
        if (mismatches(chain, delay, 0, cycles - delay) == 0) begin
          delays = {delays, matched ? ", " : "", $sformatf("%0d", delay)};
          matched++;
        end
      end
      exact = first_pattern == 0 && second_pattern == 0 && matched == 1 && length[chain] > 0;
      $display("scan_shift: chain %0d, %0d flops traced: %0d and %0d of %0d bits wrong in patterns 1 and 2, %s, %s",
               chain, length[chain], first_pattern, second_pattern, bits,
               matched ? $sformatf("scan_out follows scan_in after %s cycles", delays)
                       : $sformatf("no delay up to %0d cycles fits", 2 * bits),
               exact ? "PASS" : "FAIL");
      if (!exact) failed++;
    end
  endtask

  initial begin
    string key;
    int longest;
    int bits;
    int cycles;
    int failed;

    // Read the traced lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, length[chain])) begin
        $display("scan_shift: no +length%0d given", chain);
        length[chain] = 0;
      end
      key = $sformatf("invert%0d=%%d", chain);
      invert[chain] = $value$plusargs(key, value) ? value[0] : 1'b0;
      if (length[chain] > longest) longest = length[chain];
    end
    bits = longest + MARGIN;
    cycles = 2 * bits + longest + 1;

    if (longest == 0 || cycles > MAX_CYCLES) begin
      $display("scan_shift: chains of up to %0d flops do not fit the testbench", longest);
      $display("SCAN_SHIFT FAIL");
    end else begin
      shift_patterns(bits, cycles);
      judge(bits, cycles, failed);
      if (failed) $display("SCAN_SHIFT FAIL: %0d chains", failed);
      else $display("SCAN_SHIFT PASS");
    end
    $finish;
  end

endmodule
