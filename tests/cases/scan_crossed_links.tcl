# Scan chains, failing case

set block [ord::get_db_block]

proc chain_flops {chain} {
  set flops {}
  foreach element [trace_chain $chain] {
    if {[lindex $element 0] eq "flop"} { lappend flops [lindex $element 1] }
  }
  return $flops
}

# Cross the links into the 101st flop of chain 2 and the 301st of chain 5
set first [lindex [chain_flops 2] 100]
set second [lindex [chain_flops 5] 300]
if {$first eq "" || $second eq ""} {
  error "bad_chains: chains 2 and 5 are too short to cross"
}
set first_link [[$first findITerm SCD] getNet]
set second_link [[$second findITerm SCD] getNet]
[$first findITerm SCD] disconnect
[$second findITerm SCD] disconnect
[$first findITerm SCD] connect $second_link
[$second findITerm SCD] connect $first_link
puts "bad_chains: scan inputs of [$first getName] and [$second getName] exchanged"

# Tie low the scan enable of a flop in chain 6 whose data and scan inputs
# differ, so that it loads its functional input while the chain shifts
set victim ""
foreach inst [lrange [chain_flops 6] 200 end] {
  if {[[$inst findITerm D] getNet] ne [[$inst findITerm SCD] getNet]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  error "bad_chains: no flop in chain 6 to break"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] bad_chains_tie]
set low [odb::dbNet_create $block bad_chains_low]
[$tie findITerm LO] connect $low
[$victim findITerm SCE] disconnect
[$victim findITerm SCE] connect $low
puts "bad_chains: scan enable of [$victim getName] tied low"
