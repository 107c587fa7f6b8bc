source $platform_dir/setRC.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_mode $::env(CLOCKED_SDC)
source flow/sram_antennas.tcl
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "antennas: $stage_input has no detailed routes"
}

# DIODE ROUNDS
source flow/route_layers.tcl
source flow/reroute.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# Each round costs a routing pass of about an hour on the routed block (R13's database, trial
# K1), so the stage only reports, and the fix stage gives the gates over the ratio diodes or
# larger ones and routes only those nets.
set antennas [antenna_rounds $report_dir/antennas_drc.rpt $report_dir/antennas.txt 0]

# REPORTS
set markers 0
if {[file exists $report_dir/antennas_drc.rpt]} {
  set file [open $report_dir/antennas_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
estimate_parasitics -global_routing
report_stage antennas
set report [open $report_dir/antennas_stage.txt w]
puts $report "DRC markers after the last round: $markers"
puts $report "nets breaking antenna rules: $antennas"
close $report
puts "antennas: $markers DRC markers, $antennas antenna nets"
