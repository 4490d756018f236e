// Line buffer and window

module bac_linebuf
  import bac_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,

  input  logic         in_valid,
  input  logic         in_sol,
  input  logic         in_sof,
  input  logic [23:0]  in_data,

  input  logic [10:0]  height,
  input  logic [1:0]   phase,

  output logic         window_valid,
  output logic         window_sol,
  output logic         window_sof,
  output logic [359:0] window,
  output logic [3:0]   site,

  output logic         frame_start,
  output logic         copy_strobe,
  output logic         valid_gap,
  output logic         stray_word,
  output logic         line_overlap,
  output logic         early_frame,
  output logic         short_blanking
);

  localparam int MACROS = 2 * ROW_SLOTS;
  localparam int WINDOW_ROWS = 5;
  localparam int SOURCES = MACROS + 1;
  localparam int LIVE = MACROS;
  localparam logic [9:0] LAST_COLUMN = 10'(ROW_WORDS - 1);
  localparam logic [PERIOD_BITS-1:0] PERIOD_MAX = '1;

  localparam logic [1:0] VIRTUAL_IDLE = 2'd0;
  localparam logic [1:0] VIRTUAL_FIRST = 2'd1;
  localparam logic [1:0] VIRTUAL_SECOND = 2'd2;

  // Row and frame state
  logic        started;
  logic        row_busy;
  logic [9:0]  row_column;
  logic        row_overlap;
  logic [1:0]  row_slot;
  logic [10:0] row_index;
  logic        frame_open;
  logic        frame_complete;
  logic        index_zero;
  logic        index_one;
  logic        index_up_to_two;
  logic        index_nonzero;

  // Row period and virtual passes
  logic [PERIOD_BITS-1:0] since_row_start;
  logic [PERIOD_BITS-1:0] row_period;
  logic [PERIOD_BITS-1:0] virtual_wait;
  logic [1:0]  virtual_state;
  logic        virtual_due;
  logic        second_row_seen;
  logic [3:0]  virtual_read_start;
  logic [1:0]  second_base;
  logic        second_top_outer;
  logic        second_parity;
  logic [3:0]  second_mask;
  logic [3:0]  copy_count;

  // Pass state and attributes
  logic        pass_busy;
  logic [9:0]  pass_column;
  logic [3:0]  pass_mask;
  logic [1:0]  pass_base;
  logic        pass_top_outer;
  logic        pass_top_inner;
  logic        pass_bottom_inner;
  logic        pass_bottom_outer;
  logic        pass_sof;
  logic [3:0]  pass_site;

  // S2
  logic [MACROS-1:0] read_valid;
  logic [MACROS-1:0] write_enable;
  logic [8:0]  write_address;
  logic [23:0] live_word;
  logic        s2_read;
  logic        s2_first;
  logic        s2_second;
  logic        s2_last;
  logic        s2_half;
  logic        s2_row;

  // S3
  logic [23:0] capture [MACROS];
  logic [23:0] live_word_s3;
  logic [SOURCES-1:0] source [WINDOW_ROWS];
  logic        s3_valid;
  logic        s3_first;
  logic        s3_second;
  logic        s3_last;

  // S4
  logic [23:0] column_new [WINDOW_ROWS];
  logic [23:0] column_mid [WINDOW_ROWS];
  logic [23:0] column_old [WINDOW_ROWS];
  logic        s4_output;
  logic        s4_first;
  logic        s4_last;
  logic        s4_sof;
  logic        extra_step;

  // Classify the input word
  logic sol_word;
  logic start_frame;
  logic start_next;
  logic row_start;
  logic live_accept;
  logic row_active;
  logic [9:0] write_column;
  logic [1:0] write_slot;

  assign sol_word = in_valid & in_sol;
  assign start_frame = ~row_busy & sol_word & in_sof;
  assign start_next = ~row_busy & sol_word & ~in_sof & started & frame_open;
  assign row_start = start_frame | start_next;
  assign live_accept = row_start | (row_busy & in_valid & ~in_sol & ~row_overlap);
  assign row_active = row_start | row_busy;
  assign write_column = row_start ? 10'd0 : row_column;
  assign write_slot = row_start ? row_slot + 2'd1 : row_slot;

  // Time each row for exactly one row of words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      row_busy <= 1'b0;
      row_column <= '0;
      row_overlap <= 1'b0;
      row_slot <= '0;
      row_index <= '0;
    end else begin
      if (row_start) begin
        row_busy <= 1'b1;
        row_column <= 10'd1;
        row_overlap <= 1'b0;
        row_slot <= row_slot + 2'd1;
      end else if (row_busy) begin
        row_column <= row_column + 10'd1;
        if (row_column == LAST_COLUMN) begin
          row_busy <= 1'b0;
        end
        if (sol_word) begin
          row_overlap <= 1'b1;
        end
      end

      if (start_frame) begin
        started <= 1'b1;
        row_index <= '0;
      end else if (start_next) begin
        row_index <= row_index + 11'd1;
      end
    end
  end

  // Compare the row index a cycle ahead of its use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_complete <= 1'b0;
      index_zero <= 1'b0;
      index_one <= 1'b0;
      index_up_to_two <= 1'b0;
      index_nonzero <= 1'b0;
    end else begin
      frame_open <= {1'b0, row_index} + 12'd1 < {1'b0, height};
      frame_complete <= started && {1'b0, row_index} + 12'd1 >= {1'b0, height};
      index_zero <= row_index == 11'd0;
      index_one <= row_index == 11'd1;
      index_up_to_two <= row_index <= 11'd2;
      index_nonzero <= row_index != 11'd0;
    end
  end

  // Report malformed input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      valid_gap <= 1'b0;
      stray_word <= 1'b0;
      line_overlap <= 1'b0;
      early_frame <= 1'b0;
    end else begin
      frame_start <= start_frame;
      valid_gap <= row_busy & ~in_valid;
      stray_word <= started & ~row_busy & in_valid & ~row_start;
      line_overlap <= row_busy & sol_word;
      early_frame <= start_frame & started & frame_open;
    end
  end

  // Measure the row period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_row_start <= PERIOD_MAX;
      row_period <= PERIOD_MAX;
    end else if (row_start) begin
      since_row_start <= PERIOD_BITS'(1);
      row_period <= since_row_start;
    end else if (since_row_start != PERIOD_MAX) begin
      since_row_start <= since_row_start + PERIOD_BITS'(1);
    end
  end

  // Schedule the virtual passes
  logic first_start;
  logic second_start;
  logic wait_over;
  logic cancel_both;
  logic cancel_second;
  logic due_next;

  assign first_start = virtual_due & (virtual_state == VIRTUAL_FIRST);
  assign second_start = virtual_due & (virtual_state == VIRTUAL_SECOND);
  assign wait_over = virtual_wait == '0;
  assign cancel_both = row_start & ~virtual_due & (virtual_state == VIRTUAL_FIRST) & frame_complete;
  assign cancel_second = row_start & ~virtual_due & (virtual_state == VIRTUAL_SECOND) & second_row_seen;
  assign due_next = wait_over & ~virtual_due
                  & (((virtual_state == VIRTUAL_FIRST) & frame_complete & ~row_start)
                   | ((virtual_state == VIRTUAL_SECOND) & ~cancel_second));

  // The wait is loaded with the period less two, so that the due flag,
  // registered from the wait reaching zero, rises exactly one period after
  // the start that loaded it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      virtual_state <= VIRTUAL_IDLE;
      virtual_wait <= '0;
      virtual_due <= 1'b0;
      second_row_seen <= 1'b0;
      virtual_read_start <= '0;
      short_blanking <= 1'b0;
    end else begin
      virtual_due <= due_next;
      virtual_read_start <= {4{due_next}} & ((virtual_state == VIRTUAL_SECOND) ? second_mask : 4'b1111);
      short_blanking <= cancel_both | cancel_second;

      if (virtual_state == VIRTUAL_SECOND) begin
        if (second_start || cancel_second) begin
          virtual_state <= row_start ? VIRTUAL_FIRST : VIRTUAL_IDLE;
          virtual_wait <= since_row_start - PERIOD_BITS'(2);
        end else begin
          virtual_wait <= virtual_wait - PERIOD_BITS'(1);
          if (row_start) begin
            second_row_seen <= 1'b1;
          end
        end
      end else if (first_start) begin
        virtual_state <= VIRTUAL_SECOND;
        virtual_wait <= row_period - PERIOD_BITS'(2);
        second_row_seen <= row_start;
      end else if (row_start) begin
        virtual_state <= VIRTUAL_FIRST;
        virtual_wait <= since_row_start - PERIOD_BITS'(2);
      end else if (virtual_state == VIRTUAL_FIRST) begin
        virtual_wait <= virtual_wait - PERIOD_BITS'(1);
        if (wait_over && !frame_complete) begin
          virtual_state <= VIRTUAL_IDLE;
        end
      end
    end
  end

  // Keep the second pass's rows from the first pass's start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_base <= '0;
      second_top_outer <= 1'b0;
      second_parity <= 1'b0;
      second_mask <= '0;
    end else if (first_start) begin
      second_base <= row_slot + 2'd2;
      second_top_outer <= index_one;
      second_parity <= row_index[0];
      second_mask <= ~(4'b0001 << (row_slot + 2'd1));
    end
  end

  // Strobe the settings copy 16 cycles after row 1 starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_count <= '0;
      copy_strobe <= 1'b0;
    end else begin
      if (start_next && index_zero) begin
        copy_count <= 4'd1;
      end else if (copy_count != 4'd0) begin
        copy_count <= copy_count + 4'd1;
      end
      copy_strobe <= copy_count == 4'(COPY_DELAY - 2);
    end
  end

  // Start a pass with each row from row 2 and with each virtual row
  logic real_start;
  logic pass_start;
  logic [9:0] read_column;
  logic read_active;
  logic [MACROS-1:0] read_enable;
  logic pass_continues;
  logic [9:0] column_after;
  logic [9:0] next_column;
  logic [3:0] next_mask;
  logic [1:0] start_base;

  assign real_start = start_next & index_nonzero;
  assign pass_start = real_start | virtual_due;
  assign read_column = pass_start ? 10'd0 : pass_column;
  assign read_active = pass_start | pass_busy;
  assign start_base = second_start ? second_base : row_slot + 2'd1;

  // Read every slot of a real or first virtual pass, but skip the slot that
  // the next frame's row 0 may be writing during the second virtual pass.
  for (genvar m = 0; m < MACROS; m++) begin : g_read_enable
    logic busy_enable;

    if (m < ROW_SLOTS) begin : g_left
      assign read_enable[m] = real_start | virtual_read_start[m] | busy_enable;
    end else begin : g_right
      assign read_enable[m] = busy_enable;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy_enable <= 1'b0;
      end else begin
        busy_enable <= pass_continues && next_column[9] == (m >= ROW_SLOTS) && next_mask[m % ROW_SLOTS];
      end
    end
  end

  assign pass_continues = pass_start | (pass_busy & (pass_column != LAST_COLUMN));
  assign column_after = pass_column + 10'd1;
  assign next_column = pass_start ? 10'd1 : column_after;
  assign next_mask = pass_start ? (second_start ? second_mask : 4'b1111) : pass_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_busy <= 1'b0;
      pass_column <= '0;
      pass_mask <= '0;
    end else if (read_active) begin
      pass_busy <= pass_continues;
      pass_column <= next_column;
      pass_mask <= next_mask;
    end
  end

  // Latch the pass's rows, edges and sites at its start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_base <= '0;
      pass_top_outer <= 1'b0;
      pass_top_inner <= 1'b0;
      pass_bottom_inner <= 1'b0;
      pass_bottom_outer <= 1'b0;
      pass_sof <= 1'b0;
      pass_site <= '0;
    end else if (second_start) begin
      pass_base <= second_base;
      pass_top_outer <= second_top_outer;
      pass_top_inner <= 1'b0;
      pass_bottom_inner <= 1'b1;
      pass_bottom_outer <= 1'b1;
      pass_sof <= 1'b0;
      pass_site <= {second_parity ^ phase[1], ~phase[0], second_parity ^ phase[1], phase[0]};
    end else if (pass_start) begin
      pass_base <= start_base;
      pass_top_outer <= index_up_to_two;
      pass_top_inner <= index_one;
      pass_bottom_inner <= 1'b0;
      pass_bottom_outer <= first_start;
      pass_sof <= index_one;
      pass_site <= {~row_index[0] ^ phase[1], ~phase[0], ~row_index[0] ^ phase[1], phase[0]};
    end
  end

  // Register the write of the live word one cycle behind its read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
      write_address <= '0;
      read_valid <= '0;
      s2_read <= 1'b0;
      s2_first <= 1'b0;
      s2_second <= 1'b0;
      s2_last <= 1'b0;
      s2_half <= 1'b0;
      s2_row <= 1'b0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        write_enable[m] <= row_active && write_slot == 2'(m % ROW_SLOTS) && write_column[9] == (m >= ROW_SLOTS);
      end
      write_address <= write_column[8:0];
      read_valid <= read_enable;
      s2_read <= read_active;
      s2_first <= pass_start;
      s2_second <= pass_busy & (pass_column == 10'd1);
      s2_last <= pass_busy & (pass_column == LAST_COLUMN);
      s2_half <= read_column[9];
      s2_row <= row_active;
    end
  end

  // Hold the last accepted word through gaps and overlaps
  logic live_clk;

  bac_clock_gate live_gate (
    .clk(clk),
    .enable(live_accept),
    .test_enable(scan_en),
    .gated_clk(live_clk)
  );

  always_ff @(posedge live_clk) begin
    live_word <= in_data;
  end

  // Buffer four rows in two halves
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic [23:0] read_word;
    logic [23:0] captured;
    logic capture_clk;

    bac_sram line_sram (
      .clk(clk),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .write_enable(write_enable[m]),
      .write_address(write_address),
      .write_data(live_word),
      .read_enable(read_enable[m]),
      .read_address(read_column[8:0]),
      .read_data(read_word)
    );

    // Capture the read word at the read port
    bac_clock_gate capture_gate (
      .clk(clk),
      .enable(read_valid[m]),
      .test_enable(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= read_word;
    end

    assign capture[m] = captured;
  end

  // Align the live word with the captured words
  logic live_s3_clk;

  bac_clock_gate live_s3_gate (
    .clk(clk),
    .enable(s2_row),
    .test_enable(scan_en),
    .gated_clk(live_s3_clk)
  );

  always_ff @(posedge live_s3_clk) begin
    live_word_s3 <= live_word;
  end

  // Choose the source of each window row, with top and bottom replication
  logic [1:0] row_source [WINDOW_ROWS];

  assign row_source[0] = pass_top_outer ? 2'd2 : 2'd0;
  assign row_source[1] = pass_top_inner ? 2'd3 : 2'd1;
  assign row_source[2] = 2'd2;
  assign row_source[3] = pass_bottom_inner ? 2'd1 : 2'd3;
  assign row_source[4] = 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < WINDOW_ROWS; i++) begin
        source[i] <= '0;
      end
      s3_valid <= 1'b0;
      s3_first <= 1'b0;
      s3_second <= 1'b0;
      s3_last <= 1'b0;
    end else begin
      for (int i = 0; i < WINDOW_ROWS; i++) begin
        for (int m = 0; m < MACROS; m++) begin
          source[i][m] <= (i != 4 || pass_bottom_outer)
                        && 2'(pass_base + row_source[i]) == 2'(m % ROW_SLOTS)
                        && s2_half == (m >= ROW_SLOTS);
        end
        source[i][LIVE] <= i == 4 && !pass_bottom_outer;
      end
      s3_valid <= s2_read;
      s3_first <= s2_first;
      s3_second <= s2_second;
      s3_last <= s2_last;
    end
  end

  // Select the half and the rows
  logic [23:0] selected [WINDOW_ROWS];

  always_comb begin
    for (int i = 0; i < WINDOW_ROWS; i++) begin
      selected[i] = source[i][LIVE] ? live_word_s3 : 24'd0;
      for (int m = 0; m < MACROS; m++) begin
        selected[i] = selected[i] | (source[i][m] ? capture[m] : 24'd0);
      end
    end
  end

  // Shift the columns, and once more after word 1023
  logic shift;
  logic shift_clk;

  assign shift = s3_valid | extra_step;

  bac_clock_gate shift_gate (
    .clk(clk),
    .enable(shift),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    for (int i = 0; i < WINDOW_ROWS; i++) begin
      column_old[i] <= column_mid[i];
      column_mid[i] <= column_new[i];
      column_new[i] <= selected[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_output <= 1'b0;
      s4_first <= 1'b0;
      s4_last <= 1'b0;
      s4_sof <= 1'b0;
      extra_step <= 1'b0;
    end else begin
      s4_output <= (s3_valid & ~s3_first) | extra_step;
      s4_first <= s3_valid & s3_second;
      s4_last <= extra_step;
      s4_sof <= s3_valid & s3_second & pass_sof;
      extra_step <= s3_valid & s3_last;
    end
  end

  // Replicate the outer columns into the window
  logic window_clk;

  bac_clock_gate window_gate (
    .clk(clk),
    .enable(s4_output),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int i = 0; i < WINDOW_ROWS; i++) begin
      window[i*72 +: 24] <= s4_first ? column_mid[i] : column_old[i];
      window[i*72 + 24 +: 24] <= column_mid[i];
      window[i*72 + 48 +: 24] <= s4_last ? column_mid[i] : column_new[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_sol <= 1'b0;
      window_sof <= 1'b0;
      site <= '0;
    end else begin
      window_valid <= s4_output;
      window_sol <= s4_output & s4_first;
      window_sof <= s4_output & s4_sof;
      if (s4_output && s4_first) begin
        site <= pass_site;
      end
    end
  end

endmodule
