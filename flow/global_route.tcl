source $platform_dir/setRC.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_mode $::env(CLOCKED_SDC)
set block [ord::get_db_block]

# HOLD CELLS OF EARLIER STAGES
# The tree stage repairs hold with both corners loaded, which pads core_clk to axi_clk paths for
# a fast-corner miss that sign-off does not see. On R7's tree database one such path missed
# setup at ss by 0.46 ns through five delay cells. Every hold cell is removed here, and the hold
# stage that follows puts back what each corner needs on the routed estimate.
set hold_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_cells [$inst getName]
  }
}
if {[llength $hold_cells]} {
  remove_buffers {*}$hold_cells
}
puts "global_route: [llength $hold_cells] hold cells removed"

# GLOBAL ROUTE
# The resistance-aware mode moves the most critical nets to the lower-resistance layers. It
# took the estimate from -1.404 to -1.343 ns against the same settings without it (run G8).
source flow/route_layers.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The skew step's insert_buffer legalizes each delay through the detailed placer, which stopped
# with a floating-point exception (in pointOffMacro) while the placer had not yet run in the
# session. The placement is legal here, so this only builds the placer's grid.
detailed_placement
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose -resistance_aware

estimate_parasitics -global_routing
report_stage global_route
report_wire_length -summary -global_route

# CLOCK SKEW ON GLOBAL-ROUTE PARASITICS
# The tree is balanced on the placement's estimate. On J3's route, extracted by the flow,
# core_clk's skew was 0.713 ns at ss against the plan's 0.50 ns; the post-route repair's skew step
# took it to 0.534 ns and left axi_clk at 0.530 ns (trial M6), since it judged core_clk alone,
# on wires that the route after it replaced. The step therefore runs here first, for both
# clocks, on the global route's estimate and ahead of the hold sessions, which then see its
# delays. Its window of 0.42 ns leaves room for the 0.06 ns by which M6's extracted skew
# exceeded the step's own estimate.
source flow/clock_skew.tcl
set report [open $report_dir/global_route_skew.txt w]
foreach {clock counts} [balance_routed_clocks {core_clk axi_clk} $slow_corner 0.42 $report_dir/congestion_skew.rpt] {
  puts $report "$clock leaves: [lindex $counts 0] balancing buffers bypassed, [lindex $counts 1] delayed"
}
close $report
report_stage global_route_skew

# REPAIR ON GLOBAL-ROUTE PARASITICS
# The routed estimate cost 0.8 ns of setup against the placement estimate (run R7), so slew,
# capacitance and setup are repaired on it, and the cells that moved are routed again. The
# margins cover the extracted wires, which load the nets more than this estimate.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_stage global_route_repair
