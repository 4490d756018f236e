# Eldorado-BAC routed repair, scan shift mode

source flow/eco_session.tcl
set start [clock seconds]
eco_open ${eco_output}_repair.odb $eco_shift_sdc

# Record nets, masters and padding misses before editing
set before [net_pins]
set masters [placed_masters]
set padding [eco_padding_misses]

# Repair hold in the shift mode, where both clocks share one waveform and
# the scan links between the pixel and configuration trees are timed
repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_shift_hold_margin
puts "eco: [eco_mend_hold shift $eco_shift_hold_margin] delay cells added for hold endpoints that repair_timing left"
eco_figures repaired shift

# Legalize and route the edited nets globally
eco_legalize $before $masters $padding
write_db ${eco_output}_edited.odb
puts "eco: shift-mode hold repair took [expr {[clock seconds] - $start}] s"
