#!/usr/bin/env bash
# =============================================================================
# readback.sh  -  Hand-off views read back at every corner and mode
# =============================================================================

set -euo pipefail

build=$1
script_dir=$(cd "$(dirname "$0")" && pwd)
readback_dir=$build/reports/readback
mkdir -p "$readback_dir"
rm -f "$readback_dir"/flat_* "$readback_dir"/liberty_*

tclsh "$script_dir/top_netlist.tcl" "$build/handoff/torne_sas.v" "$readback_dir/torne_sas_readback.v"

# One corner a session. The flat session runs first, since it gives the mean
# clock arrival that the Liberty session needs.
for mode in func shift; do
    for corner in slow typical fast; do
        for session in flat liberty; do
            env SESSION=$session CORNER=$corner MODE=$mode $OPENROAD "$script_dir/readback.tcl" \
                > "$readback_dir/${session}_${mode}_$corner.log" 2>&1 \
                || { tail -n 20 "$readback_dir/${session}_${mode}_$corner.log"; echo "readback: $session $mode $corner failed"; exit 1; }
        done
    done
done

status=0
tclsh "$script_dir/readback_table.tcl" "$readback_dir" > "$readback_dir/table.txt.new" || status=$?
cat "$readback_dir/table.txt.new"
if [ $status -ne 0 ]; then
    exit $status
fi
mv "$readback_dir/table.txt.new" "$readback_dir/table.txt"
