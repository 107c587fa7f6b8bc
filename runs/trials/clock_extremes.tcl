# Trial script: the latest and earliest core_clk leaves at one corner on a routed database,
# extracted as the clock check extracts it (tests/clock_check/clock_check.tcl), with each leaf's
# driver, its location and the clock path's cells. Run from the repository root:
#   CLOCK_DB=<final.odb> FLOW_CORNER=ss_100C_1v60 openroad -no_init -exit runs/trials/clock_extremes.tcl
set database $::env(CLOCK_DB)
source flow/setup.tcl
read_db $database
source flow/lib/flow.tcl
source /opt/signoff/sdc.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::clock_tree_built 1
read_mode flow/constraints/drr_func.sdc
set_propagated_clock [all_clocks]
set spef [file join /tmp clock_extremes_[pid].spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $spef
read_spef $spef
file delete $spef
set ::slow_corner [lindex $corners 0]
set ::dbu [[ord::get_db_block] getDbUnitsPerMicron]
source flow/clock_balance.tcl
set leaves [leaf_ranges core_clk]
set rows {}
dict for {net range} $leaves {
  lassign $range early late pins
  lappend rows [list $net $early $late [llength $pins] [get_full_name [lindex $pins 0]]]
}
proc show {row} {
  lassign $row net early late count pin
  set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  lassign [$inst getLocation] x y
  set path [find_timing_paths -to [get_pins $pin] -path_delay max -group_path_count 1]
  puts [format "%-50s %.3f-%.3f %3d  driver %s (%s) at %.0f %.0f  first %s" $net $early $late $count \
    [$inst getName] [[$inst getMaster] getName] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $pin]
}
puts "LATEST LEAVES"
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 24] { show $row }
puts "EARLIEST LEAVES"
foreach row [lrange [lsort -real -increasing -index 1 $rows] 0 24] { show $row }
# the clock path of the latest register
set latest [lindex [lsort -real -decreasing -index 2 $rows] 0]
report_clock_latency -include_internal_latency -to [get_pins [lindex $latest 4]] 
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 2] {
  puts "clock path to [lindex $row 4]"
  report_checks -to [get_pins [lindex $row 4]] -path_delay min -format full_clock_expanded -fields {cap slew fanout} -digits 3
}
