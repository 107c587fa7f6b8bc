#!/bin/sh
# Trial R1 (not run: the post-route repair's full reroute converged in run F3): the slow
# corner's session of the post-route repair (flow/repair.tcl) on a routed database $1, with
# the changed nets and their neighbours routed (route_changes in flow/route_changes.tcl) in
# place of the whole block (reroute_all), and a violation report after every iteration. Writes
# into folder $2. Run from the repository root.
set -eu
input=$1
out=$2
mkdir -p "$out/reports"
sed -e 's|^  reroute_all \$report_dir/repair_\${corner}_drc.rpt \$report_dir/congestion_repair_\$corner.rpt$|  route_changes $before $report_dir/repair_${corner}_drc.rpt $report_dir/congestion_repair_$corner.rpt|' \
  flow/repair.tcl > "$out/repair_r1.tcl"
grep -q '^  route_changes \$before' "$out/repair_r1.tcl"
sed -e 's|detailed_route -output_drc \$drc_report -verbose 1|detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1|' \
  flow/lib/flow.tcl > "$out/flow_r1.tcl"
grep -q drc_report_iter_step "$out/flow_r1.tcl"
REPORT_DIR="$out/reports" PERIOD=12.5 FLOW_CORNER=ss_100C_1v60 STAGE=repair STAGE_INPUT="$input" STAGE_SDC= \
  CLOCKED_SDC=flow/constraints/drr_func.sdc STAGE_SCRIPTS="$out/flow_r1.tcl $out/repair_r1.tcl" STAGE_OUTPUT="$out/5_repair.odb" \
  openroad -no_init -no_splash -exit flow/lib/stage.tcl
