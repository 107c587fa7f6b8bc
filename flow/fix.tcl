source $platform_dir/setRC.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_mode $::env(CLOCKED_SDC)
source flow/sram_antennas.tcl
source flow/route_layers.tcl
source flow/route_changes.tcl
source flow/clock_skew.tcl
source flow/capture_skew.tcl
source flow/local_edits.tcl
source flow/fix_extract.tcl
set block [ord::get_db_block]

# POST-ROUTE FIX
# The repairs on the route stage's routed database, each a local edit that keeps every other
# wire: a full route lays new wires, so that the skew balanced before it and the antenna gates
# added before it do not stay (trials R2 and E5), and a full route of the block takes over an
# hour and a half at 8 threads on this design (F21's route stage, 5,361 s). Here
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

# SLEW AND CAPACITANCE, NET BY NET
# The pins over their slew or capacitance limit on the parasitics loaded, from the timer's
# report. S7 (F16's final database) had 223 pins over 0.75 ns at ss on about 80 nets, most of
# them 0.75 to 0.90 ns on nets of 1 to 10 loads behind a buf_4 to buf_12, three scan-enable
# branches of 43 to 74 loads behind a buf_16 or clkbuf_16 (up to 1.05 ns), the test_mode port's
# own net (2.14 ns; the port drives three antenna buffers and two muxes and gets no input
# buffer, since the flow's buffer_ports skips an input under case analysis), a clock trunk net
# (0.77 ns), and one SRAM output over its capacitance limit (queue SRAM 0's dout1[5], 34.9 fF).
# The stage's repair_design fixes them with more buffers than it needs: 122 buffers in 205 nets
# and 100 resized cells in F17, whose 1,545 nets to route stalled the route (F18: 311 violations
# after 17 iterations). Here each such net gets one edit: its driver the next larger size of
# its cell (at least twice the drive where the kit has one), or, where the driver is a port, a
# macro or already the largest size, a buf_16 (buf_8 at a macro pin) that drives the loads over
# the limit, beside the driver for a port or macro and at their centre otherwise. Clock nets are
# left to the tree's own steps. Returns the counts of resized drivers and of buffers.
proc check_violators {kind} {
  sta::redirect_string_begin
  report_check_types -$kind -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+[0-9.eE+-]+\s+[0-9.eE+-]+\s+-?[0-9.eE+-]+\s+\(VIOLATED\)} $line -> pin]} {
      error "fix: a violation in a line of the $kind report not understood: $line"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

proc larger_master {master} {
  if {![regexp {^([a-z0-9_]*[a-z0-9])_(\d+)$} $master -> base size]} {
    return ""
  }
  set barred [dont_use_cells]
  set sizes {}
  foreach lib_cell [get_lib_cells */${base}_*] {
    set name [get_name $lib_cell]
    if {$name in $barred} continue
    if {[regexp "^${base}_(\\d+)\$" $name -> other] && $other > $size} {
      lappend sizes $other
    }
  }
  if {![llength $sizes]} {
    return ""
  }
  set sizes [lsort -integer -unique $sizes]
  foreach other $sizes {
    if {$other >= 2 * $size} {
      return ${base}_$other
    }
  }
  return ${base}_[lindex $sizes end]
}

proc repair_nets_over_limits {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  foreach kind {max_slew max_capacitance} {
    foreach name [check_violators $kind] {
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
      } else {
        set net [get_nets -quiet $name]
      }
      if {$net eq ""} {
        error "fix: $kind violator $name has no net"
      }
      set net_name [get_full_name $net]
      if {$pin ne "" && [get_property $pin direction] eq "input"} {
        dict lappend nets $net_name $pin
      } else {
        dict lappend nets $net_name {}
      }
    }
  }
  set resized 0
  set buffers 0
  dict for {net_name over} $nets {
    if {[regexp {^(clknet_|clock_)} $net_name]} continue
    set net [get_nets $net_name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set over [lsearch -all -inline -not $over {}]
    if {![llength $over]} {
      set over $loads
    }
    if {[llength $driver] > 1} continue
    set cell [expr {$driver eq "" ? "" : [get_cells -of_objects $driver]}]
    set master [expr {$cell eq "" ? "" : [get_property $cell ref_name]}]
    if {$cell ne "" && [regexp {^(clkbuf_|clock_)} [get_name $cell]]} continue
    set larger [expr {$master eq "" || [string match sky130_sram* $master] ? "" : [larger_master $master]}]
    if {$larger ne ""} {
      replace_cell $cell [lindex [get_lib_cells */$larger] 0]
      puts "fix: $net_name driver [get_full_name $cell] $master to $larger"
      incr resized
      continue
    }
    if {$driver eq "" || [string match sky130_sram* $master]} {
      # A port or a macro: the buffer stands beside it and drives every load.
      if {$driver eq ""} {
        set bterm [$block findBTerm $net_name]
        set box [[lindex [$bterm getBPins] 0] getBBox]
      } else {
        set box [[sta::sta_to_db_pin $driver] getBBox]
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set over $loads
      set buffer_cell [expr {$driver eq "" ? "sky130_fd_sc_hd__buf_16" : "sky130_fd_sc_hd__buf_8"}]
    } else {
      set xs {}
      set ys {}
      foreach pin $over {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
        lappend xs $px
        lappend ys $py
      }
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
      set buffer_cell sky130_fd_sc_hd__buf_16
    }
    set name [clock_skew_name $block]
    set name [string map {clock_skew_ slew_buffer_} $name]
    insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins $over -buffer_name $name -net_name $name \
      -location [list $x $y]
    puts [format "fix: %s: %d loads driven by %s (%s) at (%.1f, %.1f)" $net_name [llength $over] $name $buffer_cell $x $y]
    incr buffers
  }
  return [list $resized $buffers]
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
# The placement estimate first, for the nets that the edits create, which have no wires to extract.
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

  # Skew: delays only, in one round, with the post-route repair's 0.46 ns window, which here ends
  # at the 98th percentile of core_clk's register arrivals rather than at the latest register.
  # In run F24 the latest 215 of 12,311 registers (1.7%) hung on one tree branch that arrived
  # about 0.2 ns later on the routed wires than on the global route's estimate (index SRAM 2's
  # port-0 capture registers and index groups 2 and 3's fetched and scan registers, 4.68 to
  # 4.713 ns at ss on the flow's extraction); a window ending at them delayed 977 leaves, and the
  # 2,965 nets to route that followed did not converge in the session's local route (76 markers
  # after 31 iterations). The registers after the window's end keep their arrival, and the
  # capture delays and setup repair below see it.
  set arrivals [lsort -real [lmap {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] \
    {expr {[dict get $corners $corner] * 1e9}}]]
  set skew_end [lindex $arrivals [expr {int(0.98 * ([llength $arrivals] - 1))}]]
  set skew_latest [lindex $arrivals end]
  puts $report [format "core_clk registers at %s: %d, %.3f to %.3f ns, 98th percentile %.3f ns, %d after it" $corner \
    [llength $arrivals] [lindex $arrivals 0] $skew_latest $skew_end \
    [llength [lmap a $arrivals {if {$a > $skew_end} {set a} else continue}]]]
  lassign [repair_clock_skew core_clk $corner [expr {0.46 + $skew_latest - $skew_end}] 0] bypassed delayed
  puts $report "core_clk leaves delayed: $delayed"
  read_spef $spef

  # Capture delays, then setup. The registers that still miss the 0.25 ns margin get a clock
  # delay where the paths that they launch allow (capture_delays in flow/capture_skew.tcl), and
  # the repair then sizes, swaps pins, removes and adds buffers and clones drivers. In trials
  # T23 and T24 on F21's post-route repair database, sizing and swaps alone stopped at
  # -0.133 ns, buffer and clone moves with the last gasp reached -0.072 ns, and 30 capture delays
  # before the same repair took it to +0.120 ns, each on the kit's extraction. The margin is
  # 0.25 ns on that extraction: sign-off read -0.106 ns on F15's routed result where this
  # repair's estimate had been about +0.03 ns, and in F21 the routed result read 0.31 ns under
  # the estimate.
  puts $report "setup before the capture delays: [format %.3f [sta::worst_slack -max]] ns, [sta::endpoint_violation_count max] endpoints"
  # Two rounds of up to 80: in F24 one round of 60 reached its cap with 175 endpoints under the
  # margin, where the worst missed it by 0.87 ns, more than one delay's 0.2 ns. A register that
  # still misses the margin after the first round can get a second delay ahead of the first,
  # under the same tests on the paths that it launches and on the clock's latest register.
  puts $report "capture delays, first round: [capture_delays core_clk $corner 0.25 80]"
  puts $report "setup after it, estimated: [format %.3f [sta::worst_slack -max]] ns, [sta::endpoint_violation_count max] endpoints"
  puts $report "capture delays, second round: [capture_delays core_clk $corner 0.25 80]"
  repair_timing -setup -setup_margin 0.25 -sequence unbuffer,sizeup,swap,buffer,clone
  puts $report "setup after the repair, estimated: [format %.3f [sta::worst_slack -max]] ns, [sta::endpoint_violation_count max] endpoints"

  # Slew and capacitance, with scan_en and test_mode free, since the resizer leaves a net under
  # a constant case alone. A repair_design here adds more buffers than local routes take (below):
  # on S5's final database 221 pins were over 0.75 ns at ss (the
  # SCE pins of a scan-enable branch, the test_mode port's net through three antenna buf_12 to
  # the reset bypass muxes at 1.66 to 2.14 ns, and others), and queue SRAM 0's dout1[5] was over
  # its capacitance limit at 34.9 fF. Here the new buffers' nets are routed locally and the
  # others keep their wires.
  #
  # The step runs only with FIX_SLEW_REPAIR=1 (the Makefile's setting, 0 by default). In run F12
  # (7206c52 on S5's database) the slow session's route began at 15,458 violations, against 9,449
  # in F9 without the step, and stood at 487 after 19 iterations, where F9 stood at 21 after 10;
  # its iterations then took 5 to 12 minutes each.
  unset_case_analysis [get_ports {scan_en test_mode}]
  set nets_before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  lassign [repair_nets_over_limits] resized buffers
  puts $report "pins over slew and capacitance before the net-by-net repair: $nets_before; after, estimated:\
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] ($resized drivers resized, $buffers buffers)"
  set_case_analysis 0 [get_ports {scan_en test_mode}]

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
  # 0.05 ns: sign-off S8 read -0.005 ns at ff on the input axi_wdata[0] to the AXI slave's
  # write-data register, where this session's own report after its route, at 0.02 ns, had read
  # +0.023 ns.
  puts $report "hold before: [format %.3f [sta::worst_slack -min]] ns"
  repair_timing -hold -hold_margin 0.05
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 0.05
  set_case_analysis 0 [get_ports scan_en]
  puts $report "hold after, estimated: [format %.3f [sta::worst_slack -min]] ns"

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
