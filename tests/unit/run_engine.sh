#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_engine
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
lanes_list=${LANES_LIST:-"4 2 3 5 6"}
mkdir -p "$build/cases"

# VECTORS FROM THE REFERENCE MODEL
python3 - "$root/model" "$build/cases" <<'EOF'
import random
import sys
from pathlib import Path

sys.path.insert(0, sys.argv[1])
import dpd_model as model

cases = Path(sys.argv[2])


def led(code, knee):
    drive = code / 4096
    return model.usat(round(4096 * drive / (1 + (drive / knee) ** 4) ** 0.25), 12)


def pairs(delay, seed, knee):
    rng = random.Random(seed)
    codes = [model.usat(round(rng.gauss(1640, 540)), 12) for _ in range(1024 + delay)]
    return codes[delay:delay + 1024], [led(code, knee) for code in codes[:1024]]


def write(name, slots, x, y, load, second_load=0):
    result = model.update(x, y, load)
    words = result["table_words"] or model.update(x, y, second_load)["table_words"]
    meta = [len(slots), load, result["delay"], result["exponent"], result["error"], second_load]
    folder = cases / name
    folder.mkdir(exist_ok=True)
    lines = [f"{xv << 25 | yv << 24 | xc << 12 | yc:07x}\n" for xv, yv, xc, yc in slots]
    (folder / "stream.hex").write_text("".join(lines))
    (folder / "expect.hex").write_text("".join(f"{word:08x}\n" for word in words))
    (folder / "meta.hex").write_text("".join(f"{value:08x}\n" for value in meta))
    print(f"{name}: delay {result['delay']} exponent {result['exponent']} error {result['error']}")


def valid(x, y):
    return [(1, 1, xc, yc) for xc, yc in zip(x, y)]


for name, delay, seed, knee, load in (("random_d2", 2, 11, 0.95, 0x40),
                                      ("random_d65", 65, 12, 0.80, 0x40),
                                      ("random_d37", 37, 13, 1.10, 0x100)):
    x, y = pairs(delay, seed, knee)
    write(name, valid(x, y), x, y, load)

# a dim and a strongly bent response drive the coefficients and breakpoints into saturation
for name, seed, response, load in (("saturate_dim", 21, lambda code, rng: code / 30 + rng.gauss(0, 0.5), 0x4),
                                   ("saturate_cube", 22, lambda code, rng: (code / 4096) ** 3 * 4095 + rng.gauss(0, 3), 0x40)):
    rng = random.Random(seed)
    codes = [model.usat(round(rng.gauss(1640, 540)), 12) for _ in range(1024 + 23)]
    x = codes[23:23 + 1024]
    y = [model.usat(round(response(code, rng)), 12) for code in codes[:1024]]
    write(name, valid(x, y), x, y, load)

# a first run of 500 pairs ends on a cycle without y, then the capture starts again
x, y = pairs(20, 14, 0.95)
lost_x, lost_y = pairs(20, 15, 0.95)
slots = [(0, 0, 0, 0)] * 3 + valid(lost_x[:500], lost_y[:500]) + [(1, 0, 0, 0)] + valid(x, y)
write("restart", slots, x, y, 0x40)

x, y = pairs(11, 16, 0.90)
write("abort", valid(x, y), x, y, 0x40)

# a load applied in accumulate is taken, one applied in mid-normalize is not: tables of 0x40 alone
x, y = pairs(9, 18, 0.95)
write("load_change", valid(x, y), x, y, 0x40, 5982)

# no light at all: a zero load leaves the first pivot at zero
x, _ = pairs(30, 17, 0.95)
y = [0] * 1024
write("pivot", valid(x, y), x, y, 0, 0x40)
EOF

# BUILD AND RUN
status=0
for lanes in $lanes_list; do
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
        --top-module engine_tb -GLANES="$lanes" --Mdir "$build/lanes$lanes" -o engine_tb \
        "$root/tests/unit/engine_tb.sv" \
        "$root/rtl/adapt_engine.sv" "$root/rtl/capture.sv" "$root/rtl/basis_gen.sv" \
        "$root/rtl/mac_lane.sv" "$root/rtl/lane_regfile.sv" "$root/rtl/normalizer.sv" \
        "$root/rtl/serial_divider.sv" "$root/rtl/solver_seq.sv" "$root/rtl/table_writer.sv" \
        "$root/rtl/clock_gate.sv" "$root/rtl/sram_1p_512x32.sv" "$root/rtl/sram_1p_64x64.sv" \
        "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$build/lanes$lanes.build.log" 2>&1

    for run in random_d2:update random_d65:update random_d37:update saturate_dim:update saturate_cube:update \
               restart:restart abort:abort pivot:pivot load_change:load_change; do
        case_name=${run%%:*}
        test_name=${run##*:}
        log=$build/lanes$lanes.$case_name.log
        (cd "$root" && "$build/lanes$lanes/engine_tb" +vectors="$build/cases/$case_name" +test="$test_name") > "$log" 2>&1 || true
        verdict=$(grep -E "BENCH (PASS|FAIL)" "$log" | tail -n 1 || true)
        cycles=$(grep -E "update cycles" "$log" | tail -n 1 || true)
        echo "LANES $lanes $case_name $test_name: ${verdict:-no verdict} ${cycles:+($cycles)}"
        case $verdict in
            "BENCH PASS"*) ;;
            *) status=1 ;;
        esac
    done
done
exit $status
