# Trial E9, measured: reads the routed database that trial E9 wrote after four iterations of
# detailed routing (714 markers left), extracts it with the flow's rules, and prints core_clk's
# arrivals, setup and hold at ss, pins over slew and capacitance, and the antenna count. The
# markers are shorts and spacing errors on 182 nets, so the figures are indicative only. Run
# from the repository root:
#   E9_DB=<e9_routed.odb> E9_SPEF=<spef to write> FLOW_CORNER=ss_100C_1v60 NUM_THREADS=4 \
#     openroad -no_init -exit runs/trials/e9_measure.tcl
source flow/setup.tcl
source flow/lib/flow.tcl
read_db $::env(E9_DB)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_mode flow/constraints/drr_func.sdc
source flow/sram_antennas.tcl
set corner [lindex $corners 0]
set antennas [check_antennas]
read_extracted $::env(E9_DB) $::env(E9_SPEF)
set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set values [lsort -real [lmap {pin times} $pins {expr {[dict get $times $corner] * 1e9}}]]
puts [format "E9 measured: core_clk %.3f to %.3f ns, skew %.3f ns; setup WNS %.3f ns, %d endpoints; hold WNS %.3f ns;\
  %d slew pins, %d capacitance pins; %d antenna nets" \
  [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $antennas]
