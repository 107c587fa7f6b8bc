source $platform_dir/setRC.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_mode $::env(CLOCKED_SDC)
source flow/sram_antennas.tcl
source flow/route_layers.tcl
source flow/route_changes.tcl
source flow/clock_skew.tcl
source flow/local_edits.tcl
source flow/fix_extract.tcl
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

# FAR CLOCK LEAVES
# A leaf net whose register clock pins reach slew_limit at ss and whose driver stands over reach
# um from some of them is split at those far sinks. On S5's database the AXI slave's leaf
# (clock_balance_3845024) had its clkbuf_16 south of queue SRAM 1 and ten of its registers 500 to
# 670 um north of it. Moved to met3 and met4, its route crossed the SRAM and kept one met2 short
# against the macro through 41 iterations and two more sessions (run F9).
# The far sinks join the nearest other leaf of the same clock whose driver stands within reach
# um of their centre and which then has at most max_sinks sinks. Only where there is none do they
# get a clkbuf_8 in their middle, driven from their old leaf. In F15 both far groups got such a
# buffer: behind the clkbuf_16 and a single-load wire of 590 um, the AXI slave's nine far
# registers were clocked at 4.806 ns at ss, against 4.459 ns for the latest axi_clk register
# before the split and 4.032 ns for the earliest, and axi_clk's skew rose from 0.426 to 0.774 ns.
# The AXI slave's other leaves stand beside those registers. The buffers go in here, ahead of the
# skew step, so that the step and the setup repair see their arrivals. The joins are odb edits,
# and the resizer's next command after such an edit stops with EST-0104 (inconsistent parasitics
# state; seen on this step's first trial on S5's database), so they are returned as a list and
# made by clock_leaves_join after the last resizer command. Neither the skew step nor the setup
# repair sees them; the fast session's hold repair does.
proc clock_leaves_split {slew_limit reach max_sinks} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Each leaf's clock, from the registers' clock arrivals
  set leaf_clock [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set leaf_clock [get_full_name [get_nets -of_objects $pin]] $clock
    }
  }
  set nets [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew < $slew_limit} continue
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  set split {}
  set joins {}
  set joined [dict create]
  foreach name [dict keys $nets] {
    set pins [get_pins -of_objects [get_nets $name]]
    set driver {}
    foreach pin $pins {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      }
    }
    if {$driver eq "" || ![dict exists $leaf_clock $name]} continue
    set clock [dict get $leaf_clock $name]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] dx dy
    set far {}
    set xs {}
    set ys {}
    foreach pin $pins {
      if {$pin eq $driver} continue
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) <= $reach * $dbu} continue
      lappend far $pin
      lappend xs $x
      lappend ys $y
    }
    if {![llength $far]} continue
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]

    # The nearest other leaf of the same clock
    set target {}
    set best {}
    dict for {leaf leaf_clock_name} $leaf_clock {
      if {$leaf eq $name || $leaf_clock_name ne $clock} continue
      set leaf_pins [get_pins -of_objects [get_nets $leaf]]
      set leaf_driver [get_pins -of_objects [get_nets $leaf] -filter "direction == output"]
      if {[llength $leaf_driver] != 1} continue
      set sinks [expr {[llength $leaf_pins] - 1 + [llength $far]}]
      if {[dict exists $joined $leaf]} {
        incr sinks [dict get $joined $leaf]
      }
      if {$sinks > $max_sinks} continue
      set leaf_cell [get_cells -of_objects $leaf_driver]
      if {![string match *clkbuf* [get_property $leaf_cell ref_name]]} continue
      lassign [[sta::sta_to_db_inst $leaf_cell] getLocation] lx ly
      set distance [expr {(abs($lx / double($dbu) - $x) + abs($ly / double($dbu) - $y))}]
      if {$distance > $reach || ($best ne "" && $distance >= $best)} continue
      set best $distance
      set target $leaf
    }
    if {$target ne ""} {
      puts [format "fix: clock leaf %s split, %d far sinks at (%.1f, %.1f) to join leaf %s (driver %.1f um away)" \
        $name [llength $far] $x $y $target $best]
      set far_terms [lmap pin $far {set iterm [sta::sta_to_db_pin $pin]; list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
      lappend joins $far_terms [[sta::sta_to_db_net [get_nets $target]] getName]
      dict incr joined $target [llength $far]
      lappend split [[sta::sta_to_db_net [get_nets $name]] getName] [[sta::sta_to_db_net [get_nets $target]] getName]
      continue
    }
    set buffer [clock_skew_name $block]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net $name -load_pins $far \
      -buffer_name $buffer -net_name $buffer -location [list $x $y]
    puts [format "fix: clock leaf %s split, %d far sinks driven by %s at (%.1f, %.1f)" $name [llength $far] $buffer $x $y]
    lappend split [[sta::sta_to_db_net [get_nets $name]] getName]
  }
  return [list $split $joins]
}

