#!/usr/bin/env bash
# =============================================================================
# run.sh  -  Mutants of the table rounding against the bench
# =============================================================================
#
# Usage: scripts/rounding_mutants/run.sh [--bench FILE] [--work DIR] [--jobs N] [--threads N]

set -u -o pipefail

project_dir=$(cd "$(dirname "$0")/../.." && pwd)
design=design.json
rtl_dir=$project_dir/rtl
bench_top=""
work=$project_dir/build/fn_mutants
jobs=2
threads=3
run_args="+test=cases"
time_limit=${ROUNDING_MUTANT_TIME_LIMIT:-300}

while [ $# -gt 0 ]; do
    case $1 in
        --bench)   bench_top=$(realpath -m "$2"); shift 2 ;;
        --work)    work=$(realpath -m "$2"); shift 2 ;;
        --jobs)    jobs=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        *)         echo "rounding mutants: FAIL (unknown argument '$1')"; exit 1 ;;
    esac
done

for count in "$jobs" "$threads"; do
    case $count in
        ''|*[!0-9]*|0) echo "rounding mutants: FAIL (--jobs and --threads need a count of one or more)"; exit 1 ;;
    esac
done

cd "$project_dir" || exit 1

# =============================================================================
# Mutants of the rounding lines in lut_builder.sv
# =============================================================================

# name|perl substitution, which must match exactly once
mutants=(
    "half_to_even|s/table_write_data <= shifted\[7:0\];/table_write_data <= {shifted[7:1], shifted[0] \&\& !((shift != '0) \&\& ((total \& ((21'sd1 <<< shift) - 21'sd1)) == '0))};/"
    "half_down|s/: \(17'd1 << \(shift - 4'd1\)\);/: (17'd1 << (shift - 4'd1)) - 17'd1;/"
    "no_half|s/: \(17'd1 << \(shift - 4'd1\)\);/: 17'd0;/"
    "half_at_shift_zero|s/\(shift == '0\) \? 17'd0 :/(shift == '0) ? 17'd1 :/"
    "half_one_bit_low|s/\(17'd1 << \(shift - 4'd1\)\)/(17'd1 << (shift - 4'd2))/"
    "half_one_bit_high|s/\(17'd1 << \(shift - 4'd1\)\)/(17'd1 << shift)/"
    "logical_shift|s/assign shifted = total >>> shift;/assign shifted = total >> shift;/"
)

# =============================================================================
# Helpers
# =============================================================================

# Edit a copy in place and stop unless the pattern matched exactly once
edit() {
    local file=$1
    local expression=$2
    local count
    count=$(EXPRESSION=$expression perl -0ne '$n = eval "\$_ =~ $ENV{EXPRESSION}g"; die $@ if $@; print $n + 0' "$file") || return 1
    if [ "$count" != 1 ]; then
        echo "edit of $file matched $count times: $expression"
        return 1
    fi
    EXPRESSION=$expression perl -0pi -e 'eval "\$_ =~ $ENV{EXPRESSION}"; die $@ if $@' "$file"
}

design_list() {
    python3 -c 'import json, sys; table = json.load(open(sys.argv[1])); print("\n".join(eval(sys.argv[2])))' "$design" "$1"
}

