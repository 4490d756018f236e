# Eldorado-BAC routed repair settings

# Take a setting from the environment (ECO_ plus its name in capitals)
# when it is set there, else from the round's settings file, else the
# default below
proc eco_setting {name default} {
  set key ECO_[string toupper $name]
  if {[info exists ::env($key)]} { return $::env($key) }
  if {[info exists ::eco_file_settings($name)]} { return $::eco_file_settings($name) }
  return $default
}

# Read the round's own settings file, a Tcl file of 'set NAME VALUE' lines
# with the names used below
if {[info exists ::env(ECO_SETTINGS)] && ![info exists ::eco_file_settings]} {
  array set ::eco_file_settings {}
  namespace eval ::eco_file {}
  namespace eval ::eco_file [list source $::env(ECO_SETTINGS)]
  foreach variable [info vars ::eco_file::*] {
    set ::eco_file_settings([namespace tail $variable]) [set $variable]
  }
}

# Database in, database out, and the folder of the working files. The
# output is named without its .odb.
set eco_input [eco_setting input build/flow/6_1_fill.odb]
set eco_output [eco_setting output build/flow/6_2_eco]
set eco_name [file tail $eco_output]
set eco_dir [file dirname $eco_output]
set eco_reports [eco_setting reports $eco_dir/reports]
set eco_views [eco_setting views build/flow/views]

# Parasitics that sign-off extracted from the input database, one SPEF
# for each corner, named as sign-off names its corners
set eco_parasitics [eco_setting parasitics build/flow/signoff/parasitics]
set eco_spef_corners [eco_setting spef_corners {slow ss_100C_1v60 fast ff_n40C_1v95}]

# Constraints of the functional and the scan shift mode
set eco_sdc [eco_setting sdc flow/eldorado_bac.sdc]
set eco_shift_sdc [eco_setting shift_sdc flow/eldorado_bac_shift.sdc]

# Repair margins, in percent of the limit for slew and capacitance and in
# ns for slack
set eco_slew_margin [eco_setting slew_margin 20]
set eco_cap_margin [eco_setting cap_margin 10]
set eco_design_passes [eco_setting design_passes 3]
# Longest wire between buffers that repair_design leaves, in um; 0 leaves
# the bound to repair_design
set eco_max_wire_length [eco_setting max_wire_length 0]
set eco_setup_margin [eco_setting setup_margin 0.05]
set eco_hold_margin [eco_setting hold_margin 0.05]
set eco_shift_hold_margin [eco_setting shift_hold_margin 0.05]
set eco_hold_cell [eco_setting hold_cell sky130_fd_sc_hd__dlygate4sd3_1]

# Clock nets whose slowest sink sees more than this slew at the slow corner
# are split, in ns; 0 leaves the tree alone. At 0.20 ns the typical corner
# stays near 140 ps.
set eco_clock_slew [eco_setting clock_slew 0.20]

# Detailed routing
set eco_route_iterations [eco_setting route_iterations 30]
set eco_route_attempts [eco_setting route_attempts 3]
set eco_threads [eco_setting threads [ord::thread_count]]
