// Eldorado-BAC top

module eldorado_bac
  import bac_pkg::*;
(
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        in_valid,
  input  logic        in_sol,
  input  logic        in_sof,
  input  logic [23:0] in_data,
  output logic        out_valid,
  output logic        out_sol,
  output logic        out_sof,
  output logic [23:0] out_data,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic pix_reset_n;
  logic cfg_reset_n;

  // Synchronize the resets
  bac_reset_sync pix_reset_sync (
    .clk(pix_clk),
    .rst_n_in(pix_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(pix_reset_n)
  );

  bac_reset_sync cfg_reset_sync (
    .clk(cfg_clk),
    .rst_n_in(cfg_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(cfg_reset_n)
  );

  // Register the pixel input at the pins (S1)
  logic        input_valid;
  logic        input_sol;
  logic        input_sof;
  logic [23:0] input_data;
  logic        input_clk;

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      input_valid <= 1'b0;
      input_sol <= 1'b0;
      input_sof <= 1'b0;
    end else begin
      input_valid <= in_valid;
      input_sol <= in_sol;
      input_sof <= in_sof;
    end
  end

  bac_clock_gate input_gate (
    .clk(pix_clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= in_data;
  end

  // Registers and active set
  logic [359:0] coefs;
  logic [13:0]  hf_threshold;
  logic [12:0]  gi_threshold;
  logic [3:0]   hf_shift;
  logic [3:0]   gi_shift;
  logic [1:0]   phase;
  logic [10:0]  height;
  logic         frame_start;
  logic         copy_strobe;
  logic         valid_gap;
  logic         stray_word;
  logic         line_overlap;
  logic         early_frame;
  logic         short_blanking;

  bac_regs regs (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_reset_n),
    .pix_clk(pix_clk),
    .pix_rst_n(pix_reset_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .copy_strobe(copy_strobe),
    .frame_start(frame_start),
    .valid_gap(valid_gap),
    .stray_word(stray_word),
    .line_overlap(line_overlap),
    .early_frame(early_frame),
    .short_blanking(short_blanking),
    .coefs(coefs),
    .hf_threshold(hf_threshold),
    .gi_threshold(gi_threshold),
    .hf_shift(hf_shift),
    .gi_shift(gi_shift),
    .phase(phase),
    .height(height)
  );

  // Line buffer and window (S2 to S5)
  logic         window_valid;
  logic         window_sol;
  logic         window_sof;
  logic [359:0] window;
  logic [3:0]   site;

  bac_linebuf linebuf (
    .clk(pix_clk),
    .rst_n(pix_reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .in_valid(input_valid),
    .in_sol(input_sol),
    .in_sof(input_sof),
    .in_data(input_data),
    .height(height),
    .phase(phase),
    .window_valid(window_valid),
    .window_sol(window_sol),
    .window_sof(window_sof),
    .window(window),
    .site(site),
    .frame_start(frame_start),
    .copy_strobe(copy_strobe),
    .valid_gap(valid_gap),
    .stray_word(stray_word),
    .line_overlap(line_overlap),
    .early_frame(early_frame),
    .short_blanking(short_blanking)
  );

  // Resampler, median and detector (S6 to S10)
  logic        resampled_valid;
  logic        resampled_sol;
  logic        resampled_sof;
  logic [23:0] resampled;
  logic [23:0] medians;
  logic [9:0]  weights;

  bac_resampler resampler (
    .clk(pix_clk),
    .rst_n(pix_reset_n),
    .scan_en(scan_en),
    .in_valid(window_valid),
    .in_sol(window_sol),
    .in_sof(window_sof),
    .window(window),
    .site(site),
    .coefs(coefs),
    .out_valid(resampled_valid),
    .out_sol(resampled_sol),
    .out_sof(resampled_sof),
    .resampled(resampled)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [299:0] patch;
    logic green;

    // Cut the lane's 5x5 patch out of the window
    for (genvar i = 0; i < 5; i++) begin : g_patch_row
      assign patch[i*60 +: 60] = window[(i*6 + lane)*12 +: 60];
    end

    assign green = site[lane*2] ^ site[lane*2 + 1];

    bac_median median (
      .clk(pix_clk),
      .rst_n(pix_reset_n),
      .scan_en(scan_en),
      .in_valid(window_valid),
      .in_green(green),
      .patch(patch),
      .median(medians[lane*12 +: 12])
    );

    bac_detector detector (
      .clk(pix_clk),
      .rst_n(pix_reset_n),
      .scan_en(scan_en),
      .in_valid(window_valid),
      .in_sol(window_sol),
      .in_green(green),
      .patch(patch),
      .hf_threshold(hf_threshold),
      .gi_threshold(gi_threshold),
      .hf_shift(hf_shift),
      .gi_shift(gi_shift),
      .weight(weights[lane*5 +: 5])
    );
  end

  // Blend (S11 and S12)
  logic        blended_valid;
  logic        blended_sol;
  logic        blended_sof;
  logic [23:0] blended;

  bac_blend blend (
    .clk(pix_clk),
    .rst_n(pix_reset_n),
    .scan_en(scan_en),
    .in_valid(resampled_valid),
    .in_sol(resampled_sol),
    .in_sof(resampled_sof),
    .resampled(resampled),
    .medians(medians),
    .weights(weights),
    .out_valid(blended_valid),
    .out_sol(blended_sol),
    .out_sof(blended_sof),
    .blended(blended)
  );

  // Register the output (S13), zero while no word is valid
  logic output_clk;

  bac_clock_gate output_gate (
    .clk(pix_clk),
    .enable(blended_valid | out_valid),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      out_valid <= 1'b0;
      out_sol <= 1'b0;
      out_sof <= 1'b0;
    end else begin
      out_valid <= blended_valid;
      out_sol <= blended_valid & blended_sol;
      out_sof <= blended_valid & blended_sof;
    end
  end

  always_ff @(posedge output_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      out_data <= '0;
    end else begin
      out_data <= blended_valid ? blended : 24'd0;
    end
  end

  // Tie the scan outputs low until scan insertion
  assign scan_out = '0;

endmodule
