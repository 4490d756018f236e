// Alias detector

module bac_detector
  import bac_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_sol,
  input  logic         in_green,
  input  logic [299:0] patch,
  input  logic [13:0]  hf_threshold,
  input  logic [12:0]  gi_threshold,
  input  logic [3:0]   hf_shift,
  input  logic [3:0]   gi_shift,
  output logic [4:0]   weight
);

  localparam int STAGES = 5;
  localparam int PATCH_COLUMNS = 5;
  localparam int SHIFT_BITS = 4;
  localparam int WEIGHT_MAX = 16;

  // Second differences and imbalance sums, with sign
  localparam int DIFFERENCE_BITS = PIXEL_BITS + 3;
  localparam int IMBALANCE_BITS = PIXEL_BITS + 4;

  // Energy or imbalance less its threshold, with sign
  localparam int HF_EXCESS_BITS = HF_BITS + 1;
  localparam int GI_EXCESS_BITS = GI_BITS + 1;

  function automatic int patch_offset(int dy, int dx);
    return ((dy + 2) * PATCH_COLUMNS + dx + 2) * PIXEL_BITS;
  endfunction

  // Weight of one measure: its excess, never below zero, shifted and limited to 16
  function automatic logic [WEIGHT_BITS-1:0] excess_weight(
    logic [HF_EXCESS_BITS-1:0] excess,
    logic [SHIFT_BITS-1:0] shift
  );
    logic [HF_BITS-1:0] positive;
    logic [HF_BITS-1:0] shifted;
    if (excess[HF_EXCESS_BITS-1]) begin
      positive = '0;
    end else begin
      positive = excess[HF_BITS-1:0];
    end
    shifted = positive >> shift;
    if (shifted > HF_BITS'(WEIGHT_MAX)) begin
      return WEIGHT_BITS'(WEIGHT_MAX);
    end
    return shifted[WEIGHT_BITS-1:0];
  endfunction

  // Valid pipeline
  logic [STAGES-2:0] valid_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[STAGES-3:0], in_valid};
    end
  end

  // Gate each stage on the valid that enters it
  logic [STAGES-1:0] stage_enable;
  logic [STAGES:1] stage_clk;
  logic settings_load;
  logic settings_clk;

  assign stage_enable = {valid_stage, in_valid};

  for (genvar stage = 1; stage <= STAGES; stage++) begin : gate
    bac_clock_gate stage_gate (
      .clk(clk),
      .enable(stage_enable[stage-1]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // Take the thresholds and shifts with the first window of a pass
  assign settings_load = in_valid & in_sol;

  bac_clock_gate settings_gate (
    .clk(clk),
    .enable(settings_load),
    .test_enable(scan_en),
    .gated_clk(settings_clk)
  );

  logic [HF_BITS-1:0] hf_threshold_held;
  logic [GI_BITS-1:0] gi_threshold_held;
  logic [SHIFT_BITS-1:0] hf_shift_held;
  logic [SHIFT_BITS-1:0] gi_shift_held;

  always_ff @(posedge settings_clk) begin
    hf_threshold_held <= hf_threshold;
    gi_threshold_held <= gi_threshold;
    hf_shift_held <= hf_shift;
    gi_shift_held <= gi_shift;
  end

  // Stage 1: second differences and imbalance
  logic [PIXEL_BITS-1:0] centre;
  logic [PIXEL_BITS-1:0] left;
  logic [PIXEL_BITS-1:0] right;
  logic [PIXEL_BITS-1:0] up;
  logic [PIXEL_BITS-1:0] down;
  logic [DIFFERENCE_BITS-1:0] horizontal;
  logic [DIFFERENCE_BITS-1:0] vertical;
  logic [IMBALANCE_BITS-1:0] cross_imbalance;
  logic [IMBALANCE_BITS-1:0] diagonal_imbalance;

  assign centre = patch[patch_offset(0, 0) +: PIXEL_BITS];
  assign left = patch[patch_offset(0, -2) +: PIXEL_BITS];
  assign right = patch[patch_offset(0, 2) +: PIXEL_BITS];
  assign up = patch[patch_offset(-2, 0) +: PIXEL_BITS];
  assign down = patch[patch_offset(2, 0) +: PIXEL_BITS];

  assign horizontal = DIFFERENCE_BITS'({centre, 1'b0}) - DIFFERENCE_BITS'(left) - DIFFERENCE_BITS'(right);
  assign vertical = DIFFERENCE_BITS'({centre, 1'b0}) - DIFFERENCE_BITS'(up) - DIFFERENCE_BITS'(down);

  assign cross_imbalance = IMBALANCE_BITS'(patch[patch_offset(0, -1) +: PIXEL_BITS])
                         + IMBALANCE_BITS'(patch[patch_offset(0, 1) +: PIXEL_BITS])
                         - IMBALANCE_BITS'(patch[patch_offset(-1, 0) +: PIXEL_BITS])
                         - IMBALANCE_BITS'(patch[patch_offset(1, 0) +: PIXEL_BITS]);

  assign diagonal_imbalance = IMBALANCE_BITS'({centre, 2'b00})
                            - IMBALANCE_BITS'(patch[patch_offset(-1, -1) +: PIXEL_BITS])
                            - IMBALANCE_BITS'(patch[patch_offset(-1, 1) +: PIXEL_BITS])
                            - IMBALANCE_BITS'(patch[patch_offset(1, -1) +: PIXEL_BITS])
                            - IMBALANCE_BITS'(patch[patch_offset(1, 1) +: PIXEL_BITS]);

  logic [DIFFERENCE_BITS-1:0] horizontal_q;
  logic [DIFFERENCE_BITS-1:0] vertical_q;
  logic [IMBALANCE_BITS-1:0] imbalance_q;
  logic green_q;

  always_ff @(posedge stage_clk[1]) begin
    horizontal_q <= horizontal;
    vertical_q <= vertical;
    imbalance_q <= in_green ? diagonal_imbalance : cross_imbalance;
    green_q <= in_green;
  end

  // Stage 2: magnitudes less the thresholds
  logic horizontal_sign;
  logic vertical_sign;
  logic imbalance_sign;
  logic [IMBALANCE_BITS-1:0] imbalance_scaled;
  logic imbalance_carry;
  logic [HF_EXCESS_BITS-1:0] hf_excess;
  logic [GI_EXCESS_BITS-1:0] gi_excess;

  assign horizontal_sign = horizontal_q[DIFFERENCE_BITS-1];
  assign vertical_sign = vertical_q[DIFFERENCE_BITS-1];
  assign imbalance_sign = imbalance_q[IMBALANCE_BITS-1];

  // Each magnitude is (x ^ sign) + sign, so the sum and the threshold share one adder
  assign hf_excess = HF_EXCESS_BITS'(horizontal_q ^ {DIFFERENCE_BITS{horizontal_sign}})
                   + HF_EXCESS_BITS'(vertical_q ^ {DIFFERENCE_BITS{vertical_sign}})
                   + HF_EXCESS_BITS'(horizontal_sign)
                   + HF_EXCESS_BITS'(vertical_sign)
                   - HF_EXCESS_BITS'(hf_threshold_held);

  // Halve green imbalance before the magnitude; an even negative value then needs
  // the carry and an odd one does not, which gives floor(|x| / 2).
  assign imbalance_scaled = green_q ? {imbalance_sign, imbalance_q[IMBALANCE_BITS-1:1]} : imbalance_q;
  assign imbalance_carry = imbalance_sign & ~(green_q & imbalance_q[0]);

  assign gi_excess = GI_EXCESS_BITS'(imbalance_scaled ^ {IMBALANCE_BITS{imbalance_sign}})
                   + GI_EXCESS_BITS'(imbalance_carry)
                   - GI_EXCESS_BITS'(gi_threshold_held);

  logic [HF_EXCESS_BITS-1:0] hf_excess_q;
  logic [GI_EXCESS_BITS-1:0] gi_excess_q;
  logic [SHIFT_BITS-1:0] hf_shift_q;
  logic [SHIFT_BITS-1:0] gi_shift_q;

  always_ff @(posedge stage_clk[2]) begin
    hf_excess_q <= hf_excess;
    gi_excess_q <= gi_excess;
    hf_shift_q <= hf_shift_held;
    gi_shift_q <= gi_shift_held;
  end

  // Stage 3: weight of each measure
  logic [WEIGHT_BITS-1:0] hf_weight_q;
  logic [WEIGHT_BITS-1:0] gi_weight_q;

  always_ff @(posedge stage_clk[3]) begin
    hf_weight_q <= excess_weight(hf_excess_q, hf_shift_q);
    gi_weight_q <= excess_weight({gi_excess_q[GI_EXCESS_BITS-1], gi_excess_q}, gi_shift_q);
  end

  // Stage 4: larger weight
  logic [WEIGHT_BITS-1:0] larger_q;

  always_ff @(posedge stage_clk[4]) begin
    larger_q <= (hf_weight_q > gi_weight_q) ? hf_weight_q : gi_weight_q;
  end

  // Stage 5: align with the resampler
  logic [WEIGHT_BITS-1:0] weight_q;

  always_ff @(posedge stage_clk[5]) begin
    weight_q <= larger_q;
  end

  assign weight = weight_q;

endmodule
