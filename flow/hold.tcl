source $platform_dir/setRC.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_mode $::env(CLOCKED_SDC)

# With both corners loaded, axi_clk's latency mixes the two corners (run G8: a mean of 2.76 ns at
# ff and 4.14 ns at ss, against 1.90 and 4.92 ns with one corner loaded), and hold repair then pads
# core_clk to axi_clk paths that sign-off passes. The make rule runs this script once for each
# corner, with FLOW_CORNER naming it.
if {[llength $corners] != 1} {
  error "hold: [llength $corners] corners loaded, set FLOW_CORNER to one of them"
}
set corner [lindex $corners 0]
if {![grt::have_routes]} {
  error "hold: $stage_input has no global routes"
}

# GLOBAL-ROUTE PARASITICS
source flow/route_layers.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -start_incremental
estimate_parasitics -global_routing
report_stage hold_${corner}_before

# FUNCTIONAL PATHS
# In run R7 the worst hold slack at ss was -0.049 ns on this estimate and -0.704 ns at sign-off,
# so the fix stage's fast session takes up the rest. The margin here keeps the estimate's misses from
# reaching detailed routing.
repair_timing -hold -hold_margin 0.1

# SHIFT PATHS
# Scan hops run from a flop's output to the next flop's scan input and are untimed while
# scan_en is held at 0.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.1
set_case_analysis 0 [get_ports scan_en]

# SETUP AFTER THE FAST CORNER'S HOLD CELLS
# The fast corner's session sees no slow-corner setup. On P12's global route it put a
# dlygate4sd3_1 (1.16 ns at ss) on input port buf_frag_valid[9], ahead of a load that ends a
# 6 ns path in a link lane, which then missed 12.5 ns by 1.03 ns at ss. The slow corner's
# session, which runs last, therefore repairs setup with every hold cell held as it is.
if {$corner eq $slow_corner} {
  set hold_cells [get_cells -quiet hold*]
  if {[llength $hold_cells]} {
    set_dont_touch $hold_cells
  }
  repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
  if {[llength $hold_cells]} {
    unset_dont_touch $hold_cells
  }
}

# LEGALIZATION AND ROUTES
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $report_dir/congestion_hold_$corner.rpt
estimate_parasitics -global_routing
report_stage hold_$corner