# The joins that clock_leaves_split planned: each far sink leaves its net for the target leaf.
proc clock_leaves_join {joins} {
  set block [ord::get_db_block]
  set count 0
  foreach {pins target} $joins {
    set net [$block findNet $target]
    if {$net eq "NULL"} {
      error "fix: clock leaf $target to join is missing"
    }
    foreach term $pins {
      lassign $term inst_name mterm
      set inst [$block findInst $inst_name]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $mterm]}]
      if {$iterm eq "NULL"} {
        error "fix: clock pin $inst_name/$mterm to join $target is missing"
      }
      $iterm disconnect
      $iterm connect $net
      incr count
    }
    puts "fix: [llength $pins] far sinks joined clock leaf $target"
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
# A leaf split at its far sinks is left out: its extracted wire still reaches them, and moved up
# it crossed the SRAM again (run F11's first start). Returns the nets.
proc clock_leaves_up {slew_limit skip} {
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
    if {[$net getName] in $skip} continue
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

# EXTRACTED PARASITICS
# As in the post-route repair: the placement estimate first, for the nets that the edits create.
# The extraction takes the kit's rules for the corner (flow/fix_extract.tcl says why).
estimate_parasitics -placement
set spef [file dirname $::env(STAGE_OUTPUT)]/fix_$corner.spef
file delete $spef
read_extracted_kit $stage_input $spef
report_stage fix_${corner}_before
report_fix fix_${corner}_before

set before [layout_snapshot]
set report [open $report_dir/fix_${corner}_edits.txt w]
if {$corner eq $slow_corner} {
  # The far leaves and the skew step work on the flow's extraction, as the project's clock check
  # reads the block and as in F15, whose core_clk skew after routing passed that check (0.451 ns).
  # On the kit's extraction the same step, in its trial on S5's database, made 326 delays against
  # F15's 169 and left 0.565 ns on its own estimate (the estimate of F15's step: 0.464 ns). The
  # kit's extraction is then read again for the setup repair and the rest; the nets that the step
  # made keep no parasitics from it, and the SPEF's pins that moved to a new buffer are not
  # found on their old nets.
  set flow_spef [file dirname $::env(STAGE_OUTPUT)]/fix_${corner}_flow.spef
  file delete $flow_spef
  read_extracted $stage_input $flow_spef
  file delete $flow_spef
  lassign [clock_leaves_split 0.18 200 32] split joins
  puts $report "clock leaves split at far sinks, or joined by them: [llength $split]"

  # Skew: delays only, in one round, with the post-route repair's window.
  lassign [repair_clock_skew core_clk $corner 0.46 0] bypassed delayed
  puts $report "core_clk leaves delayed: $delayed"
  read_spef $spef

  # Setup: sizing and pin swaps only, so that every change stays local. The margin is 0.25 ns on
  # the kit's extraction: in F15 this repair reached +0.175 ns on the flow's extraction, which read
  # 5_repair.odb 0.143 ns better than the kit's rules (-0.073 against -0.216 ns; the kit's value
  # is S5's sign-off figure), so about +0.03 ns on the kit's; sign-off then read -0.106 ns on the
  # routed result, a loss of about 0.14 ns from the estimate of the changed nets to their routes.
  repair_timing -setup -setup_margin 0.25 -sequence sizeup,swap -skip_last_gasp

  # Slew and capacitance, with scan_en and test_mode free, since the resizer leaves a net under
  # a constant case alone. The post-route repair's own repair_design is followed by its full
  # route, which lays new wires: on S5's final database 221 pins were over 0.75 ns at ss (the
  # SCE pins of a scan-enable branch, the test_mode port's net through three antenna buf_12 to
  # the reset bypass muxes at 1.66 to 2.14 ns, and others), and queue SRAM 0's dout1[5] was over
  # its capacitance limit at 34.9 fF. Here the new buffers' nets are routed locally and the
  # others keep their wires.
  #
  # The step runs only with FIX_SLEW_REPAIR=1 (the Makefile's setting, 0 by default). In run F12
  # (7206c52 on S5's database) the slow session's route began at 15,458 violations, against 9,449
  # in F9 without the step, and stood at 487 after 19 iterations, where F9 stood at 21 after 10;
  # its iterations then took 5 to 12 minutes each.
  set design_before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  if {![info exists ::env(FIX_SLEW_REPAIR)] || $::env(FIX_SLEW_REPAIR) ni {0 1}} {
    error "fix: FIX_SLEW_REPAIR must be 0 or 1"
  }
  if {$::env(FIX_SLEW_REPAIR)} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    puts $report "pins over slew and capacitance before repair_design: $design_before; after, estimated: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
  } else {
    puts $report "pins over slew and capacitance, estimated, with no repair_design (FIX_SLEW_REPAIR=0): $design_before"
  }

  # Clock leaves over the slew limit, at 0.18 ns at ss (about 0.15 ns at tt on S4).
  set leaves [clock_leaves_up 0.18 $split]
  puts $report "clock leaves moved to the upper layers: [llength $leaves]"

  # Antennas last, since the gates that they swap in odb leave parasitics that a later resizer
  # command refuses (EST-0104).
  set antennas_before [check_antennas -report_file $report_dir/fix_${corner}_antennas_before.txt]
  lassign [fix_antennas $report_dir/fix_${corner}_antennas_before.txt] diodes gates
  puts $report "antenna nets before: $antennas_before; diodes added: $diodes; sinks for larger gates: $gates"

  # Far clock sinks join their new leaves (clock_leaves_split).
  puts $report "far clock sinks moved to another leaf: [clock_leaves_join $joins]"
} else {
  repair_timing -hold -hold_margin 0.02
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 0.02
  set_case_analysis 0 [get_ports scan_en]

  # A second round of diodes on the slow session's routed result, after the hold repair (the
  # diodes are odb edits). In F15 32 nets broke an antenna rule after the slow session's route,
  # each with a side-area ratio of 401.5 to 2,662 against 400, the limit of a gate without a
  # diode (a diode_2 raises it to about 2,774), and three more gates against 2,956 and 3,669; the
  # fast session only repaired hold and left them.
  set antennas_before [check_antennas -report_file $report_dir/fix_${corner}_antennas_before.txt]
  lassign [fix_antennas $report_dir/fix_${corner}_antennas_before.txt {} 0] diodes gates
  puts $report "antenna nets before: $antennas_before; diodes added: $diodes"
}
lassign [prepare_local $before] changed nets resets
puts $report "instances new, resized or moved: [llength $changed]; nets with changed pins, to route again: [llength $nets]; reset nets routed again with them: $resets"
close $report
puts "fix: [llength $changed] instances changed, [llength $nets] nets and $resets reset nets to route"
