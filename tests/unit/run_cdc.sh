#!/usr/bin/env bash
# Unit bench of the clock-domain handshake (tests/unit/cdc_tb.sv). Exit status 1 unless every test prints BENCH PASS.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_cdc
mkdir -p "$build"

iverilog -g2012 -o "$build/cdc_tb.vvp" -s cdc_tb \
    "$root/tests/unit/cdc_tb.sv" "$root/rtl/cdc_handshake.sv" "$root/rtl/sync_bit.sv"

status=0
for test in handshake skewed_reset answer_reset reset_after_answer all; do
    log=$build/$test.log
    vvp -n "$build/cdc_tb.vvp" +test="$test" > "$log" 2>&1 || true
    grep -E "^ERROR" "$log" | head -n 5 || true
    verdict=$(grep -E "BENCH (PASS|FAIL)" "$log" | tail -n 1 || true)
    echo "cdc_handshake $test: ${verdict:-no verdict}"
    case $verdict in
        "BENCH PASS"*) ;;
        *) status=1 ;;
    esac
done
exit $status
