// Clock-gate edge counters

module gate_probe (
  input logic clk,
  input logic gated_clk
);

  longint all_clock_edges = 0;
  longint clock_edges = 0;
  longint gated_edges = 0;
  longint blank_edges = 0;

  always @(posedge clk) begin
    all_clock_edges++;
    if (gate_activity_tb.measuring) begin
      clock_edges++;
    end
  end

  always @(posedge gated_clk) begin
    if (gate_activity_tb.measuring) begin
      gated_edges++;
      if (gate_activity_tb.blank) begin
        blank_edges++;
      end
    end
  end

  final begin
    $display("GATE %m all_clock_edges %0d clock_edges %0d gated_edges %0d blank_edges %0d", all_clock_edges,
             clock_edges, gated_edges, blank_edges);
  end

endmodule

module sram_marker;

  final begin
    $display("SRAM %m");
  end

endmodule

// Attach a counter to every clock gate and mark every SRAM wrapper
bind bac_clock_gate gate_probe probe (
  .clk(clk),
  .gated_clk(gated_clk)
);

bind bac_sram sram_marker marker ();
