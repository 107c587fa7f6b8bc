# Ranges of each leaf net at the slow corner, with its register clock pins
proc leaf_ranges {clock} {
  set leaves {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set net [get_full_name [get_nets -of_objects $pin]]
    set arrival [expr {[dict get $corners $::slow_corner] * 1e9}]
    if {![dict exists $leaves $net]} {
      dict set leaves $net [list $arrival $arrival [list $pin]]
      continue
    }
    lassign [dict get $leaves $net] early late pins
    dict set leaves $net [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}] [lappend pins $pin]]
  }
  return $leaves
}

# The clock input of the leaf's driver, a buffer or a clock gate
proc leaf_input {net} {
  set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "cts: leaf net $net has [llength $driver] drivers"
  }
  set cell [get_cells -of_objects $driver]
  set name [expr {[string match *dlclkp* [get_property $cell ref_name]] ? "CLK" : "A"}]
  set input [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"]
  if {$input eq ""} {
    error "cts: no clock input on [get_full_name $cell], the driver of leaf net $net"
  }
  return $input
}

# Every insertion is logged by instance and pin name, so that another session can repeat it.
proc delay_ahead {net pins cell} {
  set loads [lmap pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  lappend ::balance_log [list $net $loads $cell]
  set first [sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]]
  lassign [$first getLocation] x y
  set name clock_balance_$::balance_count
  insert_buffer -buffer_cell $cell -net $net -load_pins $pins \
    -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] -buffer_name $name -net_name $name
  incr ::balance_count
}

proc repeat_delay {net loads cell} {
  set pins [lmap load $loads {
    lassign $load inst mterm
    get_pins -of_objects [get_cells $inst] -filter "lib_pin_name == $mterm"
  }]
  delay_ahead $net $pins $cell
}

proc mean_arrival {clock} {
  set arrivals [lmap {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    expr {[dict get $corners $::slow_corner] * 1e9}
  }]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Every leaf of the clock that is early at the slow corner gets clkbuf_2 stages ahead of its
# driver, in rounds, until it lies within the window below the latest register, or below target
# where that is later. Registers that share a net with other clock loads are first put behind a
# clkbuf_16 of their own, so that a delay ahead of them delays nothing else. Where a goal is
# given and the clock's mean is still short of it once no leaf is early, the window is raised by
# the difference and the rounds go on.
proc balance_leaves {clock target goal legalize} {
  set window 0.35
  set step 0.20
  for {set round 1} {$round <= 6} {incr round} {
    if {$legalize} {
      set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
      detailed_placement
    }
    estimate_parasitics -placement
    set leaves [leaf_ranges $clock]
    set latest [tcl::mathfunc::max $target {*}[lmap {net range} $leaves {lindex $range 1}]]
    set earliest [tcl::mathfunc::min {*}[lmap {net range} $leaves {lindex $range 0}]]
    # step from the median gain per stage of the previous round
    if {$round > 1} {
      set deltas {}
      dict for {net count} $chained {
        if {[dict exists $leaves $net]} {
          lappend deltas [expr {([lindex [dict get $leaves $net] 0] - [dict get $before $net]) / $count}]
        }
      }
      if {[llength $deltas]} {
        set step [lindex [lsort -real $deltas] [expr {[llength $deltas] / 2}]]
      }
    }
    set arrivals [concat {*}[lmap {net range} $leaves {lrange $range 0 1}]]
    puts [format "cts: balance round %d, %s registers %.3f to %.3f ns at the slow corner against %.3f ns, %d delay buffers, step %.3f ns" \
      $round $clock $earliest [tcl::mathfunc::max {*}$arrivals] $latest $::balance_count $step]
    if {$round == 6} break

    set chained {}
    set before {}
    set isolated 0
    dict for {net range} $leaves {
      lassign $range early late pins
      set stages [expr {min(int(($latest - $window - $early) / $step + 0.5), int(($latest - $late) / $step))}]
      if {$stages <= 0} continue
      set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
      if {[llength $loads] > [llength $pins]} {
        delay_ahead $net $pins sky130_fd_sc_hd__clkbuf_16
        incr isolated
        continue
      }
      set input [leaf_input $net]
      for {set stage 0} {$stage < $stages} {incr stage} {
        delay_ahead [get_full_name [get_nets -of_objects $input]] [list $input] sky130_fd_sc_hd__clkbuf_2
      }
      dict set chained $net $stages
      dict set before $net $early
    }
    puts "cts: [dict size $chained] $clock leaves delayed, $isolated register groups taken off trunk nets"
    if {![dict size $chained] && !$isolated} {
      if {$goal eq ""} break
      set mean [mean_arrival $clock]
      if {$goal - $mean < 0.02} break
      set target [expr {$latest + $goal - $mean}]
      puts [format "cts: %s mean %.3f ns against %.3f ns, window raised to end at %.3f ns" $clock $mean $goal $target]
    }
  }
}
