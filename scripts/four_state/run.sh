#!/usr/bin/env bash
# =============================================================================
# run.sh  -  Four-state reset simulation on RTL or netlist
# =============================================================================
#
# Usage: scripts/four_state/run.sh [--rtl DIR | --netlist FILE] [--seed N] [--work DIR]

set -u -o pipefail

project_dir=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_dir=$flow_home/platforms/asap7/verilog/stdcell
rtl_dir=$project_dir/rtl
netlist=""
seed=1
work=$project_dir/build/own_checks/four_state
time_limit=${FOUR_STATE_TIME_LIMIT:-3600}

verdict() {
    echo "four-state reset simulation ($label): $1"
    [ "$1" = PASS ] && exit 0
    exit 1
}

label=rtl
while [ $# -gt 0 ]; do
    case $1 in
        --rtl)     rtl_dir=$(realpath -m "$2"); label="rtl $2"; shift 2 ;;
        --netlist) netlist=$(realpath -m "$2"); label="netlist $2"; shift 2 ;;
        --seed)    seed=$2; shift 2 ;;
        --work)    work=$(realpath -m "$2"); shift 2 ;;
        *)         verdict "FAIL (unknown argument '$1')" ;;
    esac
done

# =============================================================================
# Tools and inputs
# =============================================================================

for tool in iverilog vvp; do
    command -v $tool > /dev/null || verdict "FAIL ($tool not found)"
done
for group in AO INVBUF OA SEQ SIMPLE; do
    ls $cell_dir/asap7sc7p5t_${group}_RVT_*.v > /dev/null 2>&1 || verdict "FAIL (no $group cell model in $cell_dir)"
done
[ -f $cell_dir/empty.v ] || verdict "FAIL (no $cell_dir/empty.v)"
models=("$project_dir"/models/*.sv)
[ -f "${models[0]}" ] || verdict "FAIL (no memory models in models/)"

mkdir -p "$work"
run_dir=$(mktemp -d "$work/run.XXXXXX")

# =============================================================================
# Cell models
# =============================================================================

# The kit ships RVT models only; the other flavours are renamed copies made here.
# The UDPs are guarded by defines, so the copies reuse the RVT primitives.
rename_cells() {
    sed -E "s/(_ASAP7_75t_)R([^A-Za-z0-9_]|$)/\1$2\2/g" "$1" > "$3" || verdict "FAIL (cannot copy $1)"
}

cells=()
if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || verdict "FAIL (no netlist $netlist)"
    for group in SEQ AO INVBUF OA SIMPLE; do
        source_file=$(ls $cell_dir/asap7sc7p5t_${group}_RVT_*.v | head -1)
        cells+=("$source_file")
        for flavour in L SL; do
            rename_cells "$source_file" $flavour "$run_dir/${group}_$flavour.v"
            cells+=("$run_dir/${group}_$flavour.v")
        done
    done
    cells+=("$cell_dir/empty.v")
    for flavour in L SL; do
        rename_cells $cell_dir/empty.v $flavour "$run_dir/empty_$flavour.v"
        cells+=("$run_dir/empty_$flavour.v")
    done
    design=("$netlist")
else
    [ -d "$rtl_dir" ] || verdict "FAIL (no RTL folder $rtl_dir)"
    sources=("$rtl_dir"/*.sv)
    [ -f "${sources[0]}" ] || verdict "FAIL (no RTL in $rtl_dir)"

    mkdir -p "$run_dir/rtl"
    python3 "$project_dir/scripts/four_state/icarus_copy.py" "$run_dir/rtl" "${sources[@]}" \
        || verdict "FAIL (cannot copy the RTL for Icarus)"
    design=("$run_dir"/rtl/*.sv)
    rename_cells $(ls $cell_dir/asap7sc7p5t_SEQ_RVT_*.v | head -1) L "$run_dir/SEQ_L.v"
    cells+=("$run_dir/SEQ_L.v")
fi

# =============================================================================
# Compile and run
# =============================================================================

echo "four_state: work folder $run_dir"
iverilog -g2012 -s four_state_tb -o "$run_dir/sim.vvp" \
    "$project_dir/scripts/four_state/four_state_tb.sv" \
    "${design[@]}" "${models[@]}" "${cells[@]}" > "$run_dir/compile.log" 2>&1
status=$?
grep -v "sorry:" "$run_dir/compile.log" | head -20
sorry=$(grep -c "sorry:" "$run_dir/compile.log")
[ "$sorry" -gt 0 ] && echo "four_state: $sorry 'sorry' notes from Icarus (specify paths, always_* sensitivity), see compile.log"
[ $status -eq 0 ] || verdict "FAIL (compile error, see $run_dir/compile.log)"

(ulimit -v $((16 * 1024 * 1024)); timeout $time_limit vvp -n "$run_dir/sim.vvp" +seed=$seed) > "$run_dir/sim.log" 2>&1
status=$?
grep -E "^four_state:" "$run_dir/sim.log"
[ $status -eq 124 ] && verdict "FAIL (time-out after $time_limit s)"
[ $status -eq 0 ] || verdict "FAIL (simulator exit status $status, see $run_dir/sim.log)"
grep -q "^four_state: PASS$" "$run_dir/sim.log" || verdict "FAIL (see $run_dir/sim.log)"
verdict PASS
