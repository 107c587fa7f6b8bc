source $platform_dir/setRC.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_mode $::env(CLOCKED_SDC)
source flow/sram_antennas.tcl
set block [ord::get_db_block]

# One corner is loaded, as sign-off times it. The make rule runs the slow corner first.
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
# extracted parasitics replace the estimate on every net that the repairs leave alone.
estimate_parasitics -placement
set spef [file dirname $::env(STAGE_OUTPUT)]/repair_$corner.spef
file delete $spef
read_extracted $stage_input $spef
report_stage repair_${corner}_before
report_electrical repair_${corner}_before

# REPAIRS
# Every cell keeps its place unless the repair adds or resizes it, and the nets on such cells
# lose their wires and are routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
source flow/route_layers.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

if {$corner eq $slow_corner} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.0
}
repair_timing -hold -hold_margin 0.02
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.02
set_case_analysis 0 [get_ports scan_en]

# ANTENNA GATES
# The gates over the antenna ratio get larger ones in the same routing pass as the repairs,
# since each pass on the routed block costs about an hour. They come last, because the masters
# that they swap in odb leave parasitics that a later resizer command refuses (EST-0104).
source flow/reroute.tcl
if {$corner eq $slow_corner} {
  check_antennas -report_file $report_dir/repair_${corner}_antennas_before.txt
  antenna_buffers [antenna_report_sinks $report_dir/repair_${corner}_antennas_before.txt] 0.8
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set touched {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  lappend changed $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
if {$corner eq $slow_corner} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $touched [$net getName]]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    dict set touched [$net getName] $net
    foreach iterm [$net getITerms] {
      lappend changed [[$iterm getInst] getName]
    }
  }
  set changed [lsort -unique $changed]
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "repair: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets to route again"

# ONE ROUTING PASS
# A second routing pass with the other nets held stopped with DRT-0218 on nets that the first
# had held (trials K1 and T5), and computing every pin's access again first left thousands of
# violations (T7). The fast corner's session therefore goes first and leaves its nets unrouted,
# and the slow corner's session routes them with its own.
if {$corner eq $slow_corner} {
  # Global routing skips every net that has wires, so it gives guides to the touched nets
  # alone. Its capacity counts the held wires, so it ends congested (GRT-0116) and the detailed
  # router settles that. The incremental mode around the repairs stopped repair_timing with
  # GRT-0703 on J3's database.
  global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion_repair_$corner.rpt \
    -resistance_aware -allow_congestion

  # Only the nets that lost their wires are routed, with every other net held as fixed wiring:
  # a plain detailed_route on a routed block rips up and routes every net again, which takes
  # hours. Nets that pass beside a changed cell are routed again with it.
  # A resized cell keeps the access points of its old master, and on J3's database 20 nets
  # ended with their driver's pin unreached (DRT-0206), so changed cells lose them.
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  if {[dict size $touched] > 0} {
    set neighbours [nets_beside $changed $touched 1.0]
    detailed_route_retried $report_dir/repair_${corner}_drc.rpt [concat [dict keys $touched] $neighbours]
  }
}

# REPORTS
if {$corner ne $slow_corner} {
  report_stage repair_$corner
  report_electrical repair_$corner
  return
}
set antennas [antenna_rounds $report_dir/repair_${corner}_drc.rpt $report_dir/repair_${corner}_antennas.txt 0]
set routed_db [file dirname $::env(STAGE_OUTPUT)]/repair_$corner.odb
write_db $routed_db
file delete $spef
read_extracted $routed_db $spef
file delete $routed_db
report_stage repair_$corner
report_electrical repair_$corner
set report [open $report_dir/repair_$corner.txt a]
puts $report "nets breaking antenna rules: $antennas"
close $report
puts "repair: $antennas antenna nets"
