#!/bin/bash
# Usage: route_local.sh EDITED ROUTED WORK DRC_REPORT LOG_PREFIX
#
# Routes the unrouted nets of an edited database (the fix stage's and each ECO round's) with
# flow/fix_route.tcl, one session an attempt. A session that stops with DRT-1231 (status 3) is
# followed by a new one from the same input, in which the named nets lose their wires first.
# One that leaves markers after its capped iterations (status 4) is followed by a new one from
# its own result, which keeps every wire and repairs the markers. The sixth session keeps what it
# routed. A session that the router crashes (a status over 128; run F19's slow session stopped
# with signal 11 in FlexGridGraph::search in its 10th iteration) is followed by a new one from
# the same input whose router stops one iteration before the one that crashed, so that the
# session after it starts from that result with every wire kept. FLOW_CORNER and OPENROAD come
# from the caller.
#
# A session stops after 20 iterations (FIX_ROUTE_ITERATIONS), so that its result is kept for the
# next session every 20 iterations: in run F24 the slow session's route stood at 76 markers after
# 31 iterations (about 86 minutes) when the router crashed in its 32nd, and with 40-iteration
# sessions the retry had to route all 31 again from the edited database.
set -eu -o pipefail

edited=$1
routed=$2
work=$3
drc_report=$4
log_prefix=$5
openroad=${OPENROAD:-openroad -no_init -no_splash -exit}

rm -f "$work.nets" "$work.markers" "$routed" "$work".partial*
input=$edited
iterations=${FIX_ROUTE_ITERATIONS:-20}
for attempt in 1 2 3 4 5 6; do
  status=0
  last=
  if [ $attempt -eq 6 ]; then
    last=1
  fi
  FIX_ROUTE_INPUT=$input FIX_ROUTE_NETS=$work.nets FIX_ROUTE_MARKERS=$work.markers FIX_ROUTE_OUTPUT=$routed \
  FIX_ROUTE_PARTIAL=$work.partial$attempt FIX_DRC=$drc_report FIX_ROUTE_LAST=$last FIX_ROUTE_ITERATIONS=$iterations \
    $openroad flow/fix_route.tcl 2>&1 | tee "${log_prefix}_$attempt.log" || status=$?
  iterations=${FIX_ROUTE_ITERATIONS:-20}
  if [ $status -eq 0 ]; then
    break
  fi
  if [ $status -gt 128 ]; then
    crashed=$(grep -o 'Start [0-9]*[a-z]* [a-z ]*iteration' "${log_prefix}_$attempt.log" | tail -1 | grep -o '[0-9]*' | head -1 || true)
    if [ -z "$crashed" ] || [ "$crashed" -le 1 ]; then
      echo "route_local: attempt $attempt on $input crashed ($status) before its second iteration" >&2
      exit 1
    fi
    iterations=$((crashed - 1))
    echo "route_local: attempt $attempt crashed ($status) in iteration $crashed; the next attempt stops after $iterations"
    continue
  fi
  if [ $status -eq 4 ]; then
    input=$work.partial$attempt
    continue
  fi
  if [ $status -ne 3 ]; then
    echo "route_local: attempt $attempt on $edited failed ($status)" >&2
    exit 1
  fi
done
if [ ! -f "$routed" ]; then
  echo "route_local: $edited not routed after six attempts" >&2
  exit 1
fi
rm -f "$work".partial*
