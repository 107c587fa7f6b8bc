# Trial E6: trial E5 with the clock tree's routed wires kept. Reads the post-route repair's
# database and the flow's slow-corner extraction of it, balances core_clk's leaves with delays
# only, repairs slew, capacitance and setup, gives the gates over the antenna ratio larger ones,
# and legalizes the changes with every unchanged cell locked, as E5 does. Every signal net then
# loses its wires except the clock nets whose pins did not change, a fresh global route and the
# route stage's jumpers follow, and detailed routing routes every net with those clock nets held
# as fixed wiring (hold_routed_nets in flow/lib/flow.tcl). E5 routed only the changed nets and
# their neighbours, and the router's first iteration ended with 107,284 violations, the count of
# a full route, so it was stopped. The question is whether the clock's arrivals that the skew
# step balanced on the extracted wires survive the route when the clock's wires stay. It then
# extracts the result and prints core_clk's arrivals, setup and hold at ss, the antenna count
# and the router's markers. Run from the repository root:
#   E5_DB=<5_repair.odb> E5_SPEF=<ss spef of it> E5_OUT=<folder> FLOW_CORNER=ss_100C_1v60 \
#     NUM_THREADS=6 openroad -no_init -exit runs/trials/e6_held_clock_route.tcl
source flow/setup.tcl
source flow/lib/flow.tcl
read_db $::env(E5_DB)
set_dont_use [dont_use_cells]
source $platform_dir/setRC.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_mode flow/constraints/drr_func.sdc
source flow/sram_antennas.tcl
set out $::env(E5_OUT)
file mkdir $out
set report_dir $out
set corner [lindex $corners 0]
set start [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

proc core_range {label} {
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set values [lsort -real [lmap {pin times} $pins {expr {[dict get $times $::corner] * 1e9}}]]
  puts [format "E6: %s: core_clk %.3f to %.3f ns, skew %.3f ns; setup WNS %.3f ns, %d endpoints; hold WNS %.3f ns;\
    %d slew pins, %d capacitance pins (%s)" $label \
    [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [elapsed]]
}

source flow/route_layers.tcl
estimate_parasitics -placement
read_spef $::env(E5_SPEF)
core_range "before"

set before [layout_snapshot]

# Clock skew: delays only, one round, window 0.46 ns as in the post-route repair.
source flow/clock_skew.tcl
lassign [repair_clock_skew core_clk $corner 0.46 0] bypassed delayed
core_range "after $delayed delays"

# Slew and capacitance with scan_en free, then setup with the flow's margin.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
core_range "after repair_design"
repair_timing -setup -setup_margin 0.17 -sequence unbuffer,sizeup,swap -skip_last_gasp
core_range "after repair_timing"

# Antenna gates from the routed database's check.
source flow/route_changes.tcl
check_antennas -report_file $out/antennas_before.txt
lassign [antenna_buffers [antenna_report_sinks $out/antennas_before.txt] 0.8] resized inserted critical clock_left largest

legalize_changes $before
lassign [layout_changes $before] changed nets
puts "E6: [llength $changed] instances changed, [llength $nets] nets with changed pins ([elapsed])"

# Clock nets: from every register and macro clock pin of every clock back through buffers,
# inverters and clock gates to a port or another kind of cell.
proc clock_nets {} {
  set found [dict create]
  set pins {}
  dict for {clock sinks} [::clock_arrival::latencies [::clock_arrival::macros]] {
    lappend pins {*}[dict keys $sinks]
  }
  while {[llength $pins]} {
    set pin [lindex $pins end]
    set pins [lrange $pins 0 end-1]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set name [get_full_name $net]
    if {[dict exists $found $name]} continue
    dict set found $name 1
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if {[regexp {dlclkp} $ref]} {
      lappend pins [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    } elseif {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $ref]} {
      lappend pins [get_pins -of_objects $cell -filter "lib_pin_name == A"]
    }
  }
  return [dict keys $found]
}
set clock [dict create]
foreach name [clock_nets] {
  dict set clock $name 1
}
set changed_nets [dict create]
foreach name $nets {
  dict set changed_nets $name 1
}
set held 0
set block [ord::get_db_block]
set to_route {}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $clock $name] && ![dict exists $changed_nets $name] && [$net getWire] ne "NULL"} {
    incr held
    continue
  }
  lappend to_route $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "E6: [dict size $clock] clock nets, $held kept with their wires; $unrouted nets lost their wires, [llength $to_route] to route ([elapsed])"
global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt -verbose -resistance_aware
repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -iterations 3 -ratio_margin 10
detailed_route_retried $out/drc.rpt $to_route
set antennas [check_antennas -report_file $out/antennas_after.txt]
set markers [drc_markers $out/drc.rpt]
puts "E6: routed, $markers markers, $antennas antenna nets ([elapsed])"
write_db $out/e6.odb
read_extracted $out/e6.odb $out/e6_$corner.spef
core_range "after routing, extracted"
puts "E6: antenna gates: $resized resized, $inserted inserted, $critical critical, $clock_left clock, $largest already buf_16"
