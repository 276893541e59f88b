#!/usr/bin/env bash
# =============================================================================
# listed_misses.sh  -  Failed check items that the pending list names
# =============================================================================
#
# Usage: scripts/listed_misses.sh LOG PREFIX [PENDING]
#
# Passes only when the log ends in a FAIL verdict and every "FAIL  item:"
# line names an item with a row "PREFIX_item" in the pending list. A log
# without a verdict line, or with an item not listed, fails.

set -u -o pipefail

log=${1:-}
prefix=${2:-}
pending=${3:-signoff/pending}

verdict() {
    echo "listed misses: $1"
    [ "$1" = PASS ] && exit 0
    exit 1
}

[ -n "$log" ] && [ -n "$prefix" ] || verdict "FAIL (usage: listed_misses.sh LOG PREFIX [PENDING])"
[ -f "$log" ] || verdict "FAIL (no log $log)"
[ -f "$pending" ] || verdict "FAIL (no pending list $pending)"
grep -qE '^CHECK [A-Z ]+ FAIL' "$log" || verdict "FAIL (no FAIL verdict line in $log)"

mapfile -t items < <(sed -nE 's/^FAIL +([A-Za-z0-9_]+):.*/\1/p' "$log" | sort -u)
[ ${#items[@]} -gt 0 ] || verdict "FAIL (a FAIL verdict without FAIL items in $log)"

unlisted=0
for item in "${items[@]}"; do
    row=$(grep -E "^${prefix}_${item} " "$pending" | head -n 1)
    if [ -n "$row" ]; then
        echo "listed miss: $item ($(grep -m 1 -E "^FAIL +${item}:" "$log" | sed -E 's/^FAIL +//'))"
    else
        echo "not listed: $item ($(grep -m 1 -E "^FAIL +${item}:" "$log" | sed -E 's/^FAIL +//'))"
        unlisted=$((unlisted + 1))
    fi
done

[ $unlisted -eq 0 ] || verdict "FAIL ($unlisted failed items not in $pending)"
verdict PASS
