#!/usr/bin/env bash
# =============================================================================
# run.sh  -  Proofs that three surviving mutants change no port
# =============================================================================
#
# Usage: scripts/mutant_proofs/run.sh [--work DIR] [--jobs N] [CASE ...]

set -u -o pipefail

project_dir=$(cd "$(dirname "$0")/../.." && pwd)
proof_dir=$project_dir/scripts/mutant_proofs
rtl_dir=$project_dir/rtl
work=$project_dir/build/tb_mutants/proofs
time_limit=${MUTANT_PROOF_TIME_LIMIT:-1800}
jobs=1
all_cases="credit_reset credit_reset_bad drain_state drain_state_bad fill_enable fill_enable_bad"

cases=""
while [ $# -gt 0 ]; do
    case $1 in
        --work) work=$(realpath -m "$2"); shift 2 ;;
        --jobs) jobs=$2; shift 2 ;;
        *)      cases="$cases $1"; shift ;;
    esac
done
[ -n "$cases" ] || cases=$all_cases

case $jobs in
    ''|*[!0-9]*|0) echo "--jobs needs a count of one or more"; exit 1 ;;
esac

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

# Text of one file placed before the only line that starts with a pattern
insert_before() {
    local file=$1
    local pattern=$2
    local text=$3
    TEXT_FILE=$text PATTERN=$pattern perl -0pi -e '
        BEGIN { local $/; open(my $handle, "<", $ENV{TEXT_FILE}) or die "$ENV{TEXT_FILE}\n"; $text = <$handle>; }
        $count = s/^(?=\Q$ENV{PATTERN}\E)/$text/mg;
        die "insert before \"$ENV{PATTERN}\" matched $count times\n" unless $count == 1;' "$file"
}

# One SBY task under the time limit, its result and seconds beside its log
run_task() {
    local case_dir=$1
    local sby_name=$2
    local log=$case_dir/${sby_name%.sby}.log
    local start=$SECONDS
    local status
    local task_result
    (cd "$case_dir" && timeout "$time_limit" sby -f "$sby_name" > "$log" 2>&1)
    status=$?
    task_result=$(grep -o 'DONE (\(PASS\|FAIL\)' "$log" | tail -1 | sed 's/DONE (//')
    if [ "$status" = 124 ]; then
        task_result=TIMEOUT
    elif [ -z "$task_result" ]; then
        task_result=ERROR
    fi
    echo "$task_result $((SECONDS - start))" > "$case_dir/${sby_name%.sby}.result"
}

prepare() {
    local case_dir=$1
    rm -rf "$case_dir"
    mkdir -p "$case_dir"
}

# =============================================================================
# Cases
# =============================================================================

# Survivor 93 of the seed-2 draw: bank 0 counts a credit over the first reset edge
setup_credit_reset() {
    local case_dir=$1
    local bad_depth=$2
    local shadow_text=$proof_dir/credit_reset_shadow.svh
    prepare "$case_dir" || return 1
    cp "$proof_dir/credit_reset.sby" "$case_dir/"
    cp "$rtl_dir/fetch_scheduler.sv" "$case_dir/fetch_scheduler_checked.sv"
    if [ "$bad_depth" != 0 ]; then
        # Not equivalent: the mutant counter leaves reset with three credits
        cp "$shadow_text" "$case_dir/credit_reset_shadow.svh"
        shadow_text=$case_dir/credit_reset_shadow.svh
        edit "$shadow_text" "s/mutant_level <= '1;/mutant_level <= 4'b0111;/" || return 1
    fi
    insert_before "$case_dir/fetch_scheduler_checked.sv" "endmodule" "$shadow_text" || return 1
    echo credit_reset.sby
}

# Survivor 0 of the default draw: win of bank 7 without its DRAIN term
setup_drain_state() {
    local case_dir=$1
    local bad_depth=$2
    prepare "$case_dir" || return 1
    cp "$proof_dir/drain_state.sby" "$case_dir/"
    cp "$rtl_dir/fetch_scheduler.sv" "$case_dir/fetch_scheduler_checked.sv"
    if [ "$bad_depth" != 0 ]; then
        # Not equivalent: the list count loses one, so a request is left behind
        edit "$case_dir/fetch_scheduler_checked.sv" \
            "s/pending_count <= \\{1'b0, list_last_rank\\} \\+ 7'd1;/pending_count <= {1'b0, list_last_rank};/" || return 1
    fi
    insert_before "$case_dir/fetch_scheduler_checked.sv" "endmodule" "$proof_dir/drain_state_invariants.svh" || return 1

    # One task for each invariant, each assuming all of them at the edge
    # before, so a bad input fails in the task of the first one it breaks
    local invariants
    invariants=$(sed -n 's/^ *localparam int INVARIANTS = \([0-9]*\);$/\1/p' "$proof_dir/drain_state_invariants.svh")
    [ -n "$invariants" ] || { echo "no invariant count in drain_state_invariants.svh"; return 1; }
    for invariant in $(seq 0 $((invariants - 1))); do
        if [ "$invariant" = 9 ]; then
            # The bank order in ten parts: an issue of each bank, the
            # advance of all banks, and an edge with neither
            for part in $(seq 0 9); do
                sed "s/-DINVARIANT=0 /-DINVARIANT=9 -DPART=$part /" "$case_dir/drain_state.sby" > "$case_dir/drain_state_9_$part.sby"
                echo "drain_state_9_$part.sby"
            done
            continue
        fi
        sed "s/-DINVARIANT=0 /-DINVARIANT=$invariant /" "$case_dir/drain_state.sby" > "$case_dir/drain_state_$invariant.sby"
        echo "drain_state_$invariant.sby"
    done
}

