// Eldorado-BAC shared constants

package bac_pkg;

  // resampler taps per lane (5 to 9)
  localparam int TAPS = 9;

  // pixel stream
  localparam int PIXEL_BITS = 12;
  localparam int WORD_BITS = 2 * PIXEL_BITS;
  localparam int ROW_WORDS = 1024;
  localparam int HALF_WORDS = 512;

  // coefficient and detector widths
  localparam int COEF_BITS = 10;
  localparam int HF_BITS = 14;
  localparam int GI_BITS = 13;
  localparam int WEIGHT_BITS = 5;
  localparam int HEIGHT_BITS = 11;
  localparam int FRAME_COUNT_BITS = 8;
  localparam int STATUS_BITS = 8;

  // register map
  localparam logic [7:0] ADDR_COEF_LAST = 8'h47;
  localparam logic [7:0] ADDR_CONTROL = 8'h80;
  localparam logic [7:0] ADDR_HEIGHT = 8'h81;
  localparam logic [7:0] ADDR_HF_THRESHOLD = 8'h82;
  localparam logic [7:0] ADDR_GI_THRESHOLD = 8'h83;
  localparam logic [7:0] ADDR_DETECTOR_SHIFT = 8'h84;
  localparam logic [7:0] ADDR_UPDATE = 8'h88;
  localparam logic [7:0] ADDR_STATUS = 8'h89;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h8A;

  // stage counts of the units after the window register
  localparam int RESAMPLER_STAGES = 5;
  localparam int BLEND_STAGES = 2;

  // Edges from the one that samples input word k into the input register to
  // the one that loads output word k into the output register. The testbench
  // counts one more, from the input's cycle at the pins to the output's.
  localparam int PIPELINE_LATENCY = 13;

  // settings copy after the start of row 1 of a frame
  localparam int COPY_DELAY = 16;

  // line buffer
  localparam int ROW_SLOTS = 4;
  // row-period counter: it saturates at 16,777,215 cycles, the longest row
  // period for which the latency holds
  localparam int PERIOD_BITS = 24;

  // defaults of the staging registers and the active set; every site has
  // nine coefficient registers whatever TAPS is
  localparam int TAPS_PER_SITE = 9;
  localparam int CENTRE_TAP = 4;
  localparam logic [9:0] UNITY_COEF = 10'd256;
  localparam logic [10:0] HEIGHT_DEFAULT = 11'd1536;
  localparam logic [13:0] HF_THRESHOLD_DEFAULT = 14'd16383;
  localparam logic [12:0] GI_THRESHOLD_DEFAULT = 13'd8191;

  // status bits
  localparam int STATUS_RESET_DEFAULTS = 0;
  localparam int STATUS_HEIGHT_CLAMPED = 1;
  localparam int STATUS_VALID_GAP = 2;
  localparam int STATUS_STRAY_WORD = 3;
  localparam int STATUS_LINE_OVERLAP = 4;
  localparam int STATUS_EARLY_FRAME = 5;
  localparam int STATUS_SHORT_BLANKING = 6;
  localparam int STATUS_STAGING_LOCKED = 7;

endpackage
