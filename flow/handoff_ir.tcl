# Eldorado-BAC static IR drop

source flow/handoff_common.tcl
set corner ss_100C_1v60
open_corner $corner
read_mode $::env(HANDOFF_SDC)

# Set vectorless activity: every input toggles in a tenth of the cycles
# and the registers carry it on
set activity 0.1
set_power_activity -input -activity $activity

# Count each SRAM at 5 mW, because its Liberty holds a typical view alone
set macro_power 0.005
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
    incr macros
  }
}

# Write the report's header and the power of the logic
set supply 1.60
set report $handoff_dir/${design}_ir.rpt
set channel [open $report w]
puts $channel "$design static IR drop at $corner, $supply V, from $handoff_db"
puts $channel "Vectorless, input activity $activity. The solve counts the $macros SRAMs at [expr {$macro_power * 1e3}] mW each in place of their Liberty power (Macro below)."
puts $channel "Limit: 2.5% of the supply on each rail ([format %.1f [expr {0.025 * $supply * 1e3}]] mV)"
close $channel
report_power -digits 4 >> $report

# Solve each rail from its met5 pins on the west and east edges
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
utl::teeFileAppendBegin $report
foreach net {VDD VSS} {
  analyze_power_grid -net $net -error_file $handoff_dir/work/$net.grid_errors.rpt
}
utl::teeFileEnd
puts "handoff: wrote $report"