# Survivor 100 of the seed-2 draw: fill enable of group 3 without write_valid
setup_fill_enable() {
    local case_dir=$1
    local bad_depth=$2
    local group_text=$proof_dir/fill_enable_group.svh
    prepare "$case_dir" || return 1
    cp "$proof_dir/fill_enable.sby" "$proof_dir/clock_gate_enable.sv" "$case_dir/"
    cp "$rtl_dir/merge_unit.sv" "$case_dir/merge_unit_checked.sv"

    # The clock gates become the enables they stand for with test_enable low
    edit "$case_dir/merge_unit_checked.sv" \
        's/always_ff \@\(posedge fill_clock\) begin/always_ff \@(posedge clock) if (fill_enable) begin/' || return 1
    edit "$case_dir/merge_unit_checked.sv" \
        's/always_ff \@\(posedge drain_clock\) begin/always_ff \@(posedge clock) if (drain_load) begin/' || return 1

    if [ "$bad_depth" != 0 ]; then
        # Not equivalent: the mutant group takes the writes of group 2
        cp "$group_text" "$case_dir/fill_enable_group.svh"
        group_text=$case_dir/fill_enable_group.svh
        edit "$group_text" \
            's/assign mutant_enable = \(write_rank\[5:4\] == group\[1:0\]\);/assign mutant_enable = write_valid \&\& (write_rank[5:4] == 2\x27d2);/' || return 1
    fi
    insert_before "$case_dir/merge_unit_checked.sv" "    for (genvar group = 0;" "$proof_dir/fill_enable_environment.svh" || return 1
    insert_before "$case_dir/merge_unit_checked.sv" "        for (genvar slot = 0; slot < GROUP_SIZE; slot++) begin : g_slot" "$group_text" || return 1
    echo fill_enable.sby
}

# =============================================================================
# Run
# =============================================================================

failures=0
mkdir -p "$work"

for name in $cases; do
    case $name in
        credit_reset)     expected=PASS; setup=setup_credit_reset; bad_depth=0 ;;
        credit_reset_bad) expected=FAIL; setup=setup_credit_reset; bad_depth=8 ;;
        drain_state)      expected=PASS; setup=setup_drain_state;  bad_depth=0 ;;
        drain_state_bad)  expected=FAIL; setup=setup_drain_state;  bad_depth=8 ;;
        fill_enable)      expected=PASS; setup=setup_fill_enable;  bad_depth=0 ;;
        fill_enable_bad)  expected=FAIL; setup=setup_fill_enable;  bad_depth=60 ;;
        *) echo "$name: unknown case"; failures=$((failures + 1)); continue ;;
    esac

    case_dir=$work/$name
    if ! sby_file=$($setup "$case_dir" "$bad_depth"); then
        echo "$name: setup failed: $sby_file"
        failures=$((failures + 1))
        continue
    fi

    # A bad input is searched from reset deep enough to reach its difference
    if [ "$bad_depth" != 0 ]; then
        for sby_name in $sby_file; do
            sed -i "s/^depth .*/depth $bad_depth/" "$case_dir/$sby_name"
        done
    fi

    # Tasks start in order, and none starts after one has failed. Only a
    # finished run counts, a time-out or a crash is a failure of the case.
    start=$(date +%s)
    for sby_name in $sby_file; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        if grep -qsv '^PASS ' "$case_dir"/*.result; then
            break
        fi
        run_task "$case_dir" "$sby_name" &
    done
    wait

    result=PASS
    for sby_name in $sby_file; do
        result_file=$case_dir/${sby_name%.sby}.result
        if [ ! -f "$result_file" ]; then
            [ "$result" = PASS ] && result="ERROR in $sby_name, not run"
            continue
        fi
        read -r task_result task_seconds < "$result_file"
        [ "$sby_file" = "$sby_name" ] || echo "    ${sby_name%.sby}: $task_result in $task_seconds s"
        if [ "$result" = PASS ] && [ "$task_result" != PASS ]; then
            result="$task_result in $sby_name"
            [ "$task_result" = FAIL ] && result=FAIL
        fi
    done
    seconds=$(( $(date +%s) - start ))

    if [ "$result" = "$expected" ]; then
        echo "$name: $result as expected in $seconds s"
    else
        echo "$name: $result, expected $expected ($seconds s, see the logs in $case_dir)"
        failures=$((failures + 1))
    fi
done

if [ "$failures" = 0 ]; then
    echo "mutant proofs: PASS"
    exit 0
fi
echo "mutant proofs: FAIL ($failures cases)"
exit 1
