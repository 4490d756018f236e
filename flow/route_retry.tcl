# Eldorado-BAC detailed routing of an edited routed database

# Route a database that holds routed wires. The router can stop part way
# with DRT-1231, a pin without an access point, on a net it did not touch;
# the wires of each net named so are dropped and the route is started
# again, up to three times.
proc detailed_route_again {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} return
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {![llength $pins]} { error $message }
    set dropped 0
    foreach {- pin} $pins {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
      if {$iterm eq "NULL"} { error "route: cannot find pin $pin after DRT-1231" }
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr dropped
      }
    }
    puts "route: attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access; wires of $dropped nets dropped"
  }
  error "route: detailed routing stopped on pins without access three times"
}
