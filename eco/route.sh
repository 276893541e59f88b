#!/usr/bin/env bash
# =============================================================================
# route.sh  -  Route of a stage's changed nets into the next stage
# =============================================================================
set -euo pipefail

build=$1
input=$2
output=$3
nets=$build/$input.nets

[ -f "$nets" ] || { echo "route: no list of changed nets $nets"; exit 1; }
[ -n "${FLOW_HOME:-}" ] || { echo "route: FLOW_HOME is not set"; exit 1; }
export FLOW_HOME
rm -f "$build/$output.odb"
/usr/bin/time -f "$output: %e s elapsed, %M kB" \
    openroad -python -exit eco/route_nets.py run --input "$build/$input.odb" --nets "$nets" \
    --output "$build/$output.odb" --work "$build/$output.route" --threads "${THREADS:-8}"
test -f "$build/$output.odb"
