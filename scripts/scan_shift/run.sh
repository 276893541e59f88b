#!/usr/bin/env bash
# =============================================================================
# run.sh  -  Scan shift simulation of a stitched netlist
# =============================================================================
#
# Usage: scripts/scan_shift/run.sh NETLIST.v|DATABASE.odb [--chains FILE] [--seed N] [--work DIR]
#
# A chain description has one line "chain N CLOCK LENGTH" per chain; the lines
# "Scan chain N: LENGTH flops on CLOCK, ..." of the stitching log are read too.

set -u -o pipefail

project_dir=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_dir=$flow_home/platforms/asap7/verilog/stdcell
netlist=""
chains=""
seed=1
work=$project_dir/build/own_checks/scan_shift
time_limit=${SCAN_SHIFT_TIME_LIMIT:-3600}
label="no netlist"

verdict() {
    echo "scan shift simulation ($label): $1"
    [ "$1" = PASS ] && exit 0
    exit 1
}

while [ $# -gt 0 ]; do
    case $1 in
        --chains) chains=$(realpath -m "$2"); shift 2 ;;
        --seed)   seed=$2; shift 2 ;;
        --work)   work=$(realpath -m "$2"); shift 2 ;;
        -*)       verdict "FAIL (unknown argument '$1')" ;;
        *)        netlist=$(realpath -m "$1"); label=$1; shift ;;
    esac
done

# =============================================================================
# Tools and inputs
# =============================================================================

[ -n "$netlist" ] || verdict "FAIL (no netlist given)"
[ -f "$netlist" ] || verdict "FAIL (no netlist $netlist)"
[ -z "$chains" ] || [ -f "$chains" ] || verdict "FAIL (no chain description $chains)"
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
echo "scan_shift: work folder $run_dir"

# A database is written out as Verilog first
if [[ $netlist == *.odb ]]; then
    command -v openroad > /dev/null || verdict "FAIL (openroad not found)"
    cat > "$run_dir/write_verilog.tcl" <<EOF
read_db $netlist
write_verilog $run_dir/netlist.v
EOF
    openroad -no_init -no_splash -threads 2 -exit "$run_dir/write_verilog.tcl" > "$run_dir/write_verilog.log" 2>&1 \
        || verdict "FAIL (cannot write $netlist as Verilog, see $run_dir/write_verilog.log)"
    netlist=$run_dir/netlist.v
fi

scan_flops=$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+\s' "$netlist")
echo "scan_shift: $scan_flops scan flops in the netlist"
[ "$scan_flops" -gt 0 ] || verdict "FAIL (no scan flop in the netlist)"

# =============================================================================
# Chain description
# =============================================================================

plusargs=(+seed=$seed +flops=$scan_flops)
if [ -n "$chains" ]; then
    awk '
        /^chain [0-9]+ [a-z_]+ [0-9]+$/          { print $2, $4, $3; next }
        /^Scan chain +[0-9]+: +[0-9]+ flops on / { sub(":", "", $3); sub(",", "", $7); print $3, $4, $7; next }
    ' "$chains" > "$run_dir/chains.txt"
    [ "$(wc -l < "$run_dir/chains.txt")" -eq 16 ] || verdict "FAIL (chain description does not list 16 chains)"
    awk '($1 == 15 && $3 != "ring_clk") || ($1 != 15 && $3 != "core_clk") { bad = 1 } END { exit bad }' \
        "$run_dir/chains.txt" || verdict "FAIL (chain description puts a chain on the wrong clock)"
    awk '{ print $1, $2 }' "$run_dir/chains.txt" > "$run_dir/lengths.txt"
    plusargs+=(+chains=$run_dir/lengths.txt)
fi

# =============================================================================
# Cell models
# =============================================================================

# The kit ships RVT models only; the other flavours are renamed copies made here.
# The UDPs are guarded by defines, so the copies reuse the RVT primitives.
rename_cells() {
    sed -E "s/(_ASAP7_75t_)R([^A-Za-z0-9_]|$)/\1$2\2/g" "$1" > "$3" || verdict "FAIL (cannot copy $1)"
}

# The models' outputs switch in zero time, and Icarus drops their specify
# delays, so a flop whose clock passes more buffers than its neighbour's
# took the neighbour's new value in the same edge: signoff_6's final netlist
# lost one flop of chains 10 and 12 that way, with its polarity. Flop
# outputs get 10 ps of clock-to-output, less than any real one.
delay_outputs() {
    sed -E "s/^(\s*)buf \((QN?), /\1buf #0.01 (\2, /" "$1" > "$2" || verdict "FAIL (cannot copy $1)"
    [ "$(grep -c 'buf #0.01 (Q' "$2")" -gt 0 ] || verdict "FAIL (no flop output found in $1)"
}

cells=()
for group in SEQ AO INVBUF OA SIMPLE; do
    source_file=$(ls $cell_dir/asap7sc7p5t_${group}_RVT_*.v | head -1)
    if [ $group = SEQ ]; then
        delay_outputs "$source_file" "$run_dir/SEQ_R.v"
        source_file=$run_dir/SEQ_R.v
    fi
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

# =============================================================================
# Compile and run
# =============================================================================

iverilog -g2012 -s scan_shift_tb -o "$run_dir/sim.vvp" \
    "$project_dir/scripts/scan_shift/scan_shift_tb.sv" \
    "$netlist" "${models[@]}" "${cells[@]}" > "$run_dir/compile.log" 2>&1
status=$?
grep -v "sorry:" "$run_dir/compile.log" | head -20
sorry=$(grep -c "sorry:" "$run_dir/compile.log")
[ "$sorry" -gt 0 ] && echo "scan_shift: $sorry 'sorry' notes from Icarus on specify paths, see compile.log"
[ $status -eq 0 ] || verdict "FAIL (compile error, see $run_dir/compile.log)"

(ulimit -v $((16 * 1024 * 1024)); timeout $time_limit vvp -n "$run_dir/sim.vvp" "${plusargs[@]}") > "$run_dir/sim.log" 2>&1
status=$?
grep -E "^scan_shift:" "$run_dir/sim.log"
[ $status -eq 124 ] && verdict "FAIL (time-out after $time_limit s)"
[ $status -eq 0 ] || verdict "FAIL (simulator exit status $status, see $run_dir/sim.log)"
grep -q "^scan_shift: PASS$" "$run_dir/sim.log" || verdict "FAIL (see $run_dir/sim.log)"
verdict PASS
