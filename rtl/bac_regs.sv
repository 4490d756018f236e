// Registers, update and status

module bac_regs
  import bac_pkg::*;
(
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         pix_clk,
  input  logic         pix_rst_n,
  input  logic         scan_en,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic         reg_ack,
  output logic [15:0]  reg_rdata,

  input  logic         copy_strobe,
  input  logic         frame_start,
  input  logic         valid_gap,
  input  logic         stray_word,
  input  logic         line_overlap,
  input  logic         early_frame,
  input  logic         short_blanking,

  output logic [359:0] coefs,
  output logic [13:0]  hf_threshold,
  output logic [12:0]  gi_threshold,
  output logic [3:0]   hf_shift,
  output logic [3:0]   gi_shift,
  output logic [1:0]   phase,
  output logic [10:0]  height
);

  localparam int COEFS = 72;
  localparam int SET_COEFS = 36;
  localparam int PIXEL_FLAGS = 7;

  // Configuration domain
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [15:0] request_data;
  logic        ack_ended;
  logic        ready;
  logic [1:0]  settle_count;
  logic        load_defaults;
  logic        update_request;
  logic        clear_request;
  logic [PIXEL_FLAGS-1:0] clear_mask;
  logic        staging_locked;

  logic [COEF_BITS-1:0] staging_coef [COEFS];
  logic [2:0]  staging_control;
  logic [10:0] staging_height;
  logic [13:0] staging_hf_threshold;
  logic [12:0] staging_gi_threshold;
  logic [7:0]  staging_shift;

  logic        update_ack_sync;
  logic        clear_ack_sync;
  logic [PIXEL_FLAGS-1:0] flags_sync;
  logic [7:0]  frame_gray_sync;

  // Pixel domain
  logic        update_request_sync;
  logic        clear_request_sync;
  logic        update_ack;
  logic        clear_done;
  logic        clear_ack;
  logic [1:0]  pixel_settle;
  logic        defaults_clear_armed;
  logic        reset_defaults;
  logic [PIXEL_FLAGS-1:1] event_flags;
  logic [7:0]  frame_count;
  logic [7:0]  frame_gray;

  // Register the port at the pins
  logic port_clk;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  bac_clock_gate port_gate (
    .clk(cfg_clk),
    .enable(reg_req),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    request_write <= reg_we;
    request_address <= reg_addr;
    request_data <= reg_wdata;
  end

  // Decode the access
  logic served;
  logic is_coef;
  logic is_staging;
  logic staging_write;
  logic locked_write;
  logic update_write;
  logic update_raise;
  logic update_done;
  logic status_write;
  logic status_pixel;
  logic clear_raise;
  logic clear_finish;
  logic access_done;

  // A request sampled while reg_ack is high, or on the edge that ends it, is
  // the one just served and is not taken again.
  assign served = request & ready & ~reg_ack & ~ack_ended;
  assign is_coef = request_address <= ADDR_COEF_LAST;
  assign is_staging = is_coef | (request_address >= ADDR_CONTROL & request_address <= ADDR_DETECTOR_SHIFT);
  assign staging_write = served & request_write & is_staging & ~update_request;
  assign locked_write = served & request_write & is_staging & update_request;
  assign update_write = served & request_write & (request_address == ADDR_UPDATE) & request_data[0];
  assign update_raise = update_write & ~update_request & ~update_ack_sync;
  assign update_done = ~update_write | update_request | ~update_ack_sync;
  assign status_write = served & request_write & (request_address == ADDR_STATUS);
  assign status_pixel = |request_data[PIXEL_FLAGS-1:0];
  assign clear_raise = status_write & status_pixel & ~clear_request & ~clear_ack_sync;
  assign clear_finish = status_write & status_pixel & clear_request & clear_ack_sync;
  assign access_done = served & update_done & (~status_write | ~status_pixel | clear_finish);

  // Load the staging defaults once the pixel domain can no longer copy
  assign load_defaults = ~ready & (settle_count == 2'd2) & ~update_ack_sync;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      ready <= 1'b0;
      settle_count <= '0;
    end else if (!ready) begin
      if (settle_count != 2'd2) begin
        settle_count <= settle_count + 2'd1;
      end
      if (load_defaults) begin
        ready <= 1'b1;
      end
    end
  end

  // Acknowledge and read
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_coef) begin
      read_value[COEF_BITS-1:0] = staging_coef[request_address[6:0]];
    end
    case (request_address)
      ADDR_CONTROL: read_value[2:0] = staging_control;
      ADDR_HEIGHT: read_value[10:0] = staging_height;
      ADDR_HF_THRESHOLD: read_value[13:0] = staging_hf_threshold;
      ADDR_GI_THRESHOLD: read_value[12:0] = staging_gi_threshold;
      ADDR_DETECTOR_SHIFT: read_value[7:0] = staging_shift;
      ADDR_UPDATE: read_value[0] = update_request;
      ADDR_STATUS: read_value[7:0] = {staging_locked, flags_sync};
      ADDR_FRAME_COUNT: begin
        read_value[7] = frame_gray_sync[7];
        for (int b = 6; b >= 0; b--) begin
          read_value[b] = read_value[b+1] ^ frame_gray_sync[b];
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      ack_ended <= 1'b0;
    end else begin
      reg_ack <= access_done;
      reg_rdata <= (access_done & ~request_write) ? read_value : 16'd0;
      ack_ended <= reg_ack;
    end
  end

  // Request updates and clears
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      update_request <= 1'b0;
      clear_request <= 1'b0;
      staging_locked <= 1'b0;
    end else begin
      if (update_raise) begin
        update_request <= 1'b1;
      end else if (update_ack_sync) begin
        update_request <= 1'b0;
      end

      if (clear_raise) begin
        clear_request <= 1'b1;
      end else if (clear_finish) begin
        clear_request <= 1'b0;
      end

      if (locked_write) begin
        staging_locked <= 1'b1;
      end else if (access_done && status_write && request_data[STATUS_STAGING_LOCKED]) begin
        staging_locked <= 1'b0;
      end
    end
  end

  // Hold the clear mask steady while the clear request is up
  always_ff @(posedge cfg_clk) begin
    if (load_defaults) begin
      clear_mask <= '0;
    end else if (clear_raise) begin
      clear_mask <= request_data[PIXEL_FLAGS-1:0];
    end
  end

  // Write the staging registers
  for (genvar e = 0; e < COEFS; e++) begin : g_staging_coef
    always_ff @(posedge cfg_clk) begin
      if (load_defaults) begin
        staging_coef[e] <= (e % TAPS_PER_SITE == CENTRE_TAP) ? UNITY_COEF : '0;
      end else if (staging_write && is_coef && request_address[6:0] == 7'(e)) begin
        staging_coef[e] <= request_data[COEF_BITS-1:0];
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (load_defaults) begin
      staging_control <= '0;
      staging_height <= HEIGHT_DEFAULT;
      staging_hf_threshold <= HF_THRESHOLD_DEFAULT;
      staging_gi_threshold <= GI_THRESHOLD_DEFAULT;
      staging_shift <= '0;
    end else if (staging_write) begin
      case (request_address)
        ADDR_CONTROL: staging_control <= request_data[2:0];
        ADDR_HEIGHT: staging_height <= request_data[10:0];
        ADDR_HF_THRESHOLD: staging_hf_threshold <= request_data[13:0];
        ADDR_GI_THRESHOLD: staging_gi_threshold <= request_data[12:0];
        ADDR_DETECTOR_SHIFT: staging_shift <= request_data[7:0];
        default: ;
      endcase
    end
  end

  // Bring pixel-domain state across
  bac_sync update_ack_synchronizer (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .d(update_ack),
    .q(update_ack_sync)
  );

  bac_sync clear_ack_synchronizer (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .d(clear_ack),
    .q(clear_ack_sync)
  );

  bac_sync #(.WIDTH(PIXEL_FLAGS)) flag_synchronizer (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .d({event_flags, reset_defaults}),
    .q(flags_sync)
  );

  bac_sync #(.WIDTH(8)) frame_count_synchronizer (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .d(frame_gray),
    .q(frame_gray_sync)
  );

  // Bring the requests into the pixel domain
  bac_sync update_request_synchronizer (
    .clk(pix_clk),
    .rst_n(pix_rst_n),
    .d(update_request),
    .q(update_request_sync)
  );

  bac_sync clear_request_synchronizer (
    .clk(pix_clk),
    .rst_n(pix_rst_n),
    .d(clear_request),
    .q(clear_request_sync)
  );

  // Copy the staging registers into the active set
  logic take_update;
  logic height_clamped;

  assign take_update = copy_strobe & update_request_sync & ~update_ack;
  assign height_clamped = take_update & (staging_height < 11'd2);

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      update_ack <= 1'b0;
    end else if (take_update) begin
      update_ack <= 1'b1;
    end else if (!update_request_sync) begin
      update_ack <= 1'b0;
    end
  end

  for (genvar e = 0; e < SET_COEFS; e++) begin : g_active_coef
    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
      if (!pix_rst_n) begin
        coefs[e*COEF_BITS +: COEF_BITS] <= (e % TAPS_PER_SITE == CENTRE_TAP) ? UNITY_COEF : '0;
      end else if (take_update) begin
        coefs[e*COEF_BITS +: COEF_BITS] <= staging_control[0] ? staging_coef[SET_COEFS + e] : staging_coef[e];
      end
    end
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      phase <= '0;
      height <= HEIGHT_DEFAULT;
      hf_threshold <= HF_THRESHOLD_DEFAULT;
      gi_threshold <= GI_THRESHOLD_DEFAULT;
      hf_shift <= '0;
      gi_shift <= '0;
    end else if (take_update) begin
      phase <= staging_control[2:1];
      height <= height_clamped ? 11'd2 : staging_height;
      hf_threshold <= staging_hf_threshold;
      gi_threshold <= staging_gi_threshold;
      hf_shift <= staging_shift[3:0];
      gi_shift <= staging_shift[7:4];
    end
  end

  // Clear the flags, then acknowledge a cycle later so that the cleared
  // flags are through their synchronizers no later than the acknowledge
  logic clear_apply;

  assign clear_apply = clear_request_sync & ~clear_done;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      clear_done <= 1'b0;
      clear_ack <= 1'b0;
    end else begin
      clear_done <= clear_request_sync;
      clear_ack <= clear_done & clear_request_sync;
    end
  end

  // Arm the clear of RESET_DEFAULTS only once a request seen after the
  // reset has been low, so a clear left pending across the reset keeps it
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pixel_settle <= '0;
      defaults_clear_armed <= 1'b0;
    end else begin
      pixel_settle <= {pixel_settle[0], 1'b1};
      if (pixel_settle[1] && !clear_request_sync) begin
        defaults_clear_armed <= 1'b1;
      end
    end
  end

  // Set and clear the sticky flags
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      reset_defaults <= 1'b1;
    end else if (clear_apply && clear_mask[STATUS_RESET_DEFAULTS] && defaults_clear_armed) begin
      reset_defaults <= 1'b0;
    end
  end

  // Collect the event flags
  logic [PIXEL_FLAGS-1:1] flag_events;

  assign flag_events[STATUS_HEIGHT_CLAMPED] = height_clamped;
  assign flag_events[STATUS_VALID_GAP] = valid_gap;
  assign flag_events[STATUS_STRAY_WORD] = stray_word;
  assign flag_events[STATUS_LINE_OVERLAP] = line_overlap;
  assign flag_events[STATUS_EARLY_FRAME] = early_frame;
  assign flag_events[STATUS_SHORT_BLANKING] = short_blanking;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      event_flags <= '0;
    end else begin
      event_flags <= (event_flags & ~({(PIXEL_FLAGS-1){clear_apply}} & clear_mask[PIXEL_FLAGS-1:1])) | flag_events;
    end
  end

  // Count frames and cross the count in Gray code
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      frame_count <= '0;
      frame_gray <= '0;
    end else begin
      if (frame_start) begin
        frame_count <= frame_count + 8'd1;
      end
      frame_gray <= frame_count ^ (frame_count >> 1);
    end
  end

endmodule
