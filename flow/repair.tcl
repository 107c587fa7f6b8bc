# POST-ROUTE REPAIR, OUT OF THE FLOW
# The Makefile no longer runs this stage: the fix stage works on the route stage's database,
# since this stage's full route took 6,232 s in F21, and with it the flow took about ten hours
# at 8 threads (F22's pace). It ran as `make repair`, between the antenna stage and the
# fix stage, up to commit a6c1ee5.
source $platform_dir/setRC.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_mode $::env(CLOCKED_SDC)
source flow/sram_antennas.tcl
set block [ord::get_db_block]

# One corner is loaded, as sign-off times it. The make rule runs the fast corner first.
if {[llength $corners] != 1} {
  error "repair: [llength $corners] corners loaded, set FLOW_CORNER to one of them"
}
set corner [lindex $corners 0]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "repair: $stage_input has no detailed routes"
}

proc report_electrical {stage} {
  set report [open $::report_dir/$stage.txt a]
  foreach line [list \
    "pins over their slew limit: [sta::max_slew_violation_count]" \
    "pins over their capacitance limit: [sta::max_capacitance_violation_count]"] {
    puts $report $line
    puts "$stage: $line"
  }
  close $report
}

# EXTRACTED PARASITICS
# The placement estimate is made first, so that the nets that the repairs create or change are
# estimated from their pins. With the extraction alone they had no wire at all, and run E3 sized
# its new wire buffers for none (a clkbuf_1 then drove 0.203 pF with 3.7 ns of slew). The
# extracted parasitics replace the estimate on every net that the repairs leave alone. The
# global route's estimate cannot serve: the stored guides of some nets reach only part of their
# pins, and repair_design stopped on one with RSZ-0074 (trial M2).
source flow/route_layers.tcl
estimate_parasitics -placement
set spef [file dirname $::env(STAGE_OUTPUT)]/repair_$corner.spef
file delete $spef
read_extracted $stage_input $spef
report_stage repair_${corner}_before
report_electrical repair_${corner}_before

# REPAIRS
# Sign-off's extraction read setup 0.17 ns worse than the flow's on J3's database (-0.870 against
# -0.698 ns at ss, run S1), so the slow session repairs setup with that margin.
set before [layout_snapshot]
if {$corner eq $slow_corner} {
  # The clock's skew comes first, so that the data repairs see the clock that is routed. On
  # J3's database the flow's extraction gave 0.713 ns at ss, and the step took it to 0.454 ns
  # on its own estimate, with 9 bypasses and 252 delays at a window of 0.45 ns (trial M3).
  # One round only: with up to three rounds on F3's routed database the step reached 0.461 ns
  # on its own parasitics against 0.566 ns with one, but after the fresh route the clock check
  # read 0.581 ns against 0.586 ns, with setup at -0.184 against -0.041 ns (trial R2). The
  # likely cause, not yet measured, is that the fresh route lays the tree's nets again, so that
  # the arrivals that the step balanced on the earlier wires do not stay.
  source flow/clock_skew.tcl
  lassign [repair_clock_skew core_clk $corner 0.46] bypassed delayed
  set report [open $report_dir/repair_$corner.txt a]
  puts $report "core_clk leaves: $bypassed balancing buffers bypassed, $delayed delayed"
  close $report
  # The resizer leaves a net under a constant case alone, so scan_en is free during the repair,
  # as at placement. On S4's final database with sign-off's parasitics at ss, repair_design
  # with scan_en held found 254 slew violations and left 699 pins over, and with it free found
  # 142 more, on the scan-enable network's clock-gate and flop SCE pins, and left 116 (trial T1).
  # The global-route and route stages keep it held: freed in G3's global-route stage, the repair
  # found 20 more violations (2,079 against 2,059) and core_clk's skew on the estimate rose
  # from 0.450 to 0.556 ns at ss, for a cause not found.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 0.17
}
repair_timing -hold -hold_margin 0.02
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.02
set_case_analysis 0 [get_ports scan_en]

# ANTENNA GATES
# The gates over the antenna ratio get larger ones in the same routing pass as the repairs.
# They come last, because the masters that they swap in odb leave parasitics that a later
# resizer command refuses (EST-0104).
source flow/reroute.tcl
if {$corner eq $slow_corner} {
  check_antennas -report_file $report_dir/repair_${corner}_antennas_before.txt
  antenna_buffers [antenna_report_sinks $report_dir/repair_${corner}_antennas_before.txt] 0.8
}

# LEGALIZATION AND ROUTING
# The fast corner's session goes first and leaves the nets that it changed without wires. The
# slow corner's session routes the whole block again from a fresh global route, since routing
# only the changed nets and their neighbours on J3's database did not converge: without the
# neighbours it stalled at about 27,000 violations (trial M4), and with them it rose from
# 112,196 to 195,758 violations at the fifth iteration (trial M5). A fresh route of J3's
# placement reached 0 violations in 23 iterations.
source flow/route_changes.tcl
legalize_changes $before
lassign [layout_changes $before] changed nets
if {$corner ne $slow_corner} {
  unroute_nets $nets
} else {
  reroute_all $report_dir/repair_${corner}_drc.rpt $report_dir/congestion_repair_$corner.rpt
}

# REPORTS
set antennas [check_antennas -report_file $report_dir/repair_${corner}_antennas.txt]
set markers [drc_markers $report_dir/repair_${corner}_drc.rpt]
set routed_db [file dirname $::env(STAGE_OUTPUT)]/repair_$corner.odb
write_db $routed_db
file delete $spef
read_extracted $routed_db $spef
file delete $routed_db
report_stage repair_$corner
report_electrical repair_$corner
set report [open $report_dir/repair_$corner.txt a]
puts $report "instances new, resized or moved: [llength $changed]; nets with changed pins: [llength $nets]"
if {$corner eq $slow_corner} {
  puts $report "DRC markers after detailed routing: $markers"
} else {
  puts $report "nets left without wires for the slow corner's session: [llength $nets]"
}
puts $report "nets breaking antenna rules: $antennas"
close $report
puts "repair: [llength $changed] instances changed, $markers DRC markers, $antennas antenna nets"
