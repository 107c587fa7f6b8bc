# Trial E5: a repair on the routed database that routes only what it changed. Reads the post-route
# repair's database and the flow's slow-corner extraction of it, balances core_clk's leaves with
# delays only, gives the gates over the antenna ratio larger ones, repairs slew, capacitance and
# setup, legalizes the changes with every unchanged cell locked, and routes the changed nets and
# the nets beside the changed cells (flow/route_changes.tcl). It then extracts the result and
# prints core_clk's arrivals, setup and hold at ss, the antenna count and the router's markers.
# Run from the repository root:
#   E5_DB=<5_repair.odb> E5_SPEF=<ss spef of it> E5_OUT=<folder> FLOW_CORNER=ss_100C_1v60 \
#     NUM_THREADS=6 openroad -no_init -exit runs/trials/e5_routed_fix.tcl
source flow/setup.tcl
source flow/lib/flow.tcl
read_db $::env(E5_DB)
set_dont_use [dont_use_cells]
source $platform_dir/setRC.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_mode flow/constraints/drr_func.sdc
source flow/sram_antennas.tcl
set out $::env(E5_OUT)
file mkdir $out
set report_dir $out
set corner [lindex $corners 0]
set start [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

proc core_range {label} {
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set values [lsort -real [lmap {pin times} $pins {expr {[dict get $times $::corner] * 1e9}}]]
  puts [format "E5: %s: core_clk %.3f to %.3f ns, skew %.3f ns; setup WNS %.3f ns, %d endpoints; hold WNS %.3f ns;\
    %d slew pins, %d capacitance pins (%s)" $label \
    [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [elapsed]]
}

source flow/route_layers.tcl
estimate_parasitics -placement
read_spef $::env(E5_SPEF)
core_range "before"

set before [layout_snapshot]

# Clock skew: delays only, one round, window 0.46 ns as in the post-route repair.
source flow/clock_skew.tcl
lassign [repair_clock_skew core_clk $corner 0.46 0] bypassed delayed
core_range "after $delayed delays"

# Slew and capacitance with scan_en free, then setup with the flow's margin.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
core_range "after repair_design"
repair_timing -setup -setup_margin 0.17 -sequence unbuffer,sizeup,swap -skip_last_gasp
core_range "after repair_timing"

# Antenna gates from the routed database's check.
source flow/route_changes.tcl
check_antennas -report_file $out/antennas_before.txt
lassign [antenna_buffers [antenna_report_sinks $out/antennas_before.txt] 0.8] resized inserted critical clock largest

legalize_changes $before
lassign [layout_changes $before] changed nets
puts "E5: [llength $changed] instances changed, [llength $nets] nets with changed pins ([elapsed])"
lassign [route_changes $before $out/drc.rpt $out/congestion.rpt] changed routed
set antennas [check_antennas -report_file $out/antennas_after.txt]
set markers [drc_markers $out/drc.rpt]
puts "E5: routed [llength $routed] nets, $markers markers, $antennas antenna nets ([elapsed])"
write_db $out/e5.odb
read_extracted $out/e5.odb $out/e5_$corner.spef
core_range "after routing, extracted"
puts "E5: antenna gates: $resized resized, $inserted inserted, $critical critical, $clock clock, $largest already buf_16"
