# Eldorado-BAC floorplan and scan targets

if {![info exists ::env(CHECK_DB)]} {
  puts "usage: CHECK_DB=placed.odb openroad -exit scripts/check_floorplan.tcl"
  exit 2
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc result {item passed detail} {
  global failures
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# The base's plan, or the compact derivative's (CHECK_PLAN=compact): 65%,
# and each macro row as two pairs with the logic column between them
set plan [expr {[info exists ::env(CHECK_PLAN)] ? $::env(CHECK_PLAN) : "base"}]
if {$plan ni {base compact}} {
  puts "check_floorplan: unknown plan $plan"
  exit 2
}
puts "check_floorplan: $plan plan on $::env(CHECK_DB)"

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Utilization: cells, taps and macros over the core, within 1 point of
# 46%, or of 65% in the derivative
set target [expr {$plan eq "compact" ? 65.0 : 46.0}]
set tolerance 1.0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  if {[string match "*__fill_*" [$master getName]] || [string match "*__decap_*" [$master getName]]} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
result utilization [expr {abs($utilization - $target) <= $tolerance}] \
  [format "%.1f%% of the core (target %.0f%% within %.1f points)" $utilization $target $tolerance]
# Give the die of 2.5 to 1, with the same core margins, that makes the target
set core_needed [expr {$used / ($target / 100.0)}]
set margin_x [microns [expr {([$die dx] - [$core dx]) / 2}]]
set margin_y [microns [expr {([$die dy] - [$core dy]) / 2}]]
set b [expr {-(2 * $margin_x + 5.0 * $margin_y)}]
set c [expr {4 * $margin_x * $margin_y - $core_needed}]
set height [expr {(-$b + sqrt($b * $b - 10.0 * $c)) / 5.0}]
puts [format "note: a die of %.1f x %.1f um gives %.0f%%" [expr {2.5 * $height}] $height $target]

# Aspect ratio of the die, long east-west
set aspect [expr {double([$die dx]) / [$die dy]}]
result aspect [expr {abs($aspect - 2.5) <= 0.025}] [format "die %.2f x %.2f um, %.3f to 1" [microns [$die dx]] [microns [$die dy]] $aspect]

# Macro rows: left half-row slots south in R0, right half-row slots north in MX,
# 40 um in from the core edge and 60 um apart from the west
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set rows [dict create south {} north {}]
set problems {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  if {![regexp {linebuf/g_macro\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    lappend problems "unknown SRAM [$inst getName]"
    continue
  }
  dict lappend rows [expr {$index < 4 ? "south" : "north"}] [list [expr {$index % 4}] $inst]
}
foreach {row orientation} {south R0 north MX} {
  set placed [lsort -integer -index 0 [dict get $rows $row]]
  if {[llength $placed] != 4} {
    lappend problems "[llength $placed] SRAMs in the $row row"
    continue
  }
  set west [$core xMin]
  foreach entry $placed {
    lassign $entry slot inst
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
      lappend problems "[$inst getName] is [$inst getOrient], not $orientation"
    }
    set edge [microns [expr {$row eq "south" ? [$box yMin] - [$core yMin] : [$core yMax] - [$box yMax]}]]
    if {$edge < 40.0 || $edge > 50.0} {
      lappend problems [format "%s is %.2f um from the %s core edge" [$inst getName] $edge $row]
    }
    # In the derivative slots 0 and 3 stand 40 um from the west and east
    # core edges, and slot 2 leaves the logic column west of it
    set gap [microns [expr {[$box xMin] - $west}]]
    if {$plan eq "compact" && $slot == 2} {
      if {$gap < 250.0} {
        lappend problems [format "%s leaves a logic column of %.2f um" [$inst getName] $gap]
      }
    } elseif {$gap < [expr {$slot ? 60.0 : 40.0}] || $gap > [expr {$slot ? 61.0 : 41.0}]} {
      lappend problems [format "%s stands %.2f um east of its western neighbour" [$inst getName] $gap]
    }
    if {$plan eq "compact" && $slot == 3} {
      set east [microns [expr {[$core xMax] - [$box xMax]}]]
      if {$east < 40.0 || $east > 41.0} {
        lappend problems [format "%s is %.2f um from the east core edge" [$inst getName] $east]
      }
    }
    set west [$box xMax]
  }
}
result macros [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems {; }] : "eight SRAMs in their rows, orientations and slots"}]

# Keep-outs: a soft blockage over each gap between neighbouring macros
set gaps 0
set covered 0
foreach row {south north} {
  set placed [lsort -integer -index 0 [dict get $rows $row]]
  for {set slot 0} {$slot + 1 < [llength $placed]} {incr slot} {
    if {$plan eq "compact" && $slot == 1} continue
    incr gaps
    set west [[lindex $placed $slot 1] getBBox]
    set east [[lindex $placed [expr {$slot + 1}] 1] getBBox]
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] && [$box xMin] <= [$west xMax] && [$box xMax] >= [$east xMin]
          && [$box yMin] <= [$west yMin] && [$box yMax] >= [$west yMax]} {
        incr covered
        break
      }
    }
  }
}
result keepouts [expr {$gaps == ($plan eq "compact" ? 4 : 6) && $covered == $gaps}] "$covered of $gaps gaps between macros under a soft blockage"

