# CAPTURE-SKEW STAGE, OUT OF THE FLOW
# The Makefile no longer runs this stage: the fix stage's slow session makes the same capture
# delays and setup repair, and its fast session repairs hold with the same 0.05 ns margin. It ran
# as `make skew`, between the fix stage and the final stage, up to commit a6c1ee5.
# A timing ECO on the fix stage's routed database, one corner a session as in the fix stage
# (flow/fix.tcl): the slow corner's session delays the clocks of the registers that miss the
# setup margin on the kit's extraction (capture_delays in flow/capture_skew.tcl says where) and
# repairs setup again, and
# the fast corner's session repairs the hold that those delays cost. Only the changed nets lose
# their wires; flow/route_local.sh routes them and flow/fix_report.tcl reports on the result.
# The Makefile runs every session with REPORT_DIR set to the reports' skew folder, so that the
# reports keep the fix stage's names there.
source $platform_dir/setRC.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_mode $::env(CLOCKED_SDC)
source flow/sram_antennas.tcl
source flow/route_layers.tcl
source flow/route_changes.tcl
source flow/clock_skew.tcl
source flow/capture_skew.tcl
source flow/local_edits.tcl
source flow/fix_extract.tcl
set block [ord::get_db_block]
if {[llength $corners] != 1} {
  error "skew: [llength $corners] corners loaded, set FLOW_CORNER to one of them"
}
set corner [lindex $corners 0]
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
remove_fillers

estimate_parasitics -placement
set spef [file dirname $::env(STAGE_OUTPUT)]/skew_$corner.spef
file delete $spef
read_extracted_kit $stage_input $spef
report_stage fix_${corner}_before

set before [layout_snapshot]
set report [open $report_dir/fix_${corner}_edits.txt w]
if {$corner eq $slow_corner} {
  puts $report "setup before: [format %.3f [sta::worst_slack -max]] ns, [sta::endpoint_violation_count max] endpoints"
  puts $report "capture delays: [capture_delays core_clk $corner 0.25 60]"
  puts $report "setup after the delays, estimated: [format %.3f [sta::worst_slack -max]] ns, [sta::endpoint_violation_count max] endpoints"
  # Trial T23 on F21's repaired database: with buffer and clone moves and the last gasp, the
  # repair reached -0.072 ns where sizing and swaps alone left -0.133 ns; in T24 the same repair
  # after the delays took +0.087 to +0.120 ns.
  repair_timing -setup -setup_margin 0.25 -sequence unbuffer,sizeup,swap,buffer,clone
  puts $report "setup after the repair, estimated: [format %.3f [sta::worst_slack -max]] ns, [sta::endpoint_violation_count max] endpoints"
} else {
  puts $report "hold before: [format %.3f [sta::worst_slack -min]] ns"
  # 0.05 ns rather than the fix stage's 0.02: sign-off S8 read -0.005 ns at ff on the input
  # axi_wdata[0] to the AXI slave's write-data register, where the fix stage's own report after
  # its route read +0.023 ns.
  repair_timing -hold -hold_margin 0.05
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 0.05
  set_case_analysis 0 [get_ports scan_en]
  puts $report "hold after, estimated: [format %.3f [sta::worst_slack -min]] ns"
  # Diodes on the slow session's routed result, as in the fix stage's fast session.
  set antennas_before [check_antennas -report_file $report_dir/fix_${corner}_antennas_before.txt]
  lassign [fix_antennas $report_dir/fix_${corner}_antennas_before.txt {} 0] diodes gates
  puts $report "antenna nets before: $antennas_before; diodes added: $diodes"
}
lassign [prepare_local $before] changed nets resets
puts $report "instances new, resized or moved: [llength $changed]; nets with changed pins, to route again: [llength $nets]; reset nets routed again with them: $resets"
close $report
file delete $spef
puts "skew: [llength $changed] instances changed, [llength $nets] nets and $resets reset nets to route"
