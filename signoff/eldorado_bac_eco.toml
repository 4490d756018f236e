# Eldorado-BAC at 82 MHz
include = "signoff/eldorado_bac.limits.toml"
design = "design.json"

# Folders of the base run and of the ECO database, which -D can point at
# the database of one ECO round
[vars]
base = "build/flow"
eco = "build/eco"

# The ECO changes no function, so the final netlist is proved against the
# base's synthesized netlist, and [frozen] holds it to the base's layout.
[files]
synth = "$base/1_synth.v"
odb = "$eco/eldorado_bac_82.odb"
gds = "$eco/eldorado_bac_82.gds"

# Base database held
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
reason = "The timing ECO may only resize, buffer, clone or move standard cells. Registers, ports, pins and the outline stay as the base left them, and met5 and via4 carry only the power grid. The SRAMs have no item of their own: the held via4 cuts join the met5 straps to each SRAM's met4 ring, so an SRAM that moved would be cut off from its supply, which the grid check reports."

[[mode]]
name = "func"
sdc = ["build/eco/eldorado_bac_82.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/eldorado_bac_shift.sdc"]

# Goals of the ECO
[[goal]]
figure = "period_ns"
max = 12.195

# Same latency as the base in every run
[[goal]]
figure = "bench_min_pipeline_latency_cycles"
min = 14

[[goal]]
figure = "bench_max_pipeline_latency_cycles"
max = 14

# Cells touched, as a percentage of the base database's 36,148 standard
# cells: the final database of the 24-bit base (runs/release_1_4.rst)
# without its SRAMs and its physical-only cells (fill, decap, tap and
# antenna diode cells), which the four [frozen] figures leave out too.
[[goal]]
figure = "eco_touched_pct"
value = "(cells_added + cells_removed + cells_resized + cells_moved) * 100.0 / 36148"
max = 4.0

# The entries below repeat those of signoff/eldorado_bac.toml, and a change
# there must be made here too.

# The kit's SRAM LEF has no antenna values, so the flow reads a copy that
# gives every input pin a gate area and lets antenna repair protect it.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["linebuf/g_macro*.line_sram/macro/addr0*", "linebuf/g_macro*.line_sram/macro/addr1*", "linebuf/g_macro*.line_sram/macro/wmask0*"]
reason = "The SRAM's typical-only Liberty limits addr0, addr1 and wmask0 to a 40 ps transition, which no sky130hd buffer meets at the slow corner. The SDC holds these pins to the block's 0.5 ns limit instead."

