#!/bin/sh
# Trial P15 (runs/p15_mouth_blockages.rst): soft placement blockages over the channel's two west
# mouths, so that global placement leaves them to the wires that pass. Edits flow/place.tcl of
# the checkout in the current folder (a run clone, never main) and runs placement, the tree and
# the global route with make; the floorplan database and its stamp may be copied in beforehand.
set -eu
sed -i -e 's|^global_placement -timing_driven -routability_driven -density 0.5$|create_blockage -region {40 560 260 720} -soft\ncreate_blockage -region {40 1270 260 1410} -soft\n&|' flow/place.tcl
test $(grep -c '^create_blockage .* -soft$' flow/place.tcl) -eq 2
export TERM=xterm TMPDIR=/tmp
make place cts global-route NUM_THREADS=8
