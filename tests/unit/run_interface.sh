#!/usr/bin/env bash
# Measures the interface's cycle figures on the RTL (tests/unit/interface_tb.sv) at LANES 2 to 6, both core
# periods, auto_swap clear and set, and twelve hclk phases, and prints each figure's range.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_interface
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
lanes_list=${LANES_LIST:-"2 3 4 5 6"}
phases=${PHASES:-12}
mkdir -p "$build"

for lanes in $lanes_list; do
    verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DDPD_LANES="$lanes" \
        --top-module interface_tb --Mdir "$build/lanes$lanes" -o interface_tb -I"$root/rtl" \
        "$root/tests/unit/interface_tb.sv" "$root"/rtl/*.sv \
        "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$build/lanes$lanes.build.log" 2>&1 \
        || { tail -20 "$build/lanes$lanes.build.log"; exit 1; }
done

log=$build/measure.log
: > "$log"
for lanes in $lanes_list; do
    for period in 8.0 8.695; do
        for swap in "" +auto_swap; do
            for test in update late held first_pair window; do
                for phase in $(seq 1 "$phases"); do
                    hclk_phase=$(python3 -c "print(round(0.05 + $phase * 9.9 / $phases, 3))")
                    "$build/lanes$lanes/interface_tb" +test=$test +repeats=3 +seed="$phase" $swap \
                        +core_period="$period" +hclk_phase="$hclk_phase" \
                        | sed -n "s/^MEASURE /lanes $lanes period $period swap ${swap:-clear} /p" >> "$log"
                done
            done
        done
    done
done

# ranges of every figure by lanes, period and auto_swap
python3 - "$log" <<'PY'
import collections
import sys

ranges = collections.defaultdict(list)
for line in open(sys.argv[1]):
    words = line.split()
    key = tuple(words[:6])
    figures = words[6:]
    for name, value in zip(figures[::2], figures[1::2]):
        ranges[key + (name,)].append(int(value))
if not ranges:
    sys.exit("no measurement")
for key in sorted(ranges):
    values = ranges[key]
    print(" ".join(key), f"{min(values)} to {max(values)} ({len(values)} runs)")
PY
