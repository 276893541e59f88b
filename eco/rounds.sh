#!/usr/bin/env bash
# =============================================================================
# rounds.sh  -  ECO repair rounds until one finds nothing
# =============================================================================
set -euo pipefail

build=$1
stage=$2
rounds=${ECO_ROUNDS:-4}

for round in $(seq 1 "$rounds"); do
    repaired=e3_repair_$round
    ECO_INPUT=$stage ECO_OUTPUT=$repaired ECO_ROUND=$round ECO_CHANGED_NETS=$build/$repaired.nets \
        $OPENROAD eco/repair.tcl 2>&1 | tee "$build/logs/$repaired.log"
    if grep -q "^ECO repair $round: nothing to repair" "$build/logs/$repaired.log"; then
        cp "$build/$stage.odb" "$build/13_vt.odb"
        echo "rounds: round $round found nothing to repair on $stage"
        exit 0
    fi

    # Flavour swaps alone keep every wire, and with them the extraction
    if [ ! -s "$build/$repaired.nets" ]; then
        cp "$build/$stage.spef" "$build/$repaired.spef"
        stage=$repaired
        continue
    fi
    routed=e4_route_$round
    eco/route.sh "$build" "$repaired" "$routed" 2>&1 | tee "$build/logs/$routed.log"
    STAGE=$routed $OPENROAD flow/extract.tcl 2>&1 | tee "$build/logs/extract_$routed.log"
    stage=$routed
done

echo "rounds: $rounds rounds left something to repair"
exit 1
