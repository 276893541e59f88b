#!/usr/bin/env bash
# =============================================================================
# constraint_fault.sh  -  Broken copy of the constraints for the CI check
# =============================================================================
# Usage: constraint_fault.sh COPY_DIR
# Copies flow/ and constraints/ into COPY_DIR and breaks func.sdc twice: a
# delay on a port that does not exist, and no output delay on query_ready.
set -euo pipefail

copy=$1
rm -rf "$copy"
mkdir -p "$copy"
cp -r flow constraints "$copy"/

sdc=$copy/constraints/func.sdc
grep -q 'get_ports query_ready' "$sdc"
sed -i '/get_ports query_ready/d' "$sdc"
printf '\n# Deliberate fault for the check\nset_input_delay -clock core_clk -max 100 [get_ports query_missing]\n' >> "$sdc"
