# Trial G1 (runs/g1_channel_adjustments.rst): the flow's layer adjustments, then the region
# adjustments in G1_REGIONS ({x1 y1 x2 y2 layer adjustment} in um), and a fresh global route. Run
# through flow/lib/stage.tcl with STAGE_SCRIPTS naming this file and REPORT_DIR a folder of its own.
source $platform_dir/setRC.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_mode $::env(CLOCKED_SDC)
source flow/route_layers.tcl
foreach spec $::env(G1_REGIONS) {
  lassign $spec x1 y1 x2 y2 layer adj
  set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer $layer -adjustment $adj
}
set t [clock seconds]
global_route -congestion_iterations 50 -verbose -resistance_aware -allow_congestion
puts "G1 global route [expr {[clock seconds]-$t}] s"
estimate_parasitics -global_routing
report_stage g1_$::env(G1_NAME)
