# FIX STAGE: DETAILED ROUTING
# Routes the fix stage's edited database in a session of its own. A route that stops with
# DRT-1231 (a pin without access point) names the pins' nets in FIX_ROUTE_NETS and exits with
# status 3, and the make rule starts a new session from the same edited database, in which those
# nets lose their wires first. Retried in the same session, as detailed_route_retried does, the
# route stalled: run F7 went from 14,096 violations after the first iteration to 4,739 after the
# seventh after one such retry, E8 likewise near 4,900, while E9 with the same kind of edits and
# no retry went from 7,054 to 714 in four iterations.
#
# The router stops after FIX_ROUTE_ITERATIONS iterations. Where markers remain, the session
# writes its database to FIX_ROUTE_PARTIAL, names the markers' nets in FIX_ROUTE_MARKERS, and
# exits with status 4, and the make rule starts a new session from that database with every wire
# kept. Run F8's slow session had 1 marker left from its 38th iteration to its 49th, at 8 to 10
# minutes an iteration on one thread, and F9's left 1 after 40 on the clock leaf that the stage
# moves to met3 and met4. A new session that took that net's wires off began again at 177
# violations and stood at 21 after 15 iterations (F9), so a new session now keeps them and only
# repairs. With FIX_ROUTE_LAST set, the session writes its result whatever markers remain, and
# the stage's report and sign-off count them.
source flow/setup.tcl
source flow/lib/flow.tcl
source flow/route_changes.tcl
read_db $::env(FIX_ROUTE_INPUT)
set block [ord::get_db_block]
set nets_file $::env(FIX_ROUTE_NETS)
set drc_report $::env(FIX_DRC)

set named {}
if {[file exists $nets_file]} {
  set handle [open $nets_file]
  set named [split [string trim [read $handle]] \n]
  close $handle
}
foreach name $named {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "fix route: $nets_file names $name, which is no net"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "fix route: [llength $named] nets named by earlier attempts lose their wires"

file delete $drc_report
utl::teeStringBegin
set start [clock seconds]
set iterations [expr {[info exists ::env(FIX_ROUTE_ITERATIONS)] ? $::env(FIX_ROUTE_ITERATIONS) : 20}]
set failed [catch {detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $iterations} message]
set log [utl::teeStringEnd]
if {$failed} {
  set failing {}
  foreach {- name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $log] {
    set iterm [$block findITerm [string map {\\ ""} $name]]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm $name]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts stderr "fix route: $message, and pin $name is not found"
      exit 1
    }
    lappend failing [[$iterm getNet] getName]
  }
  if {![llength $failing]} {
    puts stderr "fix route: $message"
    exit 1
  }
  set handle [open $nets_file a]
  foreach name [lsort -unique $failing] {
    puts $handle $name
  }
  close $handle
  puts "fix route: DRT-1231 on [llength [lsort -unique $failing]] nets, which the next attempt routes again"
  exit 3
}
set markers [drc_markers $drc_report]
puts "fix route: routed in [expr {[clock seconds] - $start}] s, $markers markers"
if {$markers > 0 && !([info exists ::env(FIX_ROUTE_LAST)] && $::env(FIX_ROUTE_LAST) ne "")} {
  set handle [open $drc_report]
  set text [read $handle]
  close $handle
  set marked [lsort -unique [regexp -all -inline {net:[^ \t\n]+} $text]]
  set marked [lmap item $marked {string range $item 4 end}]
  set marked [lsearch -all -inline -not -regexp $marked {^(VPWR|VGND)$}]
  if {![llength $marked]} {
    puts stderr "fix route: $markers markers on no signal net"
    exit 1
  }
  # The next session starts from this database, where the nets named before are routed.
  close [open $nets_file w]
  set handle [open $::env(FIX_ROUTE_MARKERS) a]
  foreach name $marked {
    puts $handle $name
  }
  close $handle
  write_db $::env(FIX_ROUTE_PARTIAL)
  puts "fix route: $markers markers on [llength $marked] nets ([join $marked {, }]), which a new session repairs"
  exit 4
}
write_db $::env(FIX_ROUTE_OUTPUT)
