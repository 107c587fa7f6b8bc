# FIX STAGE: REPORTS
# Reads the routed result of a fix session and reports it at that session's corner, on the kit's
# extraction rules for that corner (flow/fix_extract.tcl): antennas, markers, slack, clock
# arrivals, slew and capacitance.
source $platform_dir/setRC.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_mode $::env(CLOCKED_SDC)
source flow/sram_antennas.tcl
source flow/route_changes.tcl
source flow/fix_extract.tcl
set corner [lindex $corners 0]
set antennas [check_antennas -report_file $report_dir/fix_${corner}_antennas.txt]
# drc_markers reads a missing report as no markers; the router writes its report even when it
# is empty, so a missing one means the route did not finish, and the report stops here.
if {![file exists $::env(FIX_DRC)]} {
  error "fix report: router report $::env(FIX_DRC) is missing"
}
set markers [drc_markers $::env(FIX_DRC)]
set spef $::env(FIX_SPEF)
file delete $spef
read_extracted_kit $stage_input $spef
file delete $spef
report_stage fix_$corner
set report [open $report_dir/fix_$corner.txt a]
foreach line [list \
  "pins over their slew limit: [sta::max_slew_violation_count]" \
  "pins over their capacitance limit: [sta::max_capacitance_violation_count]" \
  "DRC markers after detailed routing: $markers" \
  "nets breaking antenna rules: $antennas"] {
  puts $report $line
  puts "fix_$corner: $line"
}
close $report
