# Eldorado-BAC hand-off sessions

set handoff_db $::env(HANDOFF_DB)
set handoff_dir $::env(HANDOFF_DIR)
set design eldorado_bac
set cell_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

# Extraction rules of each corner
set corner_rc {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}

# Read one corner's cell and SRAM views, the database and that corner's
# parasitics. A session holds one corner only, because with several loaded
# the fast corner's views and reports take the slow corner's clock latency.
proc open_corner {corner} {
  global cell_liberty handoff_db handoff_dir design
  read_liberty $cell_liberty/sky130_fd_sc_hd__$corner.lib
  read_liberty $::env(HANDOFF_SRAM_LIB)
  read_db $handoff_db
  read_spef $handoff_dir/${design}_$corner.spef
  puts "handoff: $design at $corner from $handoff_db"
}

# Read a mode's constraints on the built clock tree
proc read_mode {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  puts "handoff: constraints from $sdc"
}