# Pin sides
set problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  switch -regexp -- $name {
    {^in_} - {^pix_(clk|rst_n)$} { set side west }
    {^out_} { set side east }
    default { set side south }
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set on [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
    if {$on ne $side} { lappend problems "$name on the $on edge" }
  }
}
result pins [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 9] {; }] : "every port on its edge"}]

# Scan: every flip-flop a scan flip-flop
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__(df|edf)} $name]} { lappend plain [$inst getName] }
  if {[regexp {^sky130_fd_sc_hd__s(e)?df} $name]} { incr scan }
}
result scan [expr {![llength $plain] && $scan}] "$scan scan flops, [llength $plain] plain flops [lrange $plain 0 4]"

# Routing layers: signals on met1 to met4, supplies on met4 and met5 over the cell rails
set problems {}
set top_signal [$tech findLayer met4]
set max_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
if {$max_layer eq "NULL" || [$max_layer getRoutingLevel] != [$top_signal getRoutingLevel]} {
  lappend problems "the flow routes signals up to [expr {$max_layer eq "NULL" ? "an unset layer" : [$max_layer getName]}]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
        lappend problems "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        # Pads on met2 and met3 belong to the via stacks from the rails
        if {[$wire isVia] || [$wire getWireShapeType] eq "DRCFILL"} continue
        set layer [[$wire getTechLayer] getName]
        if {$layer ni {met1 met4 met5}} { lappend problems "[$net getName] has a strap on $layer" }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode > $::odb::dbWireDecoder_RECT} continue
    set layer [$decoder getLayer]
    if {[$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
      lappend problems "[$net getName] is routed on [$layer getName]"
      break
    }
  }
}
result layers [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lsort -unique [lrange $problems 0 9]] {; }] : "signals on met1 to met4, supplies on met1, met4 and met5"}]

# Cell rails: no met1 supply wire crosses a macro, whose own met1 lies
# beneath
set crossed {}
set met1 [$tech findLayer met1]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [$inst getBBox]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $met1} continue
        if {[$wire xMax] > [$macro xMin] && [$wire xMin] < [$macro xMax] && [$wire yMax] > [$macro yMin] && [$wire yMin] < [$macro yMax]} {
          lappend crossed "[$net getName] over [$inst getName]"
        }
      }
    }
  }
}
result rails [expr {![llength $crossed]}] [expr {[llength $crossed] ? "[llength $crossed] met1 rails cross macros: [join [lsort -unique [lrange $crossed 0 4]] {; }]" : "no met1 rail crosses a macro"}]

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
