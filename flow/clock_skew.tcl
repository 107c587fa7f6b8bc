# CLOCK SKEW ON EXTRACTED WIRES
# The tree is balanced on the placement estimate (flow/clock_balance.tcl). On J3's routed
# database, extracted by the flow, core_clk's registers were clocked from 3.874 to 4.587 ns at
# ss, against the plan's 0.50 ns of skew, while 98% of them lay within 3.955 to 4.368 ns (trial
# M3). The latest were index SRAM 0's port-0 capture registers and the ingress tick registers,
# each group behind a clkbuf_16 that the balancing had put between them and a trunk net, so
# that they are one stage later than the trunk's other loads. The earliest were the request
# words of pacer buffer 0, behind their clock gate. The repair works on leaves, the nets that
# drive register clock pins, in one round on the parasitics loaded:
# - a leaf whose earliest register is later than the window loses the balancing buffer that
#   drives it, where it has one, and its registers join the buffer's input net;
# - a leaf whose latest register is earlier than the window gets a clkbuf_2 ahead of its
#   driver's clock input, as the tree stage's balancing adds them.
# The window is skew_window wide and ends at the latest register that no bypass moves.

proc skew_leaves {clock corner} {
  set leaves [dict create]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies $clock]} {
    error "clock skew: no register of $clock has a clock arrival"
  }
  dict for {pin corners} [dict get $latencies $clock] {
    set net [get_full_name [get_nets -of_objects $pin]]
    set arrival [expr {[dict get $corners $corner] * 1e9}]
    if {![dict exists $leaves $net]} {
      dict set leaves $net [list $arrival $arrival [list $pin]]
      continue
    }
    lassign [dict get $leaves $net] early late pins
    dict set leaves $net [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}] [lappend pins $pin]]
  }
  return $leaves
}

