// Clock-gate activity harness

`timescale 1ns/1ps

module gate_activity_tb;

  import bac_pkg::*;

  localparam real CFG_PERIOD_NS = 50.0;
  localparam int ACCESS_LIMIT = 400;
  localparam int FRAMES = 5;

  // Latency limit of the specification: a word keeps the pipeline busy for
  // this many edges after the edge that samples it
  localparam int DEPTH = 17;

  logic        pix_clk = 1'b0;
  logic        pix_rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_sol = 1'b0;
  logic        in_sof = 1'b0;
  logic [23:0] in_data = '0;
  logic        out_valid;
  logic        out_sol;
  logic        out_sof;
  logic [23:0] out_data;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  eldorado_bac dut (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .in_valid(in_valid),
    .in_sol(in_sol),
    .in_sof(in_sof),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_sol(out_sol),
    .out_sof(out_sof),
    .out_data(out_data),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Frames: height, horizontal blanking, idle cycles after the last row's
  // blanking in row periods and in cycles, binning mode
  int heights [FRAMES] = '{4, 5, 4, 3, 4};
  int hblanks [FRAMES] = '{0, 40, 17, 17, 300};
  int vblank_periods [FRAMES] = '{3, 2, 0, 2, 2};
  int vblank_cycles [FRAMES] = '{0, 600, 0, 1500, 2000};
  int modes [FRAMES] = '{0, 1, 0, 1, 0};

  real pix_period = 12.658;

  initial begin
    if (!$value$plusargs("period_ns=%f", pix_period)) pix_period = 12.658;
    forever #(pix_period / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    #7.3;
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // Blank windows, from the input stream and the pass schedule alone
  bit     measuring = 1'b0;
  bit     blank = 1'b0;
  longint edge_count = 0;
  longint busy_until = 0;
  longint virtual_start [$];
  int     frame_height = 0;
  int     frame_row = 0;
  longint last_row_start = 0;
  longint measured_edges = 0;
  longint blank_edge_count = 0;
  longint blank_windows = 0;
  longint longest_window = 0;
  longint window_length = 0;
  longint outputs_in_blank = 0;
  int     output_rows = 0;
  int     virtual_passes = 0;

  always @(posedge pix_clk) begin
    edge_count++;
  end

  // Decide, between edges, whether the coming edge is blank
  always @(negedge pix_clk) begin
    longint next_edge;
    bit in_pass;
    #1;
    next_edge = edge_count + 1;

    // Check the output of the edge just taken
    if (measuring && blank && out_valid) begin
      outputs_in_blank++;
    end
    if (out_valid && out_sol) begin
      output_rows++;
    end

    // Words keep the pipeline busy for DEPTH edges. A real pass runs under
    // the words of its own row, so only the virtual passes need a schedule.
    if (in_valid) begin
      busy_until = next_edge + DEPTH;
    end

    // Schedule both virtual passes at the start of the frame's last row
    if (in_valid && in_sol) begin
      frame_row = in_sof ? 0 : frame_row + 1;
      if (frame_row == frame_height - 1) begin
        virtual_start.push_back(next_edge + (next_edge - last_row_start));
        virtual_start.push_back(next_edge + 2 * (next_edge - last_row_start));
        virtual_passes += 2;
      end
      last_row_start = next_edge;
    end

    while (virtual_start.size() > 0 && virtual_start[0] + ROW_WORDS - 1 + DEPTH < next_edge) begin
      void'(virtual_start.pop_front());
    end
    in_pass = 1'b0;
    foreach (virtual_start[i]) begin
      if (next_edge >= virtual_start[i] && next_edge <= virtual_start[i] + ROW_WORDS - 1 + DEPTH) begin
        in_pass = 1'b1;
      end
    end

    blank = next_edge > busy_until && !in_pass;
    if (measuring) begin
      measured_edges++;
      if (blank) begin
        blank_edge_count++;
        window_length++;
        if (window_length == 1) begin
          blank_windows++;
        end
        if (window_length > longest_window) begin
          longest_window = window_length;
        end
      end else if (window_length > 0) begin
        $display("%0t: blank window of %0d edges ended at edge %0d", $realtime, window_length, next_edge - 1);
        window_length = 0;
      end
    end
  end

  // Register port
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                            output logic [15:0] read_data);
    int waited = 0;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT);
    if (reg_ack !== 1'b1) begin
      $display("GATE_ACTIVITY FAIL: no reg_ack for address %02h", address);
      $finish;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] read_data;
    reg_access(1'b1, address, data, read_data);
  endtask

  task automatic wait_update_done();
    logic [15:0] read_data;
    do begin
      reg_access(1'b0, ADDR_UPDATE, 16'h0, read_data);
    end while (read_data[0]);
  endtask

  // Settings of one frame, coefficients of every site summing to 256
  task automatic program_frame(int frame);
    int mode = modes[frame];
    for (int site = 0; site < 4; site++) begin
      int sum = 0;
      for (int tap = 0; tap < 9; tap++) begin
        if (tap != 4) begin
          int value = ((frame * 7 + site * 5 + tap * 3) % 41) - 20;
          sum += value;
          reg_write(8'(36 * mode + 9 * site + tap), 16'(value) & 16'h03FF);
        end
      end
      reg_write(8'(36 * mode + 9 * site + 4), 16'(256 - sum) & 16'h03FF);
    end
    reg_write(ADDR_CONTROL, 16'((frame % 4) << 1 | mode));
    reg_write(ADDR_HEIGHT, 16'(heights[frame]));
    reg_write(ADDR_HF_THRESHOLD, 16'(400 + 100 * frame));
    reg_write(ADDR_GI_THRESHOLD, 16'(200 + 50 * frame));
    reg_write(ADDR_DETECTOR_SHIFT, 16'h0065);
    reg_write(ADDR_UPDATE, 16'h0001);
  endtask

  // Pixel stream
  int frames_ready = 0;
  int frames_started = 0;
  int row_of_frame = -1;

  task automatic idle_pixels(int cycles);
    repeat (cycles) begin
      @(negedge pix_clk);
      in_valid = 1'b0;
      in_sol = 1'b0;
      in_sof = 1'b0;
      in_data = '0;
    end
  endtask

  task automatic send_frame(int frame);
    int period = ROW_WORDS + hblanks[frame];
    int idle = vblank_periods[frame] * period + vblank_cycles[frame];
    frame_height = heights[frame];
    frames_started++;
    $display("%0t: frame %0d, %0d rows, %0d cycles of horizontal and %0d of vertical blanking", $realtime,
             frame + 1, heights[frame], hblanks[frame], idle);
    for (int row = 0; row < heights[frame]; row++) begin
      row_of_frame = row;
      for (int word = 0; word < ROW_WORDS; word++) begin
        @(negedge pix_clk);
        in_valid = 1'b1;
        in_sol = word == 0;
        in_sof = word == 0 && row == 0;
        in_data = {12'((frame * 911 + row * 131 + word * 29) % 4096), 12'((frame * 577 + row * 71 + word * 43) % 4096)};
      end
      idle_pixels(row == heights[frame] - 1 ? hblanks[frame] + idle : hblanks[frame]);
    end
  endtask

  // Resets and the configuration thread
  initial begin
    $timeformat(-9, 1, " ns", 0);
    #1;
    pix_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) @(negedge cfg_clk);
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (3) @(negedge pix_clk);
    measuring = 1'b1;
    $display("%0t: resets released, counting gate edges", $realtime);

    for (int frame = 0; frame < FRAMES; frame++) begin
      if (frame > 0) begin
        wait (frames_started > frame || (frames_started == frame && row_of_frame >= 1));
        repeat (40) @(negedge pix_clk);
        wait_update_done();
      end
      program_frame(frame);
      frames_ready = frame + 1;
    end
  end

  // Stream thread and summary
  initial begin
    int expected_rows = 0;
    for (int frame = 0; frame < FRAMES; frame++) begin
      wait (frames_ready > frame);
      send_frame(frame);
      expected_rows += heights[frame];
    end
    measuring = 1'b0;
    if (window_length > 0) begin
      $display("%0t: blank window of %0d edges at the end of the run", $realtime, window_length);
    end

    $display("STREAM pix_edges %0d", edge_count);
    $display("STREAM edges %0d blank_edges %0d blank_windows %0d longest_window %0d", measured_edges,
             blank_edge_count, blank_windows, longest_window);
    $display("STREAM output_rows %0d expected_rows %0d virtual_passes %0d outputs_in_blank %0d", output_rows,
             expected_rows, virtual_passes, outputs_in_blank);
    $finish;
  end

  // Watchdog
  initial begin
    #(5.0e6);
    $display("GATE_ACTIVITY FAIL: watchdog at %0t", $realtime);
    $finish;
  end

endmodule
