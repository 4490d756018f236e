// Detector weight proof

module detector_weight_proof
  import bac_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_sol,
  input  logic         in_green,
  input  logic [299:0] patch,
  input  logic [13:0]  hf_threshold,
  input  logic [12:0]  gi_threshold,
  input  logic [3:0]   hf_shift,
  input  logic [3:0]   gi_shift
);

  logic [4:0] weight;

  // Open every stage gate, so each stage loads on every clock
  bac_detector detector (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b1),
    .in_valid(in_valid),
    .in_sol(in_sol),
    .in_green(in_green),
    .patch(patch),
    .hf_threshold(hf_threshold),
    .gi_threshold(gi_threshold),
    .hf_shift(hf_shift),
    .gi_shift(gi_shift),
    .weight(weight)
  );

  // Count the first clocks
  logic [2:0] steps = '0;

  always_ff @(posedge clk) begin
    if (steps != 3'd7) begin
      steps <= steps + 3'd1;
    end
  end

  // Check the weight once the stages behind it have loaded
  always_ff @(posedge clk) begin
    if (steps >= 3'd3) begin
      assert (weight <= 5'd16);
    end
  end

endmodule
