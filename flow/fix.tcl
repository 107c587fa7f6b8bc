source $platform_dir/setRC.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_mode $::env(CLOCKED_SDC)
source flow/sram_antennas.tcl
source flow/route_layers.tcl
source flow/route_changes.tcl
source flow/clock_skew.tcl
set block [ord::get_db_block]

# POST-ROUTE FIX
# The last repairs on the routed database, each a local edit that keeps every other wire: the
# post-route repair routes the whole block again, and a full route lays new wires, so that the
# skew that it balanced and the antenna gates that it added do not stay (trials R2 and E5). Here
# only the nets whose pins changed lose their wires, and detailed routing runs without a global
# route, which keeps the routed nets (trial M1: 0.25% of the nets unrouted, the first iteration
# 70% done in 41 s). An incremental global route is not used, since it took the wires off
# thousands of nets that no edit touched (run E4's record). Every edit here is local: a delay
# buffer beside a leaf driver, a diode or a larger gate at an antenna sink, a resized cell, a hold
# buffer. Each changed net keeps its stored guides and gets one more box on met1 to met4 over each
# changed cell and the nearest unchanged pin of that net (local_guides).
#
# One corner is loaded in a session, as sign-off times it: the slow corner's session balances
# core_clk's leaves, fixes antennas and resizes for setup; the fast corner's repairs hold. Each
# session writes its edited database with the nets to route unrouted; flow/fix_route.tcl routes
# it and flow/fix_report.tcl reports on the routed result, each in a session of its own.
if {[llength $corners] != 1} {
  error "fix: [llength $corners] corners loaded, set FLOW_CORNER to one of them"
}
set corner [lindex $corners 0]
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
remove_fillers

proc report_fix {stage} {
  set report [open $::report_dir/$stage.txt a]
  foreach line [list \
    "pins over their slew limit: [sta::max_slew_violation_count]" \
    "pins over their capacitance limit: [sta::max_capacitance_violation_count]"] {
    puts $report $line
    puts "$stage: $line"
  }
  close $report
}

# ANTENNA VIOLATIONS
# Each violation in the checker's report: net, gate pin, layer, ratio and limit. A line with
# VIOLATED that is not understood stops the stage.
proc antenna_violations {file} {
  set handle [open $file]
  set found {}
  set net ""
  set pin ""
  set layer ""
  set ratio ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
    } elseif {[regexp {^\s+Partial area ratio:\s+([0-9.]+)} $line -> ratio]} {
    } elseif {[regexp {^\s+Required ratio:\s+([0-9.]+) .*VIOLATED} $line -> limit]} {
      if {$net eq "" || $pin eq "" || $ratio eq ""} {
        error "antenna report $file: a violation outside a net, pin and ratio"
      }
      lappend found [list $net $pin $layer $ratio $limit]
    } elseif {[string match *VIOLATED* $line]} {
      error "antenna report $file: a violation in a line not understood: $line"
    }
  }
  close $handle
  return $found
}

proc find_iterm {name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm [string map {\\ ""} $name]]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm $name]
  }
  if {$iterm eq "NULL"} {
    error "fix: $name is no instance pin"
  }
  return $iterm
}

# DIODES AND LARGER GATES
# In S4's antenna report 494 of the 516 violations were side-area ratios against 400, the limit
# of a gate whose piece of wire is not yet joined to any diffusion on that layer: the driver
# joins it only through a higher layer (325 of them on nets with a jumper of under 5 um on the
# layer above). A diode_2 at the gate (0.4347 um2 of diffusion) raises that limit to about
# 2,774, so each such gate whose ratio is below 0.85 x 2,774 gets one beside it. The others
# already count the driver's diffusion, where a diode adds only about 6%: their gates get larger
# ones (flow/antenna_buffers.tcl), except on clock nets and setup-critical paths. Returns the
# counts of diodes and of sinks given to antenna_buffers.
proc fix_antennas {report} {
  set block [ord::get_db_block]
  set diode_pins [dict create]
  set sinks [dict create]
  foreach violation [antenna_violations $report] {
    lassign $violation net pin layer ratio limit
    if {$limit < 500 && $ratio < 0.85 * 2774} {
      dict set diode_pins $pin $net
    } else {
      dict set sinks $pin $net
    }
  }
  antenna_buffers $sinks 0.8
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  if {![info exists ::antenna_diode_count]} {
    set ::antenna_diode_count 0
  }
  dict for {pin net} $diode_pins {
    set iterm [find_iterm $pin]
    set inst [$iterm getInst]
    while {[$block findInst antenna_diode_[incr ::antenna_diode_count]] ne "NULL"} {}
    set diode [odb::dbInst_create $block $master antenna_diode_$::antenna_diode_count]
    $diode setLocation {*}[$inst getLocation]
    $diode setOrient [$inst getOrient]
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect [$iterm getNet]
  }
  global_connect
  puts "fix antennas: [dict size $diode_pins] diodes, [dict size $sinks] sinks for larger gates"
  return [list [dict size $diode_pins] [dict size $sinks]]
}

