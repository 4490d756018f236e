// Fallback median network

module bac_median
  import bac_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_green,
  input  logic [299:0] patch,
  output logic [11:0]  median
);

  localparam int NETS = 5;
  localparam int RANKS = 5;
  localparam int PATCH_COLUMNS = 5;
  localparam int MEDIAN_NET = 2;

  // Network as in Sorting Network in VHDL (Core Package), sections "Stages of
  // the sorting network" and "Architecture": each rank lists, for every net,
  // the step to its compare-exchange partner (positive on the lower net, which
  // keeps the smaller word, negative on the upper net, zero to pass the word).
  function automatic int partner_step(int rank, int net);
    case (rank)
      0: begin
        case (net)
          0, 3: return 1;
          1, 4: return -1;
          default: return 0;
        endcase
      end
      1: begin
        case (net)
          0, 1: return 3;
          3, 4: return -3;
          default: return 0;
        endcase
      end
      3: begin
        case (net)
          2: return 1;
          3: return -1;
          default: return 0;
        endcase
      end
      2, 4: begin
        case (net)
          1: return 1;
          2: return -1;
          default: return 0;
        endcase
      end
      default: return 0;
    endcase
  endfunction

  function automatic int patch_offset(int dy, int dx);
    return ((dy + 2) * PATCH_COLUMNS + dx + 2) * PIXEL_BITS;
  endfunction

  // Stage valids, which only open the clock gates
  logic [RANKS-2:0] valid_stage;
  logic [RANKS-1:0] stage_enable;
  logic [RANKS:1] stage_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[RANKS-3:0], in_valid};
    end
  end

  assign stage_enable = {valid_stage, in_valid};

  for (genvar rank = 1; rank <= RANKS; rank++) begin : gate
    bac_clock_gate stage_gate (
      .clk(clk),
      .enable(stage_enable[rank-1]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[rank])
    );
  end

  // Pick the five same-color samples
  logic [NETS-1:0][PIXEL_BITS-1:0] sample;

  assign sample[0] = in_green ? patch[patch_offset(-1, -1) +: PIXEL_BITS] : patch[patch_offset(-2, 0) +: PIXEL_BITS];
  assign sample[1] = in_green ? patch[patch_offset(-1, 1) +: PIXEL_BITS] : patch[patch_offset(0, -2) +: PIXEL_BITS];
  assign sample[2] = patch[patch_offset(0, 0) +: PIXEL_BITS];
  assign sample[3] = in_green ? patch[patch_offset(1, -1) +: PIXEL_BITS] : patch[patch_offset(0, 2) +: PIXEL_BITS];
  assign sample[4] = in_green ? patch[patch_offset(1, 1) +: PIXEL_BITS] : patch[patch_offset(2, 0) +: PIXEL_BITS];

  // One rank of comparators and its register per stage
  for (genvar rank = 0; rank < RANKS; rank++) begin : stage
    logic [NETS-1:0][PIXEL_BITS-1:0] source;
    logic [NETS-1:0][PIXEL_BITS-1:0] ordered;
    logic [NETS-1:0][PIXEL_BITS-1:0] word_q;

    if (rank == 0) begin : from_samples
      assign source = sample;
    end else begin : from_stage
      assign source = stage[rank-1].word_q;
    end

    for (genvar net = 0; net < NETS; net++) begin : node
      localparam int STEP = partner_step(rank, net);
      localparam int LOW = (STEP < 0) ? net + STEP : net;
      localparam int HIGH = (STEP > 0) ? net + STEP : net;

      if (STEP == 0) begin : pass
        assign ordered[net] = source[net];
      end else begin : compare
        logic exchange;

        assign exchange = source[HIGH] < source[LOW];

        if (STEP > 0) begin : smaller
          assign ordered[net] = exchange ? source[HIGH] : source[LOW];
        end else begin : larger
          assign ordered[net] = exchange ? source[LOW] : source[HIGH];
        end
      end
    end

    // Register every net, as the reference core does; synthesis drops the
    // nets that no later rank reads.
    always_ff @(posedge stage_clk[rank+1]) begin
      word_q <= ordered;
    end
  end

  assign median = stage[RANKS-1].word_q[MEDIAN_NET];

endmodule
