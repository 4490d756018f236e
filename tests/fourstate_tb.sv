// Four-state reset harness

`timescale 1ns/1ps

module fourstate_tb;

  import bac_pkg::*;

  localparam real CFG_PERIOD_NS = 50.0;
  localparam int ACCESS_LIMIT = 200;
  localparam int REPORT_LIMIT = 20;
  localparam int ROWS = 4;
  localparam int HBLANK = 20;

  // phases
  localparam int POWER_ON = 0;
  localparam int PIXEL_RESET = 1;
  localparam int CONFIG_RESET = 2;
  localparam int PHASES = 3;

  logic        pix_clk = 1'b0;
  logic        pix_rst_n;
  logic        in_valid;
  logic        in_sol;
  logic        in_sof;
  logic [23:0] in_data;
  logic        out_valid;
  logic        out_sol;
  logic        out_sof;
  logic [23:0] out_data;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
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

  real pix_period = 12.658;
  bit  clocks_on = 1'b0;

  // Run the clocks, the configuration clock at an offset
  initial begin
    if (!$value$plusargs("period_ns=%f", pix_period)) pix_period = 12.658;
    wait (clocks_on);
    forever #(pix_period / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    wait (clocks_on);
    #7.3;
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // Checking state
  bit      pix_check = 1'b0;
  bit      cfg_check = 1'b0;
  int      phase = POWER_ON;
  longint  pix_cycle = 0;
  longint  violations = 0;
  longint  pix_samples [PHASES];
  longint  cfg_samples [PHASES];
  longint  output_words [PHASES];
  longint  acks [PHASES];
  longint  unknown_data_words = 0;

  // Test for X and Z by reduction, because the simulator's $isunknown
  // misreads concatenations
  function automatic bit unknown(input logic [31:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic void report(string what);
    violations++;
    $display("%0t, pixel cycle %0d: %s", $realtime, pix_cycle, what);
    if (violations == REPORT_LIMIT) begin
      $display("FOURSTATE FAIL: %0d unknown or nonzero samples, run stopped", violations);
      $finish;
    end
  endfunction

  always @(posedge pix_clk) begin
    pix_cycle++;
  end

  // Sample the pixel outputs in mid-cycle
  always @(negedge pix_clk) begin
    if (pix_check) begin
      pix_samples[phase]++;
      if (unknown({out_valid, out_sol, out_sof})) begin
        report($sformatf("unknown out_valid %b out_sol %b out_sof %b", out_valid, out_sol, out_sof));
      end else if (!out_valid) begin
        if (out_data !== 24'h0) begin
          report($sformatf("out_data %h while out_valid is low", out_data));
        end
      end else begin
        output_words[phase]++;
        if (unknown(out_data)) begin
          unknown_data_words++;
        end
      end
    end
  end

  // Sample the register port in mid-cycle
  always @(negedge cfg_clk) begin
    if (cfg_check) begin
      cfg_samples[phase]++;
      if (unknown(reg_ack)) begin
        report($sformatf("unknown reg_ack %b", reg_ack));
      end else if (!reg_ack) begin
        if (reg_rdata !== 16'h0) begin
          report($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
        end
      end else begin
        acks[phase]++;
        if (unknown(reg_rdata)) begin
          report($sformatf("unknown reg_rdata %h with reg_ack", reg_rdata));
        end
      end
    end
  end

  // Start checking the pixel outputs at the third edge after release
  task automatic arm_pixel_check();
    repeat (3) @(posedge pix_clk);
    pix_check = 1'b1;
    $display("%0t, pixel cycle %0d: pixel domain out of reset, outputs checked from here", $realtime,
             pix_cycle);
  endtask

  // Register port
  bit port_busy = 1'b0;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                            output logic [15:0] read_data, output bit acked);
    while (port_busy) @(negedge cfg_clk);
    port_busy = 1'b1;
    @(negedge cfg_clk);
    present(write, address, data);
    wait_ack(read_data, acked);
  endtask

  task automatic present(input bit write, input logic [7:0] address, input logic [15:0] data);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
  endtask

  // Drop the request on the cycle of its acknowledge
  task automatic wait_ack(output logic [15:0] read_data, output bit acked);
    int waited;
    acked = 1'b0;
    waited = 0;
    read_data = 'x;
    while (!acked && waited < ACCESS_LIMIT) begin
      @(negedge cfg_clk);
      waited++;
      if (reg_ack === 1'b1) begin
        read_data = reg_rdata;
        acked = 1'b1;
      end
    end
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    port_busy = 1'b0;
  endtask

  int failures = 0;

  task automatic access(input bit write, input logic [7:0] address, input logic [15:0] data);
    logic [15:0] read_data;
    bit acked;
    reg_access(write, address, data, read_data, acked);
    if (!acked) begin
      failures++;
      $display("%0t: no reg_ack for %s of %02h", $realtime, write ? "write" : "read", address);
    end else if (!write) begin
      $display("%0t: read %02h = %h", $realtime, address, read_data);
    end
  endtask

  task automatic wait_update_done();
    logic [15:0] read_data;
    bit acked;
    int polls = 0;
    do begin
      reg_access(1'b0, ADDR_UPDATE, 16'h0, read_data, acked);
      polls++;
    end while (acked && read_data !== 16'h0 && polls < 200);
    if (!acked || read_data !== 16'h0) begin
      failures++;
      $display("%0t: UPDATE did not return to 0", $realtime);
    end
  endtask

  // Pixel stream; in_sol, in_sof and in_data are unknown while in_valid is low
  int frames_sent = 0;
  int rows_sent = 0;
  int words_in_row = 0;

  task automatic idle_pixels(int cycles);
    repeat (cycles) begin
      @(negedge pix_clk);
      in_valid = 1'b0;
      in_sol = 1'bx;
      in_sof = 1'bx;
      in_data = 'x;
    end
  endtask

  task automatic send_row(int row, bit sof);
    for (int word = 0; word < ROW_WORDS; word++) begin
      @(negedge pix_clk);
      words_in_row = word;
      in_valid = 1'b1;
      in_sol = word == 0;
      in_sof = sof && word == 0;
      in_data = {12'((frames_sent * 613 + row * 97 + 2 * word + 1) % 4096),
                 12'((frames_sent * 613 + row * 89 + 2 * word) % 4096)};
    end
    rows_sent++;
  endtask

  task automatic send_frame(int blank_after);
    frames_sent++;
    $display("%0t, pixel cycle %0d: frame %0d, %0d rows", $realtime, pix_cycle, frames_sent, ROWS);
    for (int row = 0; row < ROWS; row++) begin
      send_row(row, row == 0);
      idle_pixels(row == ROWS - 1 ? HBLANK + blank_after : HBLANK);
    end
  endtask

  // Power-on: both resets, with the inputs unknown until just before release
  task automatic power_on();
    pix_rst_n = 1'bx;
    cfg_rst_n = 1'bx;
    in_valid = 1'bx;
    in_sol = 1'bx;
    in_sof = 1'bx;
    in_data = 'x;
    reg_req = 1'bx;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    clocks_on = 1'b1;
    #1;
    pix_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    $display("%0t: both resets asserted", $realtime);
    repeat (4) @(negedge cfg_clk);
    in_valid = 1'b0;
    reg_req = 1'b0;
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    $display("%0t, pixel cycle %0d: pixel reset released", $realtime, pix_cycle);
    fork
      arm_pixel_check();
    join_none
  endtask

  // Release the configuration reset with an access in the first cycle after it
  task automatic release_config(input logic [7:0] address);
    logic [15:0] read_data;
    bit acked;
    port_busy = 1'b1;
    @(negedge cfg_clk);
    present(1'b0, address, 16'h0);
    cfg_rst_n = 1'b1;
    cfg_check = 1'b1;
    $display("%0t: configuration reset released, read of %02h presented at once", $realtime, address);
    wait_ack(read_data, acked);
    if (!acked) begin
      failures++;
      $display("%0t: no reg_ack for the read presented at release", $realtime);
    end else begin
      $display("%0t: read %02h = %h, the first access after release", $realtime, address, read_data);
    end
  endtask

  task automatic program_frame();
    access(1'b1, ADDR_HEIGHT, 16'(ROWS));
    access(1'b1, ADDR_CONTROL, 16'h0005);
    access(1'b1, 8'd36 + 8'd4, 16'h00F0);
    access(1'b1, 8'd36 + 8'd1, 16'h0008);
    access(1'b1, ADDR_HF_THRESHOLD, 16'd300);
    access(1'b1, ADDR_GI_THRESHOLD, 16'd200);
    access(1'b1, ADDR_DETECTOR_SHIFT, 16'h0054);
    access(1'b1, ADDR_UPDATE, 16'h0001);
  endtask

  int config_step = 0;
  bit stream_done = 1'b0;

  // Configuration thread
  initial begin
    wait (clocks_on);
    #1;
    repeat (4) @(negedge cfg_clk);
    release_config(ADDR_STATUS);
    program_frame();
    access(1'b0, ADDR_UPDATE, 16'h0);
    access(1'b0, 8'd40, 16'h0);
    access(1'b0, ADDR_FRAME_COUNT, 16'h0);
    config_step = 1;

    // Pixel reset alone: read STATUS during it, then update again
    wait (phase == PIXEL_RESET && pix_rst_n === 1'b0);
    access(1'b0, ADDR_STATUS, 16'h0);
    access(1'b0, ADDR_FRAME_COUNT, 16'h0);
    wait (pix_rst_n === 1'b1);
    wait_update_done();
    access(1'b1, ADDR_STATUS, 16'h00FF);
    access(1'b1, ADDR_UPDATE, 16'h0001);
    access(1'b0, ADDR_STATUS, 16'h0);
    config_step = 2;

    // Configuration reset alone, with a STATUS clear in flight
    wait (phase == CONFIG_RESET);
    while (port_busy) @(negedge cfg_clk);
    port_busy = 1'b1;
    @(negedge cfg_clk);
    present(1'b1, ADDR_STATUS, 16'h007F);
    repeat (2) @(posedge cfg_clk);
    #12.0;
    cfg_rst_n = 1'b0;
    $display("%0t, pixel cycle %0d: configuration reset asserted in mid-traffic, out_valid %b", $realtime,
             pix_cycle, out_valid);
    repeat (3) @(negedge cfg_clk);
    reg_req = 1'b0;
    release_config(ADDR_CONTROL);
    access(1'b0, ADDR_HEIGHT, 16'h0);
    access(1'b0, 8'd4, 16'h0);
    access(1'b1, ADDR_HEIGHT, 16'(ROWS));
    access(1'b0, ADDR_STATUS, 16'h0);
    access(1'b0, ADDR_FRAME_COUNT, 16'h0);
    access(1'b0, ADDR_UPDATE, 16'h0);
    config_step = 3;
  end

  // Stream thread
  initial begin
    longint period;
    wait (clocks_on);
    wait (config_step == 1);
    period = ROW_WORDS + HBLANK;

    // Two frames back to back; the pixel reset falls in the second
    fork
      begin
        send_frame(0);
        send_frame(0);
      end
      begin
        wait (frames_sent == 2 && rows_sent == ROWS + 2 && words_in_row == 500);
        @(posedge pix_clk);
        #(pix_period / 3.0);
        phase = PIXEL_RESET;
        pix_rst_n = 1'b0;
        $display("%0t, pixel cycle %0d: pixel reset asserted in mid-traffic, out_valid %b", $realtime,
                 pix_cycle, out_valid);
        repeat (40) @(negedge pix_clk);
        pix_rst_n = 1'b1;
        $display("%0t, pixel cycle %0d: pixel reset released, the row goes on without in_sof", $realtime,
                 pix_cycle);
      end
    join

    // Resume after the update of the pass-through set
    wait (config_step == 2);
    send_frame(0);

    // The configuration reset falls in the next frame
    fork
      send_frame(2 * int'(period));
      begin
        wait (rows_sent == 4 * ROWS - 2 && words_in_row == 300);
        phase = CONFIG_RESET;
      end
    join
    wait (config_step == 3);
    idle_pixels(100);
    stream_done = 1'b1;
  end

  // Watchdog
  initial begin
    wait (clocks_on);
    #(2.0e6);
    $display("FOURSTATE FAIL: watchdog at %0t", $realtime);
    $finish;
  end

  // Report
  initial begin
    string names [PHASES];
    $timeformat(-9, 1, " ns", 0);
    names[POWER_ON] = "power-on";
    names[PIXEL_RESET] = "pixel reset";
    names[CONFIG_RESET] = "configuration reset";
    power_on();
    wait (stream_done);
    $display("phase                 pixel samples  output words  cfg samples  reg_ack");
    for (int p = 0; p < PHASES; p++) begin
      $display("%-20s  %13d  %12d  %11d  %7d", names[p], pix_samples[p], output_words[p], cfg_samples[p], acks[p]);
      if (output_words[p] == 0 || acks[p] == 0) begin
        failures++;
        $display("after the %s no output word or no reg_ack was seen", names[p]);
      end
    end
    $display("valid output words with unknown data bits, not judged: %0d", unknown_data_words);
    if (violations == 0 && failures == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d unknown or nonzero samples, %0d other failures", violations, failures);
    end
    $finish;
  end

endmodule
