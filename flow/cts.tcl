source $platform_dir/setRC.tcl
source flow/reports.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK GATE GROUPS
proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] iterm_x iterm_y
    set x [expr {$x + $iterm_x}]
    set y [expr {$y + $iterm_y}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

# Sinks split into count groups by k-means, seeded along the longer side of their box.
proc split_sinks {iterms count} {
  set points [lmap iterm $iterms {[$iterm getInst] getLocation}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set order [lsort -integer -indices [lmap point $points {lindex $point $axis}]]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lindex $points [lindex $order [expr {(2 * $k + 1) * [llength $points] / (2 * $count)}]]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $count {}]
    for {set index 0} {$index < [llength $points]} {incr index} {
      set point [lindex $points $index]
      set best 0
      set best_distance inf
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] centre_x centre_y
        set distance [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] $index]
    }
    set groups [lmap group $groups {expr {[llength $group] ? $group : [continue]}}]
    set count [llength $groups]
    set centres [lmap group $groups {
      list [expr {[tcl::mathop::+ {*}[lmap index $group {lindex $xs $index}]] / [llength $group]}] \
           [expr {[tcl::mathop::+ {*}[lmap index $group {lindex $ys $index}]] / [llength $group]}]
    }]
  }
  return [lmap group $groups {lmap index $group {lindex $iterms $index}}]
}

# CLOCK GATES
# A gate on core_clk itself drives one leaf: its loads are split into groups of at most 16 within
# 120 um (half the perimeter of their box), one clone of the gate for each group, placed at the
# group's centroid and sized up to drive it. Every gated branch then has the same single stage,
# and the builder sees gates of equal delay. Its own clustering of gates into one tree of them
# had left branches with one to five buffers behind a gate, 0.7 ns early to 0.7 ns late (trial on
# R7's placement). Other gates (on ts_clk, or behind the divider) keep their own subtree and are
# placed at the centroid of their loads, cloned where those span more than 300 um. The divider's
# gate is never cloned, since axi_clk is defined on its output.
set divider_gates {}
set divided_clocks {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach pin [get_property $clock sources] {
    lappend divider_gates [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lappend divided_clocks [get_full_name $clock]
  }
}
if {![llength $divider_gates]} {
  error "cts: no generated clock, so the divider's gate is not found"
}

set core_net [[$block findBTerm core_clk] getNet]
set gates {}
foreach inst [$block getInsts] {
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] <= [llength $divider_gates]} {
  error "cts: the design has no clock gates besides the divider's"
}

