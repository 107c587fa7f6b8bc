source $platform_dir/setRC.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_mode $::env(CLOCKED_SDC)
set block [ord::get_db_block]

# SRAM ANTENNA VALUES
source flow/sram_antennas.tcl

if {![grt::have_routes]} {
  error "route: $stage_input has no global routes"
}

# ANTENNAS
# The nets that break the antenna rule do so on the side-area ratio of a metal layer with their
# driver joined, where a diode adds little (flow/antenna_buffers.tcl). The router's estimate
# marks the gates over the ratio with a 10% margin, each gets a larger gate, the cells are
# legalized and the block is routed globally again, twice. Jumpers then take the rest: they change only
# the routes, not the cells. On R11's global route the estimate marked 1,509 nets at no margin;
# jumpers alone left 820 (trial J1), one round of larger gates and jumpers 280 (trial J2).
source flow/route_layers.tcl
source flow/antenna_buffers.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
foreach round {1 2} {
  set sinks [antenna_sinks 10]
  estimate_parasitics -placement
  antenna_buffers $sinks 0.8
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion_antennas_$round.rpt \
    -verbose -resistance_aware
}

# SLEW AFTER THE ANTENNA GATES
# A larger antenna gate loads a long wire whose driver was sized for the smaller one: the five
# worst of the 1,167 pins over their slew limit at sign-off of J3's route (S1) were inputs of
# such buf_12 gates. Slew and capacitance are therefore repaired on the last global route's
# estimate, with the margins of the global-route stage, and the changed cells are routed
# globally again.
estimate_parasitics -global_routing
report_stage route_antenna_gates
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_route_repair.rpt
estimate_parasitics -global_routing
report_stage route_repair

# SETUP AFTER THE SLEW REPAIR
# The slew repair put wire buffers into the merge loop, and on P14's global route setup fell from
# -0.203 to -0.806 ns at u_merger.table_tail. Setup is repaired here with every hold cell held
# as it is, since repair_timing would otherwise take out the hold sessions' cells.
#
# Capture delays come first, on this estimate (capture_delays in flow/capture_skew.tcl), for the
# registers that still miss the 0.25 ns margin where the paths that they launch allow. The tree
# stage made 60 on the placement's estimate, and in trial T25 the global-route stage then ended
# at -0.429 ns on 53 endpoints, the route stage's repair at -0.404 ns on 39, worst on the index
# groups' registers. The hold that the delays cost at ff is left to the fix stage's fast
# session, which repairs hold on the extracted wires.
source flow/clock_skew.tcl
source flow/capture_skew.tcl
puts "route: [capture_delays core_clk $slow_corner 0.25 60] capture delays"
set hold_cells [get_cells -quiet hold*]
if {[llength $hold_cells]} {
  set_dont_touch $hold_cells
}
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
if {[llength $hold_cells]} {
  unset_dont_touch $hold_cells
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_route_setup.rpt
estimate_parasitics -global_routing
report_stage route_setup

repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -iterations 3 -ratio_margin 10

# DECAP
# Decap cells go in before detailed routing, where they cannot short to wires, and where the
# static drop is highest. About 200 pF (gate area at 8.4 fF/um2) leaves the rows room for ECO
# buffers.
analyze_power_grid -net VPWR
insert_decap -target_cap 200 -cells {
  sky130_fd_sc_hd__decap_12 0.0564
  sky130_fd_sc_hd__decap_8 0.0345
  sky130_fd_sc_hd__decap_6 0.0235
  sky130_fd_sc_hd__decap_4 0.0125
  sky130_fd_sc_hd__decap_3 0.0070
}
global_connect

# DETAILED ROUTE
detailed_route_retried $report_dir/route_drc.rpt

# REPORTS
estimate_parasitics -global_routing
report_stage route
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
  set file [open $report_dir/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set antennas [check_antennas -report_file $report_dir/antennas_route.txt]
set report [open $report_dir/route.txt a]
puts $report "DRC markers after detailed routing: $markers"
puts $report "nets breaking antenna rules: $antennas"
close $report
puts "route: $markers DRC markers, $antennas antenna nets"
