# Eldorado-BAC speed-grade round
#
# The round of eco/round.tcl with eco/grade_repair.tcl as its functional
# repair. The 82 MHz round keeps eco/round.tcl unchanged, since its content
# stamp hashes it.

source flow/eco_settings.tcl
file mkdir $eco_reports
set figures $eco_reports/$eco_name.figures
file delete $figures
set round_start [clock seconds]
puts "eco: round $eco_name on $eco_input with $eco_sdc, parasitics from $eco_parasitics"

# Run one session of the round in an openroad of its own, with settings
# added to the environment, and give back its exit code
proc run_session {script {settings {}}} {
  global eco_threads
  set start [clock seconds]
  set command [list openroad -no_init -exit -threads $eco_threads $script]
  if {[dict size $settings]} {
    set command [list env {*}[lmap {name value} $settings {string cat $name = $value}] {*}$command]
  }
  set code 0
  if {[catch {exec {*}$command >@ stdout 2>@ stderr} message options]} {
    lassign [dict get $options -errorcode] kind - status
    if {$kind ne "CHILDSTATUS"} { error $message }
    set code $status
  }
  puts "eco: $script ended with code $code after [expr {[clock seconds] - $start}] s"
  return $code
}

proc run_required {script {settings {}}} {
  if {[run_session $script $settings]} {
    error "eco: $script failed"
  }
}

# Measure the input in the shift mode; the functional repair measures
# the functional mode itself
run_required flow/eco_figures.tcl [list ECO_FIGURES_INPUT $eco_input ECO_FIGURES_MODE shift ECO_FIGURES_LABEL before]

# Repair in the functional mode, then hold in the shift mode
run_required eco/grade_repair.tcl
run_required flow/eco_shift.tcl

# Route, starting again on a fresh database after each stop on pins
# without access points
for {set attempt 1} {1} {incr attempt} {
  set code [run_session flow/eco_route.tcl]
  if {$code == 0} break
  if {$code != 3 || $attempt == $eco_route_attempts} {
    error "eco: detailed routing failed in attempt $attempt"
  }
  puts "eco: detailed routing starts again"
}

# Extract the result and measure both modes on it
run_required flow/extract_spef.tcl
set extracted [list ECO_PARASITICS ${eco_output}_parasitics]
run_required flow/eco_figures.tcl [list {*}$extracted ECO_FIGURES_MODE functional]
run_required flow/eco_figures.tcl [list {*}$extracted ECO_FIGURES_MODE shift]

# Count the changes against the round's input
run_required eco/changes.tcl

# Print the round's figures
set channel [open $figures]
set lines [split [string trim [read $channel]] "\n"]
close $channel
puts "eco: figures of $eco_name"
foreach line $lines {
  puts "  [join $line { }]"
}
puts "eco: round took [expr {[clock seconds] - $round_start}] s"
