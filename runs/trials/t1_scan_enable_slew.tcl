# Trial T1: whether repair_design leaves the scan-enable network's slew alone while scan_en is
# held at 0 by case analysis. Reads a final database and sign-off's slow-corner SPEF, counts the
# pins over their slew limit, and runs repair_design first with scan_en held, then with it free,
# printing what each finds (RSZ-0034). Nothing is written. Run from the repository root:
#   T1_DB=<final.odb> T1_SPEF=<ss spef> FLOW_CORNER=ss_100C_1v60 openroad -no_init -exit runs/trials/t1_scan_enable_slew.tcl
source flow/setup.tcl
source flow/lib/flow.tcl
read_db $::env(T1_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::clock_tree_built 1
read_mode flow/constraints/drr_func.sdc
set_propagated_clock [all_clocks]
source flow/route_layers.tcl
estimate_parasitics -placement
read_spef $::env(T1_SPEF)
puts "T1: scan_en held: [sta::max_slew_violation_count] pins over their slew limit"
repair_design -slew_margin 10 -cap_margin 10 -verbose
puts "T1: after repair_design with scan_en held: [sta::max_slew_violation_count] pins over"
unset_case_analysis [get_ports scan_en]
puts "T1: scan_en free: [sta::max_slew_violation_count] pins over their slew limit"
repair_design -slew_margin 10 -cap_margin 10 -verbose
puts "T1: after repair_design with scan_en free: [sta::max_slew_violation_count] pins over"
