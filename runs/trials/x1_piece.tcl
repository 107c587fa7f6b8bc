# Trial X1 (runs/x1_route_piece.rst): a 200 um window of a database before detailed routing,
# routed alone. X1_INPUT names that database, X1_OUTPUT the folder for the piece. Run from the
# repository root: X1_INPUT=... X1_OUTPUT=... NUM_THREADS=1 openroad -exit runs/trials/x1_piece.tcl
source flow/setup.tcl
source flow/lib/flow.tcl
read_db $::env(X1_INPUT)
set block [ord::get_db_block]
set x1 [expr {1400*1000}]; set y1 [expr {900*1000}]; set x2 [expr {1600*1000}]; set y2 [expr {1100*1000}]
set removed 0
foreach inst [$block getInsts] {
  set b [$inst getBBox]
  if {[$b xMin] >= $x1 && [$b xMax] <= $x2 && [$b yMin] >= $y1 && [$b yMax] <= $y2} continue
  odb::dbInst_destroy $inst
  incr removed
}
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] < 2} {
    odb::dbNet_destroy $net
    continue
  }
  $net clearGuides
  incr nets
}
puts "X1 piece: $removed instances removed, [llength [$block getInsts]] left, $nets nets to route"
source flow/route_layers.tcl
global_route -congestion_iterations 50 -allow_congestion
detailed_route -output_drc $::env(X1_OUTPUT)/piece_drc.rpt -verbose 1
write_db $::env(X1_OUTPUT)/piece_routed.odb