# LOCAL GUIDES
# Each changed net gets, for each of its pins on a changed instance, a guide box on met1 to met4
# over that pin and the nearest pin of the net on an unchanged instance (or on any other pin, if
# all are changed), 2 um wider on each side. Where that pin lies over 20 um away, the box is
# 8 um around the changed pin alone, where the net's stored guides lie: boxes from a resized
# antenna gate to its far driver crossed SRAMs and straps, and 4 such nets gave 307 of the 714
# markers that trial E9 left after four iterations. A net without stored guides, which the edits
# made, gets one box over all its pins.
proc local_guides {changed nets} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {2 * $dbu}]
  set reach [expr {20 * $dbu}]
  set far_margin [expr {8 * $dbu}]
  set layers [lmap name {met1 met2 met3 met4} {$tech findLayer $name}]
  set is_changed [dict create]
  foreach name $changed {
    dict set is_changed $name 1
  }
  set count 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend pins [list $x $y [dict exists $is_changed [[$iterm getInst] getName]]]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 0]
        break
      }
    }
    # A net that the edits made has no stored guides: one box over all its pins.
    if {![llength [$net getGuides]] && [llength $pins] > 1} {
      set xs [lmap pin $pins {lindex $pin 0}]
      set ys [lmap pin $pins {lindex $pin 1}]
      set box [odb::new_Rect [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
      foreach layer $layers {
        odb::dbGuide_create $net $layer $layer $box 0
      }
      incr count
      continue
    }
    foreach pin $pins {
      lassign $pin x y new
      if {!$new} continue
      set best ""
      set best_distance 0
      foreach other $pins {
        lassign $other ox oy other_new
        if {$other eq $pin} continue
        set distance [expr {abs($ox - $x) + abs($oy - $y) + ($other_new ? 1000000000 : 0)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best eq ""} continue
      lassign $best ox oy
      if {$best_distance > $reach} {
        # A far pin: the box stays around the changed pin, wide enough to meet the net's
        # stored guides over its old place.
        set ox $x
        set oy $y
        set pad $far_margin
      } else {
        set pad $margin
      }
      set box [odb::new_Rect [expr {min($x, $ox) - $pad}] [expr {min($y, $oy) - $pad}] \
        [expr {max($x, $ox) + $pad}] [expr {max($y, $oy) + $pad}]]
      foreach layer $layers {
        odb::dbGuide_create $net $layer $layer $box 0
      }
      incr count
    }
  }
  return $count
}

# CLOCK LEAVES ON THE UPPER LAYERS
# The tree's own nets route on met3 and met4, but nets that the balancing steps made after the
# tree are routed as signals. On S4's database one of them, a clkbuf_16's leaf to 11 of the AXI
# slave's registers, ran 1,050 um on met1 and met2 from its driver beside one register to the
# other ten 500 to 670 um away, and gave sign-off's 10 register clock pins over 150 ps at tt
# (worst 288.9 ps; 0.366 ns at ss on the flow's extraction). Every leaf net whose register clock
# pins reach slew_limit at ss loses its wires and guides, and gets guides on met3 and met4 over
# the box of its pins, 15 um wider on each side so that it is not a strip along one of met4's
# supply straps (its 3 um margin in E9 left 51 markers on one such net, many against the straps),
# and on met1 to met3 over each pin, so that detailed routing lays its length on the upper layers.
# Returns the nets.
proc clock_leaves_up {slew_limit} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {3 * $dbu}]
  set span_margin [expr {15 * $dbu}]
  set nets [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew < $slew_limit} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set nets [$net getName] $net
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend xs $x
      lappend ys $y
      set pin_box [odb::new_Rect [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      foreach layer {met1 met2 met3} {
        odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] $pin_box 0
      }
    }
    set span [odb::new_Rect [expr {[tcl::mathfunc::min {*}$xs] - $span_margin}] [expr {[tcl::mathfunc::min {*}$ys] - $span_margin}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $span_margin}] [expr {[tcl::mathfunc::max {*}$ys] + $span_margin}]]
    foreach layer {met3 met4} {
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] $span 0
    }
    puts "fix: clock leaf $name ([llength $xs] pins) to the upper layers"
  }
  return [dict keys $nets]
}

