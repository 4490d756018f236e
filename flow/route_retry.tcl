# Eldorado-BAC detailed routing of an edited routed database

# Route a database that holds routed wires, and give back the pins that
# stopped the router with DRT-1231 (a pin without an access point), or
# nothing when it finished. Such a pin can belong to a net that was not
# edited. Any other error stops the session.
proc detailed_route_catching_access {args} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$args} message]
  set output [utl::teeStringEnd]
  if {!$failed} { return {} }
  set pins {}
  foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
    lappend pins $pin
  }
  if {![llength $pins]} { error $message }
  return $pins
}

# Drop the wires of the nets of the given pins, so that the next route
# finds their access points afresh
proc drop_pin_nets {pins} {
  set block [ord::get_db_block]
  set dropped 0
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ {}} $pin]] }
    if {$iterm eq "NULL"} { error "route: cannot find pin $pin after DRT-1231" }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
  return $dropped
}
