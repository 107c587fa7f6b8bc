source $platform_dir/setRC.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_mode $::env(CLOCKED_SDC)
set block [ord::get_db_block]

# SRAM ANTENNA VALUES
# The database took the SRAM masters from the kit's LEF, which has no gate areas. They are
# taken from the flow's copy of each LEF, so that the repair below protects the macros' inputs.
foreach cell $sram_cells {
  set master [[ord::get_db] findMaster $cell]
  set file [open $views_dir/[$master getName].lef]
  set text [read $file]
  close $file
  set count 0
  foreach line [split $text \n] {
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    if {![regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} continue
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "[$master getName] has no pin $pin"
    }
    if {![$mterm hasDefaultAntennaModel]} {
      [$mterm createDefaultAntennaModel] addGateAreaEntry $area
    }
    incr count
  }
  if {$count == 0} {
    error "$views_dir/[$master getName].lef gives no gate areas"
  }
  puts "route: [$master getName] has gate areas on $count pins"
}

if {![grt::have_routes]} {
  error "route: $stage_input has no global routes"
}

# ANTENNAS
# The nets that the diodes load are repaired for slew after detailed routing, on extracted
# wires. Repaired here, with an incremental route after the diodes, the route ended with
# overflow (GRT-0116, run G8).
# Jumpers are left out. With them, the incremental route after the first diodes stopped with
# GRT-0183 (heap underflow in 3D maze routing) on a scan-enable net in run R11, and on a clock net
# with a ratio margin of 20. Diodes alone ended with 101 nets over the ratio, against 94 with
# jumpers in R10.
source flow/route_layers.tcl
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -diode_only
check_placement -verbose
global_connect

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

# ANTENNAS AFTER DETAILED ROUTING
# Detailed routing picks its own layers and leaves some nets over the ratio again.
set antennas [repair_routed_antennas $report_dir/route_drc.rpt $report_dir/antennas.txt 4]

# REPORTS
estimate_parasitics -global_routing
report_stage route
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
  set file [open $report_dir/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set report [open $report_dir/route.txt a]
puts $report "DRC markers after detailed routing: $markers"
puts $report "nets breaking antenna rules: $antennas"
close $report
puts "route: $markers DRC markers, $antennas antenna nets"