proc skew_range {leaves} {
  set values [concat {*}[lmap {net range} $leaves {lrange $range 0 1}]]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# With bypass 0 no leaf is bypassed and only delays go in (the global-route stage, see
# balance_routed_clocks).
proc repair_clock_skew {clock corner skew_window {bypass 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves [skew_leaves $clock $corner]
  lassign [skew_range $leaves] earliest latest
  puts [format "clock skew: %s before, %.3f to %.3f ns at %s, skew %.3f ns" $clock $earliest $latest $corner [expr {$latest - $earliest}]]

  # The window ends at the latest register outside the leaves that a bypass takes. A leaf is
  # bypassed only where its earliest register is later than 99% of the clock's registers by more
  # than a tenth of the window, which keeps the bypasses to clear outliers. The delays go in
  # first, since insert_buffer refuses the parasitics that the bypasses' odb edits leave
  # (EST-0104, trial M3).
  set values [lsort -real [concat {*}[lmap {net range} $leaves {lrange $range 0 1}]]]
  set bulk [lindex $values [expr {int(0.99 * ([llength $values] - 1))}]]
  set bypasses {}
  set kept_latest $earliest
  dict for {net range} $leaves {
    lassign $range early late pins
    set driver NULL
    if {$bypass && $early > $bulk + 0.1 * $skew_window} {
      foreach iterm [[sta::sta_to_db_net [get_nets $net]] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
    }
    if {$driver ne "NULL" && [string match clock_balance_* [$driver getName]] && [string match *clkbuf* [[$driver getMaster] getName]] \
      && [[$driver findITerm A] getNet] ne "NULL"} {
      lappend bypasses $net $driver
    } else {
      set kept_latest [expr {max($kept_latest, $late)}]
    }
  }

  # Early leaves
  set low [expr {$kept_latest - $skew_window}]
  set delayed 0
  dict for {net range} $leaves {
    lassign $range early late pins
    if {$late >= $low} continue
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
    if {[llength $driver] != 1} {
      error "clock skew: leaf $net has [llength $driver] drivers"
    }
    set name [expr {[string match *dlclkp* [get_property $driver ref_name]] ? "CLK" : "A"}]
    set input [get_pins -quiet -of_objects $driver -filter "lib_pin_name == $name"]
    if {$input eq ""} {
      error "clock skew: no clock input on [get_full_name $driver], the driver of leaf $net"
    }
    set location [[sta::sta_to_db_inst $driver] getLocation]
    set buffer [clock_skew_name $block]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -net [get_full_name [get_nets -of_objects $input]] \
      -load_pins [list $input] -buffer_name $buffer -net_name $buffer \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    puts [format "clock skew: %s (%d registers, %.3f to %.3f ns) delayed by %s" $net [llength $pins] $early $late $buffer]
    incr delayed
  }

  # Late leaves
  foreach {net driver} $bypasses {
    lassign [dict get $leaves $net] early late pins
    set dbnet [sta::sta_to_db_net [get_nets $net]]
    set upper [[$driver findITerm A] getNet]
    foreach iterm [$dbnet getITerms] {
      if {[$iterm getInst] eq $driver} continue
      $iterm disconnect
      $iterm connect $upper
    }
    puts [format "clock skew: %s (%d registers, %.3f to %.3f ns) joins %s, %s removed" $net [llength $pins] $early $late \
      [$upper getName] [$driver getName]]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $dbnet
  }
  set bypassed [expr {[llength $bypasses] / 2}]

  lassign [skew_range [skew_leaves $clock $corner]] earliest latest
  puts [format "clock skew: %s after %d bypasses and %d delays, %.3f to %.3f ns at %s, skew %.3f ns" $clock \
    $bypassed $delayed $earliest $latest $corner [expr {$latest - $earliest}]]
  return [list $bypassed $delayed]
}

# A new name for a delay buffer. The count starts above the highest one that the database
# already holds, since the tree, global-route and fix stages all add them.
proc clock_skew_name {block} {
  if {![info exists ::clock_skew_count]} {
    set ::clock_skew_count 0
    foreach inst [$block getInsts] {
      if {[regexp {^clock_skew_(\d+)$} [$inst getName] -> number]} {
        set ::clock_skew_count [expr {max($::clock_skew_count, $number)}]
      }
    }
  }
  while {[$block findInst clock_skew_[incr ::clock_skew_count]] ne "NULL"} {}
  return clock_skew_$::clock_skew_count
}

# The skew step on a block with global routes and no wires: each clock in turn, on the global
# route's estimate. The cells that a step adds or moves, and one cell on each net whose pins it
# changed, are stepped one site aside and back with the incremental route running, so that
# their nets are routed again (as flow/route_changes.tcl does on a routed block), and the next
# round reads a fresh estimate. A delay unloads its leaf's parent net, and the leaves left on
# that net then arrive earlier (by up to 0.11 ns on P11's global route, which took the skew
# from 0.453 to 0.534 ns in one round), so each clock gets up to three rounds. Here no leaf is
# bypassed: on P15's global route a bypass on axi_clk (an odb edit that destroys the balancing
# buffer and its net) raised that clock's skew from 0.431 to 0.535 ns, and the resizer's next
# command then stopped the stage with EST-0104 (inconsistent parasitics state). Returns the
# bypasses (none) and delays of each clock.
proc balance_routed_clocks {clocks corner skew_window congestion_report} {
  set block [ord::get_db_block]
  set step [[[lindex [$block getRows] 0] getSite] getWidth]
  set counts {}
  foreach clock $clocks {
    set bypassed 0
    set delayed 0
    for {set round 1} {$round <= 3} {incr round} {
      estimate_parasitics -global_routing
      set before [layout_snapshot]
      lassign [repair_clock_skew $clock $corner $skew_window 0] round_bypassed round_delayed
      incr bypassed $round_bypassed
      incr delayed $round_delayed
      lassign [layout_changes $before] changed nets
      if {![llength $changed]} {
        break
      }
      set stepped [dict create]
      foreach name $changed {
        dict set stepped $name 1
      }
      foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
          dict set stepped [[$iterm getInst] getName] 1
          break
        }
      }
      global_route -start_incremental
      foreach name [dict keys $stepped] {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $step}] $y
        $inst setLocation $x $y
      }
      detailed_placement
      global_route -end_incremental -congestion_report_file $congestion_report
      puts "clock skew: $clock round $round, [llength $changed] instances changed, [dict size $stepped] stepped"
    }
    lappend counts $clock [list $bypassed $delayed]
  }
  estimate_parasitics -global_routing
  return $counts
}
