#!/usr/bin/env bash
# =============================================================================
# run.sh  -  The views' generators on small inputs, good and broken
# =============================================================================
#
# usage: tests/cases/views/run.sh WORK
#
# flow/derate_sdf.py on tiny.sdf (written by hand) and flow/fold_views.tcl on
# a cut of signoff_7's raw view at SS in func mode (raw.lib, flat.txt,
# model.txt, loads.txt of four pins). Each good case must give the values
# worked out below by hand; each broken case must stop the generator.

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$1
python=${PYTHON_EXE:-python3}
rm -rf "$work"
mkdir -p "$work"
faults=0

fail() {
    echo "views-unit: FAIL $*"
    faults=$((faults + 1))
}

expect_line() {
    grep -qF -- "$2" "$1" || fail "no line '$2' in $(basename "$1")"
}

# -----------------------------------------------------------------------------
# derate_sdf.py
# -----------------------------------------------------------------------------

derate() {
    "$python" "$root/flow/derate_sdf.py" "$1" "$2" --cell 0.95 1.05 --net 0.95 1.05 \
        --macro 'fakeram*' 0.90 1.10 --drivers "${3:-$here/drivers.txt}" --modules "$here/modules.txt"
}

if derate "$here/tiny.sdf" "$work/derated.sdf" > "$work/derate.log" 2>&1; then
    out=$work/derated.sdf
    # port wire less the top's driver (27/28 early/late rise, 23/24 fall), derated
    expect_line "$out" "(INTERCONNECT core_clk clkbuf_0_core_clk/A (2.850000::4.200000) (2.850000::4.200000))"
    # a wire inside: derated, the divider after a module plain
    expect_line "$out" "(INTERCONNECT clkbuf_0_core_clk/Y u_core_reset/_3_/A (0.950000::2.100000) (0.950000::2.100000))"
    expect_line "$out" "(INSTANCE u_core_reset/_3_)"
    expect_line "$out" "(IOPATH A Y (9.500000::21.000000) (28.500000::42.000000))"
    # a divider inside a leaf's own name stays escaped
    expect_line "$out" '(INSTANCE clkbuf_3_3_0_g_sorter\[3\]\.u_sorter\/entry_clock\[6\])'
    # the macro's own derates
    expect_line "$out" "(IOPATH clk rd_out[0] (180.000000::220.000000))"
    # setup: the late value twice, hold: the early value twice, width as it is
    expect_line "$out" "(SETUP (posedge D) (posedge CLK) (23.000000::23.000000))"
    expect_line "$out" "(HOLD (negedge D) (posedge CLK) (6.000000::6.000000))"
    expect_line "$out" "(WIDTH (posedge CLK) (7.000000::8.000000))"
    # arcs between the same pins, with and without a condition: each line the
    # group's lowest early and highest late value, derated (B to Y rise
    # 22.575133 and 26.638926, fall 32.680903 and 34.968369)
    test "$(grep -cF "(IOPATH B Y (21.446376::27.970872) (31.046858::36.716787))" "$out")" -eq 3 \
        || fail "the three arcs from B to Y do not all carry the group's worst values"
    expect_line "$out" "(IOPATH A1 Y (28.136401::33.711622) (31.933577::37.268231))"
    # checks grouped by their pins without the conditions: a setup group its
    # highest late value, a hold group its highest early value
    test "$(grep -cF "(posedge CLK)) (13.000000::13.000000))" "$out")" -eq 1 \
        || fail "the conditional setup check does not carry the group's highest late value"
    expect_line "$out" "(SETUP (posedge D) (posedge CLK) (13.000000::13.000000))"
    expect_line "$out" "(SETUP (negedge D) (posedge CLK) (17.000000::17.000000))"
    expect_line "$out" "(HOLD (negedge D) (posedge CLK) (5.000000::5.000000))"
    expect_line "$out" "(HOLD (COND adacond0 (negedge D)) (COND adacond0 (posedge CLK)) (5.000000::5.000000))"
else
    cat "$work/derate.log"
    fail "derate_sdf.py stopped on the good input"
fi

broken_sdf() {
    local name=$1 expression=$2
    sed "$expression" "$here/tiny.sdf" > "$work/$name.sdf"
    if derate "$work/$name.sdf" "$work/$name.out.sdf" "${3:-}" > "$work/$name.log" 2>&1; then
        fail "derate_sdf.py passed the $name case"
    else
        echo "views-unit: derate_sdf.py stopped on the $name case: $(tail -n 1 "$work/$name.log")"
    fi
}
broken_sdf unknown_kind 's/(IOPATH A Y (10/(PORT A (10/'
broken_sdf group_value_count 's/(24.659873::25.522187) (32.680903::33.409591)/(24.659873::25.522187)/'
broken_sdf typical_value 's/(10.000000::20.000000)/(10.000000:15.000000:20.000000)/'
printf 'driver stream_valid 1 1 1 1\n' > "$work/other_drivers.txt"
broken_sdf undriven_port 's/^//' "$work/other_drivers.txt"

# -----------------------------------------------------------------------------
# fold_views.tcl
# -----------------------------------------------------------------------------

fold_case() {
    local name=$1
    mkdir -p "$work/$name"
    cp "$here/raw.lib" "$here/flat.txt" "$here/model.txt" "$here/loads.txt" "$work/$name/"
}

fold_case good
if tclsh "$root/flow/fold_views.tcl" "$work/good" torne_sas_func_slow > "$work/fold.log" 2>&1; then
    late=$work/good/torne_sas_func_slow_late.lib
    early=$work/good/torne_sas_func_slow_early.lib
    expect_line "$late"  "library (torne_sas_func_slow_late) {"
    expect_line "$early" "library (torne_sas_func_slow_early) {"
    tclsh "$here/expect.tcl" "$work/good" || fail "fold_views.tcl gave other values than worked out"
else
    cat "$work/fold.log"
    fail "fold_views.tcl stopped on the good input"
fi

broken_fold() {
    local name=$1 file=$2 expression=$3
    fold_case "$name"
    sed -i "$expression" "$work/$name/$file"
    if tclsh "$root/flow/fold_views.tcl" "$work/$name" torne_sas_func_slow > "$work/$name.log" 2>&1; then
        fail "fold_views.tcl passed the $name case"
    else
        echo "views-unit: fold_views.tcl stopped on the $name case: $(tail -n 1 "$work/$name.log")"
    fi
}
broken_fold no_handoff_load loads.txt '/ 9\.32750 /d'
broken_fold other_longest_path model.txt 's/^output fetch_valid core_clk max rise .*/output fetch_valid core_clk max rise 852.64612/'
broken_fold combinational_arc raw.lib 's/timing_type : rising_edge;/timing_type : combinational;/'
broken_fold no_early_reference flat.txt '/^reference core_clk min /d'

if [ $faults -ne 0 ]; then
    echo "views-unit: FAIL, $faults faults"
    exit 1
fi
echo "views-unit: PASS, the generators gave the values worked out and stopped on every broken case"
