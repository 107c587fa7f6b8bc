# CAPTURE DELAYS (useful skew)
# A register whose data input misses the setup margin gets a clkbuf_2 ahead of its own clock
# pin, where every path that it launches keeps the margin plus the delay, and where its clock
# then still arrives no later than the clock's latest register, so that the clock's skew does
# not grow. In trial T24 on F21's repaired database (the fix stage's slow session with its setup
# repair, on the kit's extraction), the worst endpoints were the distance and drop registers of
# the index groups, reached from the merger's newest end and from the core copy of PAGE_SHIFT
# 25 cells deep, while the paths that they launch had 5.7 to 10.5 ns of slack: 30 such delays
# took the estimate from -0.072 to +0.087 ns. The delay is taken as 0.2 ns at ss, the figure
# that the test against the latest register uses. Returns the number of delays.
proc capture_delays {clock corner margin max_count {delay 0.2}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set arrivals [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    dict set arrivals [get_full_name $pin] [expr {[dict get $corners $corner] * 1e9}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  # The path objects do not outlive the slack queries below (a crash in T24's first try), so the
  # endpoints are read first.
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack] {
    set end [get_property $path endpoint]
    lappend ends [get_full_name [get_cells -of_objects $end]] [get_property $end lib_pin_name] \
      [get_property $path slack]
  }
  set delayed {}
  foreach {name lib_pin slack} $ends {
    if {[llength $delayed] >= $max_count} break
    if {$name in $delayed} continue
    set clk [get_pins -quiet $name/CLK]
    if {$clk eq "" || ![dict exists $arrivals $name/CLK] || $lib_pin ni {D DE SCD SCE}} {
      puts [format "capture delay: %s/%s left (not a register data pin of %s)" $name $lib_pin $clock]
      continue
    }
    set arrival [dict get $arrivals $name/CLK]
    set out_slack 1e9
    foreach q [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
      set s [get_property $q slack_max]
      if {[string is double -strict $s]} {
        set out_slack [expr {min($out_slack, $s)}]
      }
    }
    if {$out_slack < $margin + $delay || $arrival + $delay > $latest} {
      puts [format "capture delay: %s left (slack %.3f ns, launch slack %.3f ns, clock %.3f ns, latest %.3f ns)" \
        $name $slack $out_slack $arrival $latest]
      continue
    }
    set location [[sta::sta_to_db_inst [get_cells $name]] getLocation]
    set buffer [clock_skew_name $block]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -net [get_full_name [get_nets -of_objects $clk]] \
      -load_pins [list $clk] -buffer_name $buffer -net_name $buffer \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    puts [format "capture delay: %s behind %s (slack %.3f ns, launch slack %.3f ns, clock %.3f ns)" \
      $name $buffer $slack $out_slack $arrival]
    lappend delayed $name
  }
  lassign [skew_range [skew_leaves $clock $corner]] earliest latest
  puts [format "capture delays: %d; %s %.3f to %.3f ns at %s" [llength $delayed] $clock $earliest $latest $corner]
  return [llength $delayed]
}
