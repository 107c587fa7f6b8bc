# Trial script: setup and hold at one corner on a routed database, extracted with the kit's rules
# for that corner and the kit's via resistances (flow/fix_extract.tcl), with the eight worst
# endpoints and the worst path. Run from the repository root of a run whose build folder holds
# the SRAM views:
#   CLOCK_DB=<final.odb> FLOW_CORNER=ss_100C_1v60 openroad -no_init -exit runs/trials/kit_timing.tcl
source flow/setup.tcl
read_db $::env(CLOCK_DB)
source flow/lib/flow.tcl
source /opt/signoff/sdc.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::clock_tree_built 1
read_mode flow/constraints/drr_func.sdc
set_propagated_clock [all_clocks]
source flow/fix_extract.tcl
set spef [file join /tmp kit_timing_[pid].spef]
read_extracted_kit $::env(CLOCK_DB) $spef
file delete $spef
puts "KIT WNS [sta::worst_slack -max] TNS [sta::total_negative_slack -max] viol [sta::endpoint_violation_count max]"
puts "KIT HOLD [sta::worst_slack -min]"
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -format end
report_checks -path_delay max -digits 3 -fields {slew cap}