set leaf_gate [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set leaf_size 16
set leaf_spread [expr {120 * $dbu}]
set spread_limit [expr {300 * $dbu}]
set leaf_gates {}
set clones 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    error "cts: [$gate getName] drives nothing"
  }
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $loads]} {
    error "cts: [$gate getName] has no loads"
  }
  set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set leaf [expr {[[$gate findITerm CLK] getNet] eq $core_net && $gate ni $divider_gates}]
  if {$leaf} {
    set count [expr {max(int(ceil(double([llength $loads]) / $leaf_size)), int(ceil(double($spread) / $leaf_spread)))}]
    set groups [split_sinks $loads $count]
    $gate swapMaster $leaf_gate
  } elseif {$spread > $spread_limit && $gate ni $divider_gates} {
    set groups [split_sinks $loads [expr {min(8, int(ceil(double($spread) / $spread_limit)))}]]
  } else {
    set groups [list $loads]
  }

  lassign [centroid [lindex $groups 0]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set family [list $gate]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set clone_net [odb::dbNet_create $block "[$output getName]_$index"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $clone_net
    }
    lassign [centroid $group] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    lappend family $clone
    incr clones
  }
  if {$leaf} {
    lappend leaf_gates {*}$family
  }
}
global_connect
puts "cts: [llength $gates] clock gates, $clones clones added, [llength $leaf_gates] leaf gates on core_clk"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# SRAM SEATS
# The tree builder gives macros a tree of their own, which clocked the SRAMs well before the
# registers (run R7). Each SRAM clock pin therefore takes a seat in the registers' tree: a flop
# put at the pin while the tree is built, which the builder clusters and balances with the
# registers around it, among them those that capture the macro's read data. The pin then takes
# its seat's leaf net. Read data leaves an SRAM after the falling edge and is captured at the
# next rising edge, so this gives the read half a cycle less the leaf's own spread.
set seat_master [[ord::get_db] findMaster sky130_fd_sc_hd__dfxtp_1]
set seats {}
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {clk0 clk1} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] ne $core_net} {
      error "cts: [$inst getName]/$name is missing or not on core_clk"
    }
    set seat [odb::dbInst_create $block $seat_master clock_seat_$index]
    set box [$iterm getBBox]
    $seat setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $seat setPlacementStatus PLACED
    [$seat findITerm CLK] connect $core_net
    $iterm disconnect
    lappend seats $seat $iterm
    incr index
  }
}
if {![llength $seats]} {
  error "cts: the design has no SRAM clock pins"
}
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# TREE
# Leaf clusters of at most 20 sinks within 60 um keep the leaf slew near 0.15 ns at the slow
# corner, and buffers stand up to 600 um apart on the trunks. clkbuf_4 is left out, since the
# builder gave it branches of gated registers with 0.85 ns of slew. The builder puts the clock
# gates in a tree of their own and balances it against the registers' tree by delay buffers.
# Left to itself it clustered the gates four at a time over up to 1.4 mm, which put gated
# branches 0.76 ns early to 0.54 ns late. Clusters within 100 um took the skew at ss from 1.30
# to 1.10 ns (trial on R7's placement).
# The divider's gate leads 60 further gates, and the builder once put 4.5 ns of delay buffers
# ahead of it, so it is left off the clock while the tree is built and joined below.
foreach gate $divider_gates {
  [$gate findITerm CLK] disconnect
}
set tree_options {
  -root_buf sky130_fd_sc_hd__clkbuf_16
  -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  -sink_clustering_enable
  -sink_clustering_size 20
  -sink_clustering_max_diameter 60
  -distance_between_buffers 600
  -macro_clustering_size 4
  -macro_clustering_max_diameter 100
  -apply_ndr none
}
repair_clock_inverters
clock_tree_synthesis {*}$tree_options -repair_clock_nets

