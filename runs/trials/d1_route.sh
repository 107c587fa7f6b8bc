#!/bin/sh
# Trial D1 (runs/d1_route_diagnosis.rst): the route stage of flow/route.tcl with the database
# written just before detailed routing and a violation report after every iteration. Writes the
# variant of route.tcl to $2/route_d1.tcl and runs it on the global-route database $1 at
# NUM_THREADS (6 in D1). Run from the repository root.
set -eu
input=$1
out=$2
mkdir -p "$out/reports"
sed -e "s|^detailed_route_retried \$report_dir/route_drc.rpt\$|write_db $out/4_pre_dr.odb\ndetailed_route -output_drc \$report_dir/route_drc.rpt -drc_report_iter_step 1 -verbose 1|" \
  flow/route.tcl > "$out/route_d1.tcl"
grep -q drc_report_iter_step "$out/route_d1.tcl"
REPORT_DIR="$out/reports" PERIOD=12.5 STAGE=route STAGE_INPUT="$input" STAGE_SDC= \
  CLOCKED_SDC=flow/constraints/drr_func.sdc STAGE_SCRIPTS="$out/route_d1.tcl" STAGE_OUTPUT="$out/4_route.odb" \
  openroad -no_init -no_splash -exit flow/lib/stage.tcl