# Second bench: the main bench with a checker bound to each SRAM, which
# compares its read and write selects with the reference model's pass and
# row schedule. No port shows a read select that is asserted too often.
[[extra_bench]]
top = "eldorado_bac_tb"
files = ["tb/bac_model.sv", "tb/bac_sram_check.sv", "tb/eldorado_bac_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=height +sram_checks", "+test=scan_mode +sram_checks"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain ones after synthesis and are stitched into eight chains after global placement, so the scan inputs and outputs are wired only in the layout."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "A negative-level lockup latch holds the scan bit for half a cycle where a chain passes from the configuration clock to the pixel clock."

[[allow]]
what = "constant_output"
names = ["reg_rdata[14]", "reg_rdata[15]"]
reason = "No register is wider than 14 bits, and unused bits read as 0, as the interface specification states."

[[allow]]
what = "unread_input"
names = ["reg_wdata[14]", "reg_wdata[15]"]
reason = "No register is wider than 14 bits, and unused bits are ignored on write, as the interface specification states."

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["regs.update_request", "regs.clear_request"]
reason = "Update and clear requests are levels of a four-phase handshake, held until the pixel domain's acknowledge returns."

[[crossing]]
scheme = "synchroniser"
from = ["regs.update_ack", "regs.clear_ack"]
reason = "The acknowledges are levels of the same handshakes, held until the request falls."

[[crossing]]
scheme = "synchroniser"
from = ["regs.event_flags", "regs.reset_defaults"]
reason = "Sticky status flags, each a level that changes only on an event or a clear handshake."

[[crossing]]
scheme = "synchroniser"
from = ["regs.frame_gray"]
reason = "The frame count crosses in Gray code, so one bit changes at each frame start."

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["pix_reset_sync.first_stage", "pix_reset_sync.second_stage"]
modes = ["func"]
reason = "The pixel reset is asserted asynchronously and released through the two-stage synchronizer of its own domain."

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["cfg_reset_sync.first_stage", "cfg_reset_sync.second_stage"]
modes = ["func"]
reason = "The configuration reset is asserted asynchronously and released through the two-stage synchronizer of its own domain."

[[crossing]]
scheme = "qualified"
from = ["regs.staging_coef", "regs.staging_control", "regs.staging_height", "regs.staging_hf_threshold", "regs.staging_gi_threshold", "regs.staging_shift"]
to = ["regs.coefs", "regs.phase", "regs.height", "regs.hf_threshold", "regs.gi_threshold", "regs.hf_shift", "regs.gi_shift", "regs.event_flags"]
reason = "The active set is loaded from staging only while the synchronized update request is high, and staging writes are refused until the handshake ends, so the staging registers are steady at the copy."

[[crossing]]
scheme = "qualified"
from = ["regs.clear_mask"]
to = ["regs.event_flags", "regs.reset_defaults"]
reason = "The clear mask is written before the clear request rises and is held until its acknowledge, and the flags take it only while the synchronized request is high."

[[crossing]]
scheme = "other"
from = ["regs.staging_*"]
to = ["scan_out"]
reason = "Scan chain 0 ends on a staging register of the configuration clock, chosen by location. Its scan output carries data only in shift mode, where both clocks share one waveform."

# The workload runs the pixel clock at the ECO's period
[power]
workload = "test=workload +period_ns=12.195"
sources.VDD = [
  ["met5", 4.0, 85.88], ["met5", 3892.4, 85.88], ["met5", 4.0, 185.88], ["met5", 3892.4, 185.88],
  ["met5", 4.0, 285.88], ["met5", 3892.4, 285.88], ["met5", 4.0, 385.88], ["met5", 3892.4, 385.88],
  ["met5", 4.0, 485.88], ["met5", 3892.4, 485.88], ["met5", 4.0, 585.88], ["met5", 3892.4, 585.88],
  ["met5", 4.0, 685.88], ["met5", 3892.4, 685.88], ["met5", 4.0, 785.88], ["met5", 3892.4, 785.88],
  ["met5", 4.0, 885.88], ["met5", 3892.4, 885.88], ["met5", 4.0, 985.88], ["met5", 3892.4, 985.88],
  ["met5", 4.0, 1085.88], ["met5", 3892.4, 1085.88], ["met5", 4.0, 1185.88], ["met5", 3892.4, 1185.88],
  ["met5", 4.0, 1285.88], ["met5", 3892.4, 1285.88], ["met5", 4.0, 1385.88], ["met5", 3892.4, 1385.88],
  ["met5", 4.0, 1485.88], ["met5", 3892.4, 1485.88],
]
sources.VSS = [
  ["met5", 4.0, 35.88], ["met5", 3892.4, 35.88], ["met5", 4.0, 135.88], ["met5", 3892.4, 135.88],
  ["met5", 4.0, 235.88], ["met5", 3892.4, 235.88], ["met5", 4.0, 335.88], ["met5", 3892.4, 335.88],
  ["met5", 4.0, 435.88], ["met5", 3892.4, 435.88], ["met5", 4.0, 535.88], ["met5", 3892.4, 535.88],
  ["met5", 4.0, 635.88], ["met5", 3892.4, 635.88], ["met5", 4.0, 735.88], ["met5", 3892.4, 735.88],
  ["met5", 4.0, 835.88], ["met5", 3892.4, 835.88], ["met5", 4.0, 935.88], ["met5", 3892.4, 935.88],
  ["met5", 4.0, 1035.88], ["met5", 3892.4, 1035.88], ["met5", 4.0, 1135.88], ["met5", 3892.4, 1135.88],
  ["met5", 4.0, 1235.88], ["met5", 3892.4, 1235.88], ["met5", 4.0, 1335.88], ["met5", 3892.4, 1335.88],
  ["met5", 4.0, 1435.88], ["met5", 3892.4, 1435.88], ["met5", 4.0, 1535.88], ["met5", 3892.4, 1535.88],
]

# Port budgets that the specification leaves to the block. Scan control
# inputs are static in functional mode, and shift mode keeps the functional
# budgets of the other ports at the slower shift clock.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*", "pix_rst_n", "cfg_rst_n"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
output_ns = [0.0, 6.1]
load_ff = 30.0

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
