// Weighted blend

module bac_blend
  import bac_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_sol,
  input  logic        in_sof,
  input  logic [23:0] resampled,
  input  logic [23:0] medians,
  input  logic [9:0]  weights,
  output logic        out_valid,
  output logic        out_sol,
  output logic        out_sof,
  output logic [23:0] blended
);

  localparam int FRACTION_BITS = 4;

  // 16 r + w (m - r) + 8 with sign, for any 5-bit weight
  localparam int TOTAL_BITS = PIXEL_BITS + WEIGHT_BITS + 2;

  // Weight rows of m and of the complement of r, the weight itself, and 16 r + 8
  localparam int ROWS = 2 * WEIGHT_BITS + 2;

  // Carry-save rows left after a number of 3:2 levels
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  function automatic logic [TOTAL_BITS-1:0] majority(
    logic [TOTAL_BITS-1:0] a,
    logic [TOTAL_BITS-1:0] b,
    logic [TOTAL_BITS-1:0] c
  );
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Valid and tag pipeline
  logic [BLEND_STAGES-1:0] valid_stage;
  logic [BLEND_STAGES-1:0] sol_stage;
  logic [BLEND_STAGES-1:0] sof_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      sol_stage <= '0;
      sof_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[BLEND_STAGES-2:0], in_valid};
      sol_stage <= {sol_stage[BLEND_STAGES-2:0], in_sol};
      sof_stage <= {sof_stage[BLEND_STAGES-2:0], in_sof};
    end
  end

  assign out_valid = valid_stage[BLEND_STAGES-1];
  assign out_sol = sol_stage[BLEND_STAGES-1];
  assign out_sof = sof_stage[BLEND_STAGES-1];

  // Gate each stage on the valid that enters it
  logic [BLEND_STAGES-1:0] stage_enable;
  logic [BLEND_STAGES:1] stage_clk;

  assign stage_enable = {valid_stage[BLEND_STAGES-2:0], in_valid};

  for (genvar stage = 1; stage <= BLEND_STAGES; stage++) begin : gate
    bac_clock_gate stage_gate (
      .clk(clk),
      .enable(stage_enable[stage-1]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  for (genvar lane = 0; lane < 2; lane++) begin : lane_path
    logic [PIXEL_BITS-1:0] estimate;
    logic [PIXEL_BITS-1:0] fallback;
    logic [WEIGHT_BITS-1:0] weight;

    assign estimate = resampled[lane*PIXEL_BITS +: PIXEL_BITS];
    assign fallback = medians[lane*PIXEL_BITS +: PIXEL_BITS];
    assign weight = weights[lane*WEIGHT_BITS +: WEIGHT_BITS];

    // Stage 1: w m - w r as w m + w ~r + w, all in carry-save form
    logic [TOTAL_BITS-1:0] fallback_wide;
    logic [TOTAL_BITS-1:0] estimate_inverted;
    logic [ROWS-1:0][TOTAL_BITS-1:0] rows;

    assign fallback_wide = TOTAL_BITS'(fallback);
    assign estimate_inverted = ~TOTAL_BITS'(estimate);

    for (genvar bit_index = 0; bit_index < WEIGHT_BITS; bit_index++) begin : product
      logic [TOTAL_BITS-1:0] fallback_row;
      logic [TOTAL_BITS-1:0] estimate_row;

      assign fallback_row = weight[bit_index] ? fallback_wide << bit_index : '0;
      assign estimate_row = weight[bit_index] ? estimate_inverted << bit_index : '0;

      // Carry the lower weight bit in the free low bits of this row
      if (bit_index == 0) begin : lowest
        assign rows[0] = fallback_row;
      end else begin : higher
        assign rows[bit_index] = fallback_row | (TOTAL_BITS'(weight[bit_index-1]) << (bit_index - 1));
      end

      assign rows[WEIGHT_BITS + bit_index] = estimate_row;
    end

    assign rows[2*WEIGHT_BITS] = TOTAL_BITS'(weight[WEIGHT_BITS-1]) << (WEIGHT_BITS - 1);
    assign rows[2*WEIGHT_BITS+1] = TOTAL_BITS'({estimate, FRACTION_BITS'(1 << (FRACTION_BITS - 1))});

    // Reduce to two rows
    logic [TOTAL_BITS-1:0] sum_q;
    logic [TOTAL_BITS-1:0] carry_q;

    for (genvar level = 0; level < LEVELS; level++) begin : reduce
      localparam int IN = rows_after(level);
      localparam int GROUPS = IN / 3;

      logic [IN-1:0][TOTAL_BITS-1:0] source;
      logic [IN-GROUPS-1:0][TOTAL_BITS-1:0] result;

      if (level == 0) begin : from_rows
        assign source = rows;
      end else begin : from_level
        assign source = reduce[level-1].result;
      end

      for (genvar group = 0; group < GROUPS; group++) begin : adder
        assign result[2*group] = source[3*group] ^ source[3*group+1] ^ source[3*group+2];
        assign result[2*group+1] = majority(source[3*group], source[3*group+1], source[3*group+2]) << 1;
      end

      for (genvar row = 3 * GROUPS; row < IN; row++) begin : pass
        assign result[row - GROUPS] = source[row];
      end
    end

    always_ff @(posedge stage_clk[1]) begin
      sum_q <= reduce[LEVELS-1].result[0];
      carry_q <= reduce[LEVELS-1].result[1];
    end

    // Stage 2: final add, drop the fraction and clip
    logic [TOTAL_BITS-1:0] total;
    logic negative;
    logic overflow;
    logic [PIXEL_BITS-1:0] scaled;
    logic [PIXEL_BITS-1:0] clipped;
    logic [PIXEL_BITS-1:0] blended_q;

    assign total = sum_q + carry_q;
    assign negative = total[TOTAL_BITS-1];
    assign overflow = |total[TOTAL_BITS-2:PIXEL_BITS+FRACTION_BITS];
    assign scaled = total[PIXEL_BITS+FRACTION_BITS-1:FRACTION_BITS];

    always_comb begin
      if (negative) begin
        clipped = '0;
      end else if (overflow) begin
        clipped = '1;
      end else begin
        clipped = scaled;
      end
    end

    always_ff @(posedge stage_clk[2]) begin
      blended_q <= clipped;
    end

    assign blended[lane*PIXEL_BITS +: PIXEL_BITS] = blended_q;
  end

endmodule
