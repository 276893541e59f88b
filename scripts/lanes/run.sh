#!/usr/bin/env bash
# =============================================================================
# run.sh  -  Bench of a copy with another MAC_LANES default
# =============================================================================
#
# Usage: scripts/lanes/run.sh [--lanes N] [--work DIR] [-j CORES]

set -u -o pipefail

project_dir=$(cd "$(dirname "$0")/../.." && pwd)
lanes=16
work=$project_dir/build/lanes
cores=4

verdict() {
    echo "MAC_LANES $lanes bench: $1"
    [ "$1" = PASS ] && exit 0
    exit 1
}

while [ $# -gt 0 ]; do
    case $1 in
        --lanes) lanes=$2; shift 2 ;;
        --work)  work=$(realpath -m "$2"); shift 2 ;;
        -j)      cores=$2; shift 2 ;;
        *)       verdict "FAIL (unknown argument '$1')" ;;
    esac
done
[[ $lanes =~ ^[0-9]+$ ]] || verdict "FAIL (MAC_LANES '$lanes' is not a number)"
command -v signoff > /dev/null || verdict "FAIL (signoff not found)"

# =============================================================================
# Copy of the project
# =============================================================================

# The copy holds what design.json and the configuration name. The lock check
# is left out, because the copy has no shared lock beside it.
run_dir=$work/mac_lanes_$lanes
copy_dir=$run_dir/project
rm -rf "$run_dir"
mkdir -p "$copy_dir"
for item in design.json rtl models tb model tests/cases doc constraints flow/config.mk \
            signoff/torne_sas.toml signoff/torne_sas.limits.toml; do
    [ -e "$project_dir/$item" ] || verdict "FAIL (no $item in the project)"
    mkdir -p "$copy_dir/$(dirname "$item")"
    cp -a "$project_dir/$item" "$copy_dir/$item" || verdict "FAIL (cannot copy $item)"
done

# =============================================================================
# Parameter of the copy's top
# =============================================================================

top=$copy_dir/rtl/torne_sas.sv
default='^([[:space:]]*parameter[[:space:]]+int[[:space:]]+MAC_LANES[[:space:]]*=[[:space:]]*)[0-9]+'
[ "$(grep -cE "$default" "$top")" -eq 1 ] || verdict "FAIL (no single MAC_LANES default in the top)"
sed -i -E "s/$default/\1$lanes/" "$top"
grep -qE "MAC_LANES[[:space:]]*=[[:space:]]*$lanes([^0-9]|$)" "$top" || verdict "FAIL (MAC_LANES not set in the copy)"
cmp -s "$top" "$project_dir/rtl/torne_sas.sv" && [ "$lanes" != "$(grep -oE "$default" "$project_dir/rtl/torne_sas.sv" | grep -oE '[0-9]+$')" ] \
    && verdict "FAIL (the copy's top is unchanged)"
echo "lanes: copy in $copy_dir, top set to MAC_LANES = $lanes"

# =============================================================================
# Design and bench checks
# =============================================================================

log=$run_dir/signoff.log
(cd "$copy_dir" && signoff run signoff/torne_sas.toml --only design,bench -j "$cores" --out "$run_dir/signoff") > "$log" 2>&1
status=$?
grep -E "^(PASS|FAIL|OPEN|N/A) " "$log"
[ $status -eq 0 ] || verdict "FAIL (signoff exit status $status, see $log)"
grep -qE "^PASS +design " "$log" || verdict "FAIL (design check did not pass, see $log)"
grep -qE "^PASS +bench " "$log" || verdict "FAIL (bench check did not pass, see $log)"
grep -qE "^SIGNOFF (PASS|PARTIAL)" "$log" || verdict "FAIL (no verdict line in $log)"
verdict PASS
