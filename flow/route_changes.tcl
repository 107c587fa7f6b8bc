# ROUTING A CHANGE ON A ROUTED DATABASE
# Each ECO round edits a routed block and routes only what it changed (route_changes); the
# post-route repair (flow/repair.tcl, out of the flow), whose change was larger, routed the
# whole block again (reroute_all): on
# J3's database the repair's 1,680 changed instances, with 3,654 changed nets and 12,840 beside
# them, rose from 112,196 to 195,758 violations at the fifth iteration (trial M5). Both take a
# layout_snapshot (flow/lib/flow.tcl) before their edits and call these afterwards.
# nets_beside comes from flow/reroute.tcl.
source flow/reroute.tcl

# Unchanged cells are LOCKED while the new and resized ones are legalized, so that only those
# move, and PLACED again afterwards.
proc legalize_changes {before} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before insts $name]} continue
    if {[lindex [dict get $before insts $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

# The incremental global route starts from the stored guides once the edits are done, since
# with it running during the repairs repair_timing stopped with GRT-0703 (run S1's record), and
# the global route's parasitic estimate stopped repair_design with RSZ-0074 on a net whose
# stored guides reach only part of its pins (trial M2). Each changed cell is then stepped one
# site aside and back, so that the router marks its nets for routing again. Those nets lose
# their wires, get new guides, and a plain detailed route follows: the router keeps the routed
# nets in its first iterations and routes the nets without wires among them (trial M1: 0.25%
# of the nets unrouted on J3's database, the first iteration 70% done in 41 s). Holding the
# other nets as fixed special wiring instead (hold_routed_nets) left 58,274 violations after
# the first iteration of trial J5, and a second held pass stopped with DRT-0218 (trials K1 and
# T5). Returns the changed instances and the nets routed again.
proc route_changes {before drc_report congestion_report} {
  set block [ord::get_db_block]
  lassign [layout_changes $before] changed nets
  puts "route changes: [llength $changed] instances new, resized or moved, [llength $nets] nets to route again"
  if {![llength $nets]} {
    return [list $changed $nets]
  }
  global_route -start_incremental
  set step [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach name $changed {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $step}] $y
    $inst setLocation $x $y
  }
  unroute_nets $nets
  global_route -end_incremental -congestion_report_file $congestion_report

  # Nets whose wires pass within 1 um of a changed cell are routed again too, within their own
  # guides, since a new or larger cell lands on wires that were laid where it now stands. With
  # those wires kept, trial M4 stopped converging at about 27,000 violations after seven
  # iterations.
  set skip [dict create]
  foreach name $nets {
    dict set skip $name 1
  }
  set neighbours [nets_beside $changed $skip 1.0]
  unroute_nets $neighbours
  puts "route changes: [llength $neighbours] nets beside the changed cells lose their wires too"

  # A routed net that the router rips up near a change can lack an access point at a pin
  # (DRT-1231), each time on other nets: on J3's database it stopped on RESET_B pins of
  # reset nets that no repair touched (trials M1 and M2). detailed_route_retried takes those
  # nets' wires off and tries again, four times, and is called again while it still fails.
  for {set call 1} {[catch {detailed_route_retried $drc_report} message]} {incr call} {
    if {$call == 3 || ![string match "detailed route: still failing*" $message]} {
      error $message
    }
    puts "route changes: $message, call $call"
  }
  return [list $changed [concat $nets $neighbours]]
}

# The whole block routed again: every signal net loses its wires, a fresh global route with
# jumpers for the antenna ratio, as the route stage makes it, and a full detailed route.
proc reroute_all {drc_report congestion_report} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  puts "reroute: $count nets lost their wires"
  global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose -resistance_aware
  repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -iterations 3 -ratio_margin 10
  detailed_route_retried $drc_report
}

# Violation markers in a detailed router's report, none where it wrote no report.
proc drc_markers {drc_report} {
  if {![file exists $drc_report]} {
    return 0
  }
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $markers
}
