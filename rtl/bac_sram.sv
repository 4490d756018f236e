// Line-buffer SRAM

module bac_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [23:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [23:0] read_data
);

  logic write_clk;
  logic read_clk;
  logic write_gate_enable;
  logic read_gate_enable;
  logic write_select_n;
  logic read_select_n;
  logic [31:0] write_word;
  logic [31:0] read_word;
  logic [31:0] unused_port0_data;

  // Gate each port on its own enable
  assign write_gate_enable = write_enable;
  assign read_gate_enable = read_enable;

  bac_clock_gate write_gate (
    .clk(clk),
    .enable(write_gate_enable),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  bac_clock_gate read_gate (
    .clk(clk),
    .enable(read_gate_enable),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  // Hold both selects inactive in scan mode
  assign write_select_n = ~(write_enable & ~scan_mode);
  assign read_select_n = ~(read_enable & ~scan_mode);

  assign write_word = {8'h00, write_data};

  sky130_sram_2kbyte_1rw1r_32x512_8 macro (
    .clk0(write_clk),
    .csb0(write_select_n),
    .web0(1'b0),
    .wmask0(4'hF),
    .addr0(write_address),
    .din0(write_word),
    .dout0(unused_port0_data),
    .clk1(read_clk),
    .csb1(read_select_n),
    .addr1(read_address),
    .dout1(read_word)
  );

  assign read_data = read_word[23:0];

  // Check that every write reaches a selected, clocked port 0
  always @(posedge clk) begin
    if (!scan_mode && write_enable) begin
      assert (!write_select_n && (write_gate_enable || scan_en))
        else $error("bac_sram: write to %0d lost at port 0", write_address);
    end
  end

  // Check that no word is read and written in one cycle
  always @(posedge clk) begin
    if (!scan_mode && write_enable && read_enable) begin
      assert (write_address != read_address)
        else $error("bac_sram: word %0d read and written in one cycle", write_address);
    end
  end

endmodule
