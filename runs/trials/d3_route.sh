#!/bin/sh
# Trial D3 (runs/d1_route_diagnosis.rst): the route stage of flow/route.tcl with the west mouths widened (x 10 to 300 um,
# y 500 to 780 and 1220 to 1460 um) and two sites of padding, a database written before
# detailed routing and a violation report after every iteration.
set -eu
# Run from the root of a checkout of 19bb239 with the global-route database $1 and output folder $2.
input=$1
out=$2
sed -e 's|^set mouths {{10 540 260 740} {10 1260 260 1420}}$|set mouths {{10 500 300 780} {10 1220 300 1460}}|' \
    -e 's|^set_placement_padding -instances $mouth_cells -left 1 -right 1$|set_placement_padding -instances $mouth_cells -left 2 -right 2|' \
    -e "s|^detailed_route_retried \$report_dir/route_drc.rpt\$|write_db $out/4_pre_dr.odb\ndetailed_route -output_drc \$report_dir/route_drc.rpt -drc_report_iter_step 1 -verbose 1|" \
    flow/route.tcl > $out/route_d3.tcl
test $(grep -c -e 'left 2 -right 2' -e '10 500 300 780' -e drc_report_iter_step $out/route_d3.tcl) -eq 3
export TERM=xterm TMPDIR=/tmp NUM_THREADS=5 PERIOD=12.5 REPORT_DIR=$out/reports
mkdir -p $out/reports
STAGE=route STAGE_INPUT=$input STAGE_SDC= CLOCKED_SDC=flow/constraints/drr_func.sdc \
  STAGE_SCRIPTS=$out/route_d3.tcl STAGE_OUTPUT=$out/4_route.odb nice -n 10 openroad -no_init -no_splash -exit flow/lib/stage.tcl
