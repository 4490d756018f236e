// Blend range harness

`timescale 1ns/1ps

module blend_range_tb;

  import bac_pkg::*;

  localparam int REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [23:0] resampled = '0;
  logic [23:0] medians = '0;
  logic [9:0]  weights = '0;
  logic        out_valid;
  logic        out_sol;
  logic        out_sof;
  logic [23:0] blended;

  bac_blend blend (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_sol(1'b0),
    .in_sof(1'b0),
    .resampled(resampled),
    .medians(medians),
    .weights(weights),
    .out_valid(out_valid),
    .out_sol(out_sol),
    .out_sof(out_sof),
    .blended(blended)
  );

  always #1 clk = ~clk;

  // Blend of one lane, with or without the clip to 0..4095
  function automatic logic [11:0] expected_pixel(int w, int m, int r, bit clipped);
    int exact;
    exact = (w * m + (16 - w) * r + 8) >>> 4;
    if (clipped && exact < 0) begin
      return '0;
    end
    if (clipped && exact > 4095) begin
      return 12'd4095;
    end
    return 12'(exact);
  endfunction

  int weight_high;
  int weight_low;
  bit clipped;
  int errors;
  longint words;
  logic [23:0] expected_1;
  logic [23:0] expected_2;

  // Report a mismatch or a clip guard that fired
  task automatic judge(int w);
    if (out_valid && blended !== expected_2) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("blend_range: w %0d, blended %h, expected %h", w, blended, expected_2);
      end
    end
    if (!clipped && (blend.lane_path[0].overflow || blend.lane_path[1].overflow
                     || blend.lane_path[0].negative || blend.lane_path[1].negative)) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("blend_range: w %0d, a clip guard fired", w);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("weight_high=%d", weight_high)) begin
      weight_high = 16;
    end
    if (!$value$plusargs("weight_low=%d", weight_low)) begin
      weight_low = 0;
    end
    clipped = $test$plusargs("clipped");
    errors = 0;
    words = 0;
    if (clipped) begin
      $display("blend_range: weights %0d down to %0d, every median and resampled value, clipped", weight_high, weight_low);
    end else begin
      $display("blend_range: weights %0d down to %0d, every median and resampled value, unclipped, guards watched",
               weight_high, weight_low);
    end

    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // Sweep the weights, lane 0 over the lower half of r and lane 1 over the upper
    in_valid = 1'b1;
    for (int w = weight_high; w >= weight_low && errors < REPORT_LIMIT; w--) begin
      for (int r = 0; r < 2048; r++) begin
        for (int m = 0; m < 4096; m++) begin
          weights = {5'(w), 5'(w)};
          medians = {12'(m), 12'(4095 - m)};
          resampled = {12'(r + 2048), 12'(r)};
          @(negedge clk);
          expected_2 = expected_1;
          expected_1 = {expected_pixel(w, m, r + 2048, clipped), expected_pixel(w, 4095 - m, r, clipped)};
          words++;
          judge(w);
        end
      end
      $display("blend_range: weight %0d done, %0d words, %0d errors", w, words, errors);
    end

    // Judge the last word
    in_valid = 1'b0;
    @(negedge clk);
    expected_2 = expected_1;
    judge(weight_low);

    if (errors == 0) begin
      $display("BLEND RANGE PASS: %0d words", words);
    end else begin
      $display("BLEND RANGE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