# An SRAM clock pin loads its leaf like several registers, and on the seat's leaf it had 0.48 ns
# of slew at tt (run C2). Each pin therefore gets a clkbuf_8 of its own beside it.
set index 0
foreach {seat iterm} $seats {
  set leaf [[$seat findITerm CLK] getNet]
  lassign [$seat getLocation] x y
  odb::dbInst_destroy $seat
  $iterm connect $leaf
  set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [$leaf getName] -load_pins [list $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name sram_clock_$index -net_name sram_clock_$index
  incr index
}
puts "cts: $index SRAM clock pins, each on a buffer of its own on its seat's leaf"

# ROOT
# The port's driver is a buf_4 by the SDC, which gives over 1 ns of slew into the tree's first
# level. A clkbuf_16 just inside the pin at the centre of the south edge drives the whole tree.
# The tree builder skips a net that already has a clock buffer, so this comes after it.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[$pin_box yMax] / double($dbu) + 20.0}]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net core_clk -location [list $root_x $root_y] \
  -buffer_name core_clk_root -net_name core_clk_root
set root_buffer [[lindex [$core_net getITerms] 0] getInst]
if {[[$root_buffer getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"} {
  error "cts: core_clk drives [$root_buffer getName], not the root buffer"
}
set_propagated_clock [all_clocks]

# DIVIDER
# The divider's gate leads a branch of about 2.9 ns at the slow corner through the gates of the
# AXI configuration and their subtrees. That is longer than what core_clk's tree leaves below any
# trunk net near the gate, and the best such join left axi_clk 0.65 ns late (run C4). The gate
# therefore gets a tap of its own, a clkbuf_16 on the root net where the trunk starts in the
# middle of the die, which makes its registers early. Their leaves are then delayed into
# core_clk's window in a session with the slow corner alone, because with both corners loaded
# OpenSTA mixes them in the divided clock's latency. That session logs its insertions and they are
# repeated here. The tap and the divider's leaves come before core_clk's balance, since the tap
# loads the root net.
set root_net [[$root_buffer findITerm X] getNet]
foreach gate $divider_gates {
  lassign [$gate getLocation] gate_x gate_y
  set nearest ""
  set nearest_distance inf
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < $nearest_distance} {
      set nearest [$iterm getInst]
      set nearest_distance $distance
    }
  }
  [$gate findITerm CLK] connect $root_net
  lassign [$nearest getLocation] x y
  set name divider_tap_[llength [$root_net getITerms]]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [$root_net getName] \
    -load_pins [get_pins [$gate getName]/CLK] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name $name
  puts [format "cts: %s on a tap of its own beside %s, %.0f um away" [$gate getName] [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

source flow/clock_balance.tcl
set balance_count 0
set join_db build/drr/3_cts_join.odb
set join_result build/drr/3_cts_join.txt
write_db $join_db
exec env FLOW_CORNER=$slow_corner JOIN_DB=$join_db JOIN_RESULT=$join_result \
  openroad -no_init -no_splash -exit flow/divider_join.tcl >@ stdout 2>@ stderr
set result [open $join_result]
set entries [lassign [split [string trim [read $result]] \n] figures]
lassign $figures latest divided_mean
close $result
file delete $join_db $join_result
foreach entry $entries {
  repeat_delay {*}$entry
}
puts [format "cts: %d delay buffers repeated on the divided clock's leaves, latest register %.3f ns and divided mean %.3f ns at the slow corner" \
  [llength $entries] $latest $divided_mean]

# LEAF BALANCE
# The builder balances gated branches against free ones only coarsely, and registers on a trunk
# net between its buffers arrive early. After C2's tree, gated leaves were 0.56 ns early to
# 0.53 ns late and free ones spread over 0.75 ns. Only delay is added and no net above a leaf is
# loaded more, so the rounds converge, unlike the moves between levels tried in C1. The window
# is set below the latest register of either clock and raised until core_clk's mean meets axi_clk's.
balance_leaves core_clk $latest $divided_mean 1

# TIMING REPAIR
# The port budgets count from the registers' mean clock arrival, so the mode's constraints are
# read again now that the tree is there.
set ::clock_tree_built 1
read_mode $::env(CLOCKED_SDC)
estimate_parasitics -placement
report_stage cts_tree
report_clock_tree cts_tree

# CAPTURE DELAYS
# Registers that capture under the 0.25 ns margin get a clkbuf_2 ahead of their clock pin where
# the paths that they launch allow, as the fix stage's slow session does after routing
# (capture_delays in flow/capture_skew.tcl). On F22's placement of RTL 0790481 the 60 delays
# went to the index groups' distance and drop registers, and trial T25 read -0.331 ns after the
# tree stage's repair against -0.463 ns without them (F22), and -0.429 ns on 53 endpoints (TNS
# -10.0 ns) against -0.673 ns on 44 (TNS -15.7 ns, F21) at the global-route stage's end.
source flow/clock_skew.tcl
source flow/capture_skew.tcl
puts "cts: [capture_delays core_clk $slow_corner 0.25 60] capture delays"
estimate_parasitics -placement
report_stage cts_capture

repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1

# Shift paths run from each flop's output to the next flop's scan input. With scan_en held at
# 0 they are not timed, so the case is lifted while their hold is repaired.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.1
set_case_analysis 0 [get_ports scan_en]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_stage cts
report_clock_tree cts

