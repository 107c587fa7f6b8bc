# Trial T1b: whether repair_design with scan_en free moves core_clk's arrivals, as it did in the
# global-route stage of G3. Reads a final database and sign-off's slow-corner SPEF, and prints
# core_clk's range of register clock arrivals at ss before and after repair_design with scan_en
# free (as flow/repair.tcl runs it). Nothing is written. Run from the repository root:
#   T1_DB=<final.odb> T1_SPEF=<ss spef> FLOW_CORNER=ss_100C_1v60 openroad -no_init -exit runs/trials/t1b_scan_enable_clock.tcl
source flow/setup.tcl
source flow/lib/flow.tcl
source /opt/signoff/sdc.tcl
read_db $::env(T1_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::clock_tree_built 1
read_mode flow/constraints/drr_func.sdc
set_propagated_clock [all_clocks]
source flow/route_layers.tcl
estimate_parasitics -placement
read_spef $::env(T1_SPEF)
proc core_range {label} {
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set corner [lindex $::corners 0]
  set values [lsort -real [lmap {pin times} $pins {expr {[dict get $times $corner] * 1e9}}]]
  puts [format "T1b: %s: core_clk %.3f to %.3f ns, skew %.3f ns; %d pins over their slew limit" $label \
    [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] [sta::max_slew_violation_count]]
}
core_range "before"
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
core_range "after repair_design with scan_en free"
