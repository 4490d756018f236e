# Eldorado-BAC compact global placement

source flow/common.tcl
open_stage 2_5_scan
set_repair_cells

# Buffer every port
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2

# Place for timing and routability at a lower target density than the
# base's. At 0.5 the resampler and the register block packed the mouth of
# the logic column, and global routing overflowed 1,994 times (1,775 with
# routability alone), mostly on their own nets in the 363 um channel. The
# cross of channel and column holds about 1.4 mm2 for 0.29 mm2 of cells.
global_placement -timing_driven -timing_driven_net_reweight_overflow {30} \
  -routability_driven -density 0.35 -pad_left 1 -pad_right 1

# Pull each SRAM's read-capture registers to its read port and drop the
# buffers that placement put ahead of them, because the read path has only
# half a cycle and dout1 may drive 27.6 fF. Each register's output then has
# the full cycle to reach the window logic.
set block [ord::get_db_block]
set pulled 0
set dropped 0
foreach flop [$block getInsts] {
  if {![regexp {^linebuf/g_macro\\?\[\d+\\?\]\.captured} [$flop getName]]} continue
  set data [$flop findITerm D]
  set net [$data getNet]
  set chain {}
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || ![regexp {__buf_} [[$inst getMaster] getName]]} break
    if {[llength [$net getITerms]] != 2} {
      utl::error FLW 71 "buffer [$inst getName] ahead of [$flop getName] drives other loads"
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  if {![[$inst getMaster] isBlock]} {
    utl::error FLW 70 "[$flop getName] is not driven by an SRAM read port"
  }
  if {[llength $chain]} {
    $data disconnect
    $data connect $net
    foreach buffer $chain {
      set output [[$buffer findITerm X] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr dropped
    }
  }
  set pin [$driver getBBox]
  set face [$inst getBBox]
  set height [[$flop getMaster] getHeight]
  set y [expr {[$inst getOrient] eq "R0" ? [$face yMax] + 2 * $height : [$face yMin] - 3 * $height}]
  $flop setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] $y
  incr pulled
}
puts "global_place: $pulled read-capture registers at their read ports, $dropped buffers dropped"

# Give every constant input a tie cell of its own, beside it
set tie_library [get_name [get_property [lindex [get_lib_cells */sky130_fd_sc_hd__conb_1] 0] library]]
foreach port {LO HI} {
  repair_tie_fanout -separation 0 $tie_library/sky130_fd_sc_hd__conb_1/$port
}

report_stage_timing 3_1_global_place
check_constrained

save_stage 3_1_global_place
