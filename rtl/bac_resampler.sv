// Phase-compensating resampler

module bac_resampler
  import bac_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_sol,
  input  logic         in_sof,
  input  logic [359:0] window,
  input  logic [3:0]   site,
  input  logic [359:0] coefs,
  output logic         out_valid,
  output logic         out_sol,
  output logic         out_sof,
  output logic [23:0]  resampled
);

  localparam int SITES = 4;
  localparam int WINDOW_COLUMNS = 6;

  // Booth radix-4 digits of one coefficient and the width of one product row
  localparam int DIGITS = (COEF_BITS + 1) / 2;
  localparam int ROW_BITS = PIXEL_BITS + 2;

  // Nine products of 4095 x -512 need 26 bits with sign
  localparam int SUM_BITS = 26;
  localparam int FRACTION_BITS = 8;
  localparam int ROUNDED_BITS = SUM_BITS - FRACTION_BITS;

  // One row per digit of every tap, and one row per tap for the top digit's negation
  localparam int ROWS = (DIGITS + 1) * TAPS;
  localparam int EARLY_LEVELS = 4;

  // Carry-save rows left after a number of 3:2 levels
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  // 3:2 levels that bring the products down to two rows
  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();
  localparam int EARLY_ROWS = rows_after(EARLY_LEVELS);

  // Taps in the order in which they are built
  function automatic int tap_of_slot(int slot);
    case (slot)
      0: return 4;
      1: return 1;
      2: return 3;
      3: return 5;
      4: return 7;
      5: return 0;
      6: return 2;
      7: return 6;
      default: return 8;
    endcase
  endfunction

  // Green sites take the corner taps at distance 1
  function automatic bit is_corner(int tap);
    return (tap % 2 == 0) && (tap != 4);
  endfunction

  function automatic int tap_dy(int tap, bit green);
    if (green && is_corner(tap)) begin
      return tap / 3 - 1;
    end
    return 2 * (tap / 3) - 2;
  endfunction

  function automatic int tap_dx(int tap, bit green);
    if (green && is_corner(tap)) begin
      return tap % 3 - 1;
    end
    return 2 * (tap % 3) - 2;
  endfunction

  function automatic int window_offset(int dy, int dx, int lane);
    return ((dy + 2) * WINDOW_COLUMNS + dx + 2 + lane) * PIXEL_BITS;
  endfunction

  // Encode bits 2k+1, 2k, 2k-1 as {negate, twice, once}
  function automatic logic [2:0] booth_digit(logic [2:0] bits);
    logic negate;
    logic twice;
    logic once;
    once = bits[1] ^ bits[0];
    twice = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    negate = bits[2] & ~(bits[1] & bits[0]);
    return {negate, twice, once};
  endfunction

  // The rounding half and the sign-extension constant of every product row
  function automatic logic [SUM_BITS-1:0] offset_row();
    logic [SUM_BITS-1:0] value;
    value = SUM_BITS'(1) << (FRACTION_BITS - 1);
    for (int digit = 0; digit < DIGITS; digit++) begin
      value = value - (SUM_BITS'(TAPS) << (ROW_BITS - 1 + 2 * digit));
    end
    return value;
  endfunction

  function automatic logic [SUM_BITS-1:0] majority(
    logic [SUM_BITS-1:0] a,
    logic [SUM_BITS-1:0] b,
    logic [SUM_BITS-1:0] c
  );
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Valid and tag pipeline
  logic [RESAMPLER_STAGES-1:0] valid_stage;
  logic [RESAMPLER_STAGES-1:0] sol_stage;
  logic [RESAMPLER_STAGES-1:0] sof_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      sol_stage <= '0;
      sof_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[RESAMPLER_STAGES-2:0], in_valid};
      sol_stage <= {sol_stage[RESAMPLER_STAGES-2:0], in_sol};
      sof_stage <= {sof_stage[RESAMPLER_STAGES-2:0], in_sof};
    end
  end

  assign out_valid = valid_stage[RESAMPLER_STAGES-1];
  assign out_sol = sol_stage[RESAMPLER_STAGES-1];
  assign out_sof = sof_stage[RESAMPLER_STAGES-1];

  // Gate each stage on the valid that enters it
  logic [RESAMPLER_STAGES-1:0] stage_enable;
  logic [RESAMPLER_STAGES:1] stage_clk;
  logic coef_load;
  logic coef_clk;

  assign stage_enable = {valid_stage[RESAMPLER_STAGES-2:0], in_valid};

  for (genvar stage = 1; stage <= RESAMPLER_STAGES; stage++) begin : gate
    bac_clock_gate stage_gate (
      .clk(clk),
      .enable(stage_enable[stage-1]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // Load coefficients with the first window of a pass only
  assign coef_load = in_valid & in_sol;

  bac_clock_gate coef_gate (
    .clk(clk),
    .enable(coef_load),
    .test_enable(scan_en),
    .gated_clk(coef_clk)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : lane_path
    logic [1:0] lane_site;
    logic green;
    logic [TAPS-1:0][PIXEL_BITS-1:0] tap_pixel;
    logic [TAPS-1:0][DIGITS-1:0][2:0] site_digits;

    assign lane_site = site[2*lane +: 2];
    assign green = lane_site[1] ^ lane_site[0];

    // Select taps and encode the site's coefficients
    for (genvar slot = 0; slot < TAPS; slot++) begin : tap
      localparam int TAP = tap_of_slot(slot);
      localparam int RED_BLUE_OFFSET = window_offset(tap_dy(TAP, 1'b0), tap_dx(TAP, 1'b0), lane);
      localparam int GREEN_OFFSET = window_offset(tap_dy(TAP, 1'b1), tap_dx(TAP, 1'b1), lane);

      logic [SITES-1:0][COEF_BITS-1:0] site_coef;
      logic [COEF_BITS:0] chosen;

      if (RED_BLUE_OFFSET == GREEN_OFFSET) begin : shared
        assign tap_pixel[slot] = window[RED_BLUE_OFFSET +: PIXEL_BITS];
      end else begin : by_color
        assign tap_pixel[slot] = green ? window[GREEN_OFFSET +: PIXEL_BITS]
                                       : window[RED_BLUE_OFFSET +: PIXEL_BITS];
      end

      for (genvar s = 0; s < SITES; s++) begin : choice
        assign site_coef[s] = coefs[(s*TAPS_PER_SITE + TAP)*COEF_BITS +: COEF_BITS];
      end

      assign chosen = {site_coef[lane_site], 1'b0};

      for (genvar digit = 0; digit < DIGITS; digit++) begin : encode
        assign site_digits[slot][digit] = booth_digit(chosen[2*digit +: 3]);
      end
    end

    // Stage 1: tap pixels and the pass's coefficient digits
    logic [TAPS-1:0][PIXEL_BITS-1:0] pixel_q;
    logic [TAPS-1:0][DIGITS-1:0][2:0] digit_q;

    always_ff @(posedge stage_clk[1]) begin
      pixel_q <= tap_pixel;
    end

    always_ff @(posedge coef_clk) begin
      digit_q <= site_digits;
    end

    // Build the Booth product rows
    logic [ROWS-1:0][SUM_BITS-1:0] product_rows;

    for (genvar slot = 0; slot < TAPS; slot++) begin : product
      for (genvar digit = 0; digit < DIGITS; digit++) begin : row
        logic negate;
        logic twice;
        logic once;
        logic [ROW_BITS-2:0] magnitude;
        logic [ROW_BITS-1:0] partial;

        assign {negate, twice, once} = digit_q[slot][digit];
        assign magnitude = ({(ROW_BITS-1){once}} & {1'b0, pixel_q[slot]})
                         | ({(ROW_BITS-1){twice}} & {pixel_q[slot], 1'b0});
        assign partial = {~negate, magnitude ^ {(ROW_BITS-1){negate}}};

        // Carry the lower digit's negation in this row's free low bits
        if (digit == 0) begin : lowest
          assign product_rows[slot] = SUM_BITS'(partial);
        end else begin : higher
          assign product_rows[digit*TAPS + slot] = (SUM_BITS'(partial) << (2 * digit))
                                                 | (SUM_BITS'(digit_q[slot][digit-1][2]) << (2 * digit - 2));
        end
      end

      // Merge the offset into the first top-digit row, which only uses bit 8
      if (slot == 0) begin : with_offset
        assign product_rows[DIGITS*TAPS] = (SUM_BITS'(digit_q[0][DIGITS-1][2]) << (2 * DIGITS - 2))
                                         | offset_row();
      end else begin : negation
        assign product_rows[DIGITS*TAPS + slot] = SUM_BITS'(digit_q[slot][DIGITS-1][2]) << (2 * DIGITS - 2);
      end
    end

    // Stages 2 and 3: 3:2 reduction of all rows, registered after the early levels
    logic [EARLY_ROWS-1:0][SUM_BITS-1:0] early_q;
    logic [SUM_BITS-1:0] sum_q;
    logic [SUM_BITS-1:0] carry_q;

    for (genvar level = 0; level < LEVELS; level++) begin : reduce
      localparam int IN = rows_after(level);
      localparam int GROUPS = IN / 3;

      logic [IN-1:0][SUM_BITS-1:0] source;
      logic [IN-GROUPS-1:0][SUM_BITS-1:0] result;

      if (level == 0) begin : from_products
        assign source = product_rows;
      end else if (level == EARLY_LEVELS) begin : from_register
        assign source = early_q;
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

    always_ff @(posedge stage_clk[2]) begin
      early_q <= reduce[EARLY_LEVELS-1].result;
    end

    always_ff @(posedge stage_clk[3]) begin
      sum_q <= reduce[LEVELS-1].result[0];
      carry_q <= reduce[LEVELS-1].result[1];
    end

    // Stage 4: final add, keeping the bits above the fraction
    logic [SUM_BITS-1:0] total;
    logic [ROUNDED_BITS-1:0] rounded_q;

    assign total = sum_q + carry_q;

    always_ff @(posedge stage_clk[4]) begin
      rounded_q <= total[SUM_BITS-1:FRACTION_BITS];
    end

    // Stage 5: clip to the pixel range
    logic negative;
    logic overflow;
    logic [PIXEL_BITS-1:0] in_range;
    logic [PIXEL_BITS-1:0] clipped;
    logic [PIXEL_BITS-1:0] resampled_q;

    assign negative = rounded_q[ROUNDED_BITS-1];
    assign overflow = |rounded_q[ROUNDED_BITS-2:PIXEL_BITS];
    assign in_range = rounded_q[PIXEL_BITS-1:0];

    always_comb begin
      if (negative) begin
        clipped = '0;
      end else if (overflow) begin
        clipped = '1;
      end else begin
        clipped = in_range;
      end
    end

    always_ff @(posedge stage_clk[5]) begin
      resampled_q <= clipped;
    end

    assign resampled[lane*PIXEL_BITS +: PIXEL_BITS] = resampled_q;
  end

endmodule