# Legalizes the changes and prepares their nets for routing: the changed nets and every reset net
# lose their wires, and the changed nets get their local guides. The route itself runs in
# sessions of its own (flow/fix_route.tcl).
proc prepare_local {before} {
  legalize_changes $before
  lassign [layout_changes $before] changed nets
  if {![llength $nets]} {
    return [list $changed $nets 0]
  }
  unroute_nets $nets
  set guides [local_guides $changed $nets]

  # Reset nets are routed again as a whole. With their wires kept, every detailed route on a
  # routed database stopped with DRT-1231 (a pin without access point) on RESET_B pins of a few
  # reset nets, one attempt after another (trials M1, E5, E7, E8 and run F5's first attempt),
  # and after the retries, which take the named nets' wires off, the route stalled: E8 went
  # from 11,589 violations after the first iteration to 4,930 after the tenth, while the same
  # edits with those four nets' wires taken off beforehand went from 7,054 to 1,450 after the
  # third (trial E9).
  set reset_nets [dict create]
  foreach name $nets {
    dict set reset_nets $name 0
  }
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {RESET_B SET_B}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $reset_nets [$net getName]]} continue
      dict set reset_nets [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set resets [llength [lsearch -all [dict values $reset_nets] 1]]
  puts "fix: [llength $changed] instances new, resized or moved, [llength $nets] nets lose their wires, $guides local guides,\
    and $resets reset nets are routed again"
  return [list $changed $nets $resets]
}

# EXTRACTED PARASITICS
# As in the post-route repair: the placement estimate first, for the nets that the edits create.
estimate_parasitics -placement
set spef [file dirname $::env(STAGE_OUTPUT)]/fix_$corner.spef
file delete $spef
read_extracted $stage_input $spef
report_stage fix_${corner}_before
report_fix fix_${corner}_before

set before [layout_snapshot]
set report [open $report_dir/fix_${corner}_edits.txt w]
if {$corner eq $slow_corner} {
  # Skew: delays only, in one round, with the post-route repair's window.
  lassign [repair_clock_skew core_clk $corner 0.46 0] bypassed delayed
  puts $report "core_clk leaves delayed: $delayed"

  # Setup: sizing and pin swaps only, so that every change stays local.
  repair_timing -setup -setup_margin 0.17 -sequence sizeup,swap -skip_last_gasp

  # Slew and capacitance, with scan_en and test_mode free, since the resizer leaves a net under
  # a constant case alone. The post-route repair's own repair_design is followed by its full
  # route, which lays new wires: on S5's final database 221 pins were over 0.75 ns at ss (the
  # SCE pins of a scan-enable branch, the test_mode port's net through three antenna buf_12 to
  # the reset bypass muxes at 1.66 to 2.14 ns, and others), and queue SRAM 0's dout1[5] was over
  # its capacitance limit at 34.9 fF. Here the new buffers' nets are routed locally and the
  # others keep their wires.
  set design_before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  puts $report "pins over slew and capacitance before repair_design: $design_before; after, estimated: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"

  # Clock leaves over the slew limit, at 0.18 ns at ss (about 0.15 ns at tt on S4).
  set leaves [clock_leaves_up 0.18]
  puts $report "clock leaves moved to the upper layers: [llength $leaves]"

  # Antennas last, since the gates that they swap in odb leave parasitics that a later resizer
  # command refuses (EST-0104).
  set antennas_before [check_antennas -report_file $report_dir/fix_${corner}_antennas_before.txt]
  lassign [fix_antennas $report_dir/fix_${corner}_antennas_before.txt] diodes gates
  puts $report "antenna nets before: $antennas_before; diodes added: $diodes; sinks for larger gates: $gates"
} else {
  repair_timing -hold -hold_margin 0.02
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 0.02
  set_case_analysis 0 [get_ports scan_en]
}
lassign [prepare_local $before] changed nets resets
puts $report "instances new, resized or moved: [llength $changed]; nets with changed pins, to route again: [llength $nets]; reset nets routed again with them: $resets"
close $report
puts "fix: [llength $changed] instances changed, [llength $nets] nets and $resets reset nets to route"