# Build the bench on one copy of the RTL and run it; prints pass, fail or hang
judge() {
    local name=$1
    local folder=$work/$name
    local files=()
    local file
    while read -r file; do
        files+=("$folder/rtl/$(basename "$file")")
    done < <(design_list 'table["files"]')

    verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-assign unique --x-initial unique \
        --Mdir "$folder/obj" --top-module "$(design_list '[table["bench"]["top"]]')" -o bench \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "${defines[@]}" \
        scripts/rounding_mutants/clock_gate_cell.sv models/fakeram7_128x64.sv models/fakeram_256x128.sv \
        "${files[@]}" "${bench_files[@]}" \
        > "$folder/build.log" 2>&1
    if [ ! -x "$folder/obj/bench" ]; then
        echo "no build"
        return
    fi

    # Verilator's closing report lines start with "- "
    timeout "$time_limit" "$folder/obj/bench" +verilator+seed+1 $run_args +period_ns=0.889 > "$folder/run.log" 2>&1
    local status=$?
    local last
    last=$(grep -v '^- ' "$folder/run.log" | tail -n 1)
    if [ $status = 124 ]; then
        echo "hang"
    elif [ $status = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$folder/run.log"; then
        echo "pass"
    else
        echo "fail"
    fi
}

# =============================================================================
# Inputs
# =============================================================================

if [ ! -f "$rtl_dir/lut_builder.sv" ] || ! grep -q 'assign round ' "$rtl_dir/lut_builder.sv"; then
    echo "rounding mutants: FAIL ($rtl_dir/lut_builder.sv has no rounding term)"
    exit 1
fi
for tool in verilator perl python3 timeout; do
    command -v "$tool" > /dev/null || { echo "rounding mutants: FAIL ($tool is missing)"; exit 1; }
done

mapfile -t bench_files < <(design_list 'table["bench"]["files"]')
mapfile -t defines < <(design_list '["-D" + name for name in table["bench"].get("defines", [])]')
if [ -n "$bench_top" ]; then
    [ -f "$bench_top" ] || { echo "rounding mutants: FAIL (no bench file $bench_top)"; exit 1; }
    bench_files[${#bench_files[@]}-1]=$bench_top
fi
echo "bench: ${bench_files[*]} ${defines[*]}, run $run_args"

rm -rf "$work"
mkdir -p "$work"

# =============================================================================
# Copies
# =============================================================================

prepare() {
    local name=$1
    local expression=$2
    mkdir -p "$work/$name/rtl"
    cp "$rtl_dir"/*.sv "$work/$name/rtl/"
    if [ -n "$expression" ]; then
        edit "$work/$name/rtl/lut_builder.sv" "$expression" || return 1
        diff "$rtl_dir/lut_builder.sv" "$work/$name/rtl/lut_builder.sv" > "$work/$name/change.diff"
    fi
    return 0
}

prepare unchanged "" || exit 1
for entry in "${mutants[@]}"; do
    name=${entry%%|*}
    if ! prepare "$name" "${entry#*|}"; then
        echo "rounding mutants: FAIL (mutant $name does not apply)"
        exit 1
    fi
done

# =============================================================================
# Runs
# =============================================================================

names=(unchanged)
for entry in "${mutants[@]}"; do
    names+=("${entry%%|*}")
done

running=0
for name in "${names[@]}"; do
    judge "$name" > "$work/$name/verdict" &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

# =============================================================================
# Verdict
# =============================================================================

# The place of the first failure, such as "KV head 0 head 3"
first_failure() {
    grep -m 1 'BENCH FAIL' "$1" | sed -E 's/^BENCH FAIL: [0-9.]+ ns: //; s/^(KV head [0-9]+ head [0-9]+):.*/\1/' | cut -c 1-40
}

result=PASS
printf '%-24s %-9s %-18s %s\n' mutant verdict "first failure" change
unchanged=$(cat "$work/unchanged/verdict")
printf '%-24s %-9s %-18s %s\n' unchanged "$unchanged" "" "(none)"
if [ "$unchanged" != pass ]; then
    result="FAIL (the bench does not pass on the unchanged RTL)"
fi

survivors=0
for name in "${names[@]:1}"; do
    verdict=$(cat "$work/$name/verdict")
    change=$(grep '^>' "$work/$name/change.diff" | sed 's/^> *//' | head -n 1)
    place=""
    case $verdict in
        fail|hang) label=caught; place=$(first_failure "$work/$name/run.log") ;;
        pass)      label=survived; survivors=$((survivors + 1)) ;;
        *)         label="$verdict"; result="FAIL (mutant $name: $verdict)" ;;
    esac
    printf '%-24s %-9s %-18s %s\n' "$name" "$label" "$place" "$change"
done

if [ "$result" = PASS ] && [ $survivors -gt 0 ]; then
    result="FAIL ($survivors of $((${#names[@]} - 1)) mutants survived)"
fi
echo "rounding mutants: $result"
[ "$result" = PASS ]
