# Eldorado-BAC scan flops

source flow/common.tcl
open_stage 2_4_taps

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace every flop by its scan twin of the same size. Until the chains are
# stitched after global placement, each scan input takes the flop's own
# output, so that no input floats.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+)_(\d+)$} $master_name -> kind size]} continue
  set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$size]
  if {$twin eq "NULL"} {
    utl::error FLW 40 "[$inst getName] is a $master_name, which has no scan twin"
  }

  set name [$inst getName]
  $inst rename ${name}_plain
  set scan_flop [odb::dbInst_create $block $twin $name]
  set output NULL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    [$scan_flop findITerm $pin] connect $net
    if {$pin in {Q Q_N} && $output eq "NULL"} { set output $net }
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect $output
  odb::dbInst_destroy $inst
  incr swapped
}

# Count the flops that are still plain
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__df} $master_name]} { incr plain }
  if {[regexp {^sky130_fd_sc_hd__s(e)?df} $master_name]} { incr scan }
}
if {$plain} {
  utl::error FLW 41 "$plain flops are not scan flops"
}
puts "scan: $swapped flops replaced, $scan scan flops in all"

check_supplies
check_constrained

save_stage 2_5_scan
