#!/usr/bin/env bash
# Usage: scripts/table_trace.sh [PERIOD_NS [SEED [TEST]]]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
period=${1:-8.0}
seed=${2:-1}
test=${3:-both_resets}
work=${TABLE_TRACE_WORK:-$root/build/checks/table_trace}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

command -v verilator > /dev/null || { echo "TABLE TRACE: verilator is not installed"; exit 1; }
mkdir -p "$work"

# BUILD
# The locked testbench and the RTL with the kit's SRAM models, every register and SRAM word starting at a random
# value, and the trace modules bound into the transmit path, the tables and core_ctrl.
if [[ ! -x $work/obj/trace_bench ]]; then
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
        --Mdir "$work/obj" --binary -j 4 -o trace_bench --top-module dpd_tb -I"$root/tb" -I"$root/rtl" \
        "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$root/tests/models/sg13g2_slgcp_1.sv" \
        "$root"/rtl/*.sv "$root/tb/dpd_tb.sv" "$root/tests/trace/table_trace.sv" > "$work/build.log" 2>&1 \
        || { tail -20 "$work/build.log"; echo "TABLE TRACE: the bench did not build"; exit 1; }
fi

# RUN
log=$work/${test}_${period}_${seed}.log
(cd "$root" && "$work/obj/trace_bench" +test="$test" +period_ns="$period" +verilator+rand+reset+2 \
    +verilator+seed+"$seed") > "$log" 2>&1 || true
grep -q "^BENCH " "$log" || { tail -20 "$log"; echo "TABLE TRACE: the run did not finish"; exit 1; }

# TABLE WORDS READ BEFORE ANY WRITE
# A tap that reads a word of a valid page that no write has reached takes the SRAM's power-up content. Reads
# before the first apply are not listed, because the page flags hold their power-up values until then, and
# neither are reads in bypass, where the DAC takes the clipped sample.
python3 - "$log" <<'PYTHON'
import re
import sys

written = set()
valid = 0
page = 0
applied = None
samples = [0.0, 0.0, 0.0]
unwritten = []
failures = []
traced = 0
for line in open(sys.argv[1]):
    if m := re.match(r"TRACE ([\d.]+) ns: \S*u_(table\d)\S* writes word (\d+)", line):
        written.add((m[2], int(m[3])))
    elif m := re.match(r"TRACE ([\d.]+) ns: page (\d), valid (\d\d)", line):
        page, valid = int(m[2]), int(m[3], 2)
    elif m := re.match(r"TRACE ([\d.]+) ns: configuration applied", line):
        applied = float(m[1])
    elif m := re.match(r"TRACE ([\d.]+) ns: sample (-?\d+), history (-?\d+) (-?\d+), words (\d+) (\d+) (\d+), "
                       r"bypass (\d)", line):
        traced += 1
        time = float(m[1])
        words = [int(w) for w in m.group(5, 6, 7)]
        samples = [time] + samples[:2]
        if applied is not None and m[8] == "0" and valid >> (words[0] >> 8) & 1:
            for tap, word in enumerate(words):
                if (f"table{tap}", word) not in written:
                    when = "after" if samples[tap] > applied else "before"
                    unwritten.append(f"{time:.1f} ns: tap {tap} reads unwritten word {word & 255} of page {word >> 8} "
                                     f"for the sample {m[2]} (history {m[3]} {m[4]}); the tap's sample entered stage 5 "
                                     f"at {samples[tap]:.1f} ns, {when} the apply at {applied:.1f} ns")
    elif "CHECK FAILED" in line:
        failures.append(line.strip())

for line in failures:
    print(line)
for line in unwritten:
    print(line)
if traced == 0:
    sys.exit("TABLE TRACE FAIL: the log holds no traced sample")
summary = f"{len(failures)} failed checks, {len(unwritten)} reads of unwritten words on a valid page"
print(f"TABLE TRACE {'FAIL' if failures or unwritten else 'PASS'}: {summary}")
sys.exit(1 if failures or unwritten else 0)
PYTHON
