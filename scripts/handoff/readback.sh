#!/usr/bin/env bash
# =============================================================================
# readback.sh  -  Hand-off views read back at every corner and mode
# =============================================================================
#
# usage: readback.sh BUILD   (OPENROAD: the command line of a session;
#                             READBACK_JOBS: corner and mode pairs at once;
#                             READBACK_DIR: results, by default
#                             BUILD/reports/readback; READBACK_LOAD: a load
#                             in fF on every output in place of the
#                             hand-off's, both passed to the sessions)

set -euo pipefail

build=$1
jobs=${READBACK_JOBS:-3}
script_dir=$(cd "$(dirname "$0")" && pwd)
readback_dir=${READBACK_DIR:-$build/reports/readback}
export READBACK_DIR=$readback_dir
mkdir -p "$readback_dir"
rm -f "$readback_dir"/flat_* "$readback_dir"/liberty_* "$readback_dir"/*.status

tclsh "$script_dir/top_netlist.tcl" "$build/handoff/torne_sas.v" "$readback_dir/torne_sas_readback.v"

# One corner and mode a session. The flat session runs first, since it gives
# the mean clock arrival that the Liberty session needs.
pair() {
    local mode=$1 corner=$2 session
    for session in flat liberty; do
        if ! env SESSION=$session CORNER=$corner MODE=$mode $OPENROAD "$script_dir/readback.tcl" \
                > "$readback_dir/${session}_${mode}_$corner.log" 2>&1; then
            tail -n 20 "$readback_dir/${session}_${mode}_$corner.log"
            echo "readback: $session $mode $corner failed" | tee "$readback_dir/${mode}_$corner.status"
            return 1
        fi
    done
    echo ok > "$readback_dir/${mode}_$corner.status"
}

for mode in func shift; do
    for corner in slow typical fast; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n || true
        done
        pair $mode $corner &
    done
done
wait || true

for mode in func shift; do
    for corner in slow typical fast; do
        if [ "$(cat "$readback_dir/${mode}_$corner.status" 2>/dev/null)" != ok ]; then
            echo "readback: the sessions of $mode at $corner did not end"
            exit 1
        fi
    done
done

status=0
tclsh "$script_dir/readback_table.tcl" "$readback_dir" > "$readback_dir/table.txt.new" || status=$?
cat "$readback_dir/table.txt.new"
if [ $status -ne 0 ]; then
    exit $status
fi
mv "$readback_dir/table.txt.new" "$readback_dir/table.txt"
