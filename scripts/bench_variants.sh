#!/usr/bin/env bash
# Usage: scripts/bench_variants.sh [PERIOD_NS ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
periods=("${@:-8.0}")
work=${BENCH_VARIANTS_WORK:-$root/build/checks/bench_variants}
tb=$(realpath -m "${BENCH_VARIANTS_TB:-$root/tb}")
threads=${BENCH_VARIANTS_THREADS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "BENCH VARIANTS FAIL: $*"
    exit 1
}

command -v verilator > /dev/null || fail "verilator is not installed"
command -v python3 > /dev/null || fail "python3 is not installed"
[[ -r $tb/dpd_tb.sv ]] || fail "no testbench in $tb"
mapfile -t runs < <(python3 -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' \
    "$root/design.json")
(( ${#runs[@]} > 0 )) || fail "design.json lists no bench runs"
rm -rf "$work"
mkdir -p "$work"

# RTL COPIES
# design is the RTL as committed. old_reading gives taps 1 and 2 the two earlier raw samples clipped again by two
# more front ends with the configuration of the current sample, zero until the history has filled, which is the
# reading of the transmit path that the bench's model used to make. clear_at_apply clears the tap delay line in
# the cycle in which the clip levels of an apply load, so the first two samples after it see zero history.
python3 - "$root/rtl" "$work" <<'PYTHON'
import pathlib
import shutil
import sys

source, work = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])

def edit(folder, name, old, new):
    path = folder / name
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"BENCH VARIANTS FAIL: {name}: expected one match of {old!r}, found {text.count(old)}")
    path.write_text(text.replace(old, new))

copies = {}
for variant in ("design", "old_reading", "clear_at_apply"):
    copies[variant] = work / variant / "rtl"
    shutil.copytree(source, copies[variant])

folder = copies["old_reading"]
edit(folder, "tx_dpd.sv", "    input  logic signed [15:0] clipped,\n",
     "    input  logic signed [15:0] clipped,\n"
     "    input  logic signed [15:0] reclipped_1,\n"
     "    input  logic signed [15:0] reclipped_2,\n")
edit(folder, "tx_dpd.sv", ".sample      (history_1),", ".sample      (reclipped_1),")
edit(folder, "tx_dpd.sv", ".sample      (history_2),", ".sample      (reclipped_2),")
edit(folder, "dpd_top.sv", "    tx_dpd u_tx_dpd (\n", """\
    logic [15:0] raw_1;
    logic [15:0] raw_2;
    logic [1:0]  raw_count;
    logic        reclipped_valid_1;
    logic        reclipped_valid_2;
    logic [15:0] reclipped_1;
    logic [15:0] reclipped_2;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            raw_1     <= '0;
            raw_2     <= '0;
            raw_count <= '0;
        end else if (sample_valid) begin
            raw_1     <= sample_data;
            raw_2     <= raw_1;
            raw_count <= (raw_count == 2'd2) ? 2'd2 : raw_count + 2'd1;
        end
    end

    tx_front u_reclip_1 (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .sample_valid  (sample_valid && raw_count >= 2'd1),
        .sample_data   (raw_1),
        .gain          (gain),
        .bias          (bias),
        .clip_lo       (clip_lo),
        .clip_hi       (clip_hi),
        .clear_counts  (1'b0),
        .clipped_valid (reclipped_valid_1),
        .clipped       (reclipped_1),
        .low_count     (),
        .high_count    ()
    );

    tx_front u_reclip_2 (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .sample_valid  (sample_valid && raw_count == 2'd2),
        .sample_data   (raw_2),
        .gain          (gain),
        .bias          (bias),
        .clip_lo       (clip_lo),
        .clip_hi       (clip_hi),
        .clear_counts  (1'b0),
        .clipped_valid (reclipped_valid_2),
        .clipped       (reclipped_2),
        .low_count     (),
        .high_count    ()
    );

    tx_dpd u_tx_dpd (
        .reclipped_1   (reclipped_valid_1 ? reclipped_1 : 16'h0000),
        .reclipped_2   (reclipped_valid_2 ? reclipped_2 : 16'h0000),
""")

folder = copies["clear_at_apply"]
edit(folder, "core_ctrl.sv", "    output logic               clear_counts,\n",
     "    output logic               clear_counts,\n"
     "    output logic               clip_loaded,\n")
edit(folder, "core_ctrl.sv", "    assign shadow_load[2] = apply_stage[3];\n",
     "    assign shadow_load[2] = apply_stage[3];\n"
     "    assign clip_loaded = shadow_load[2];\n")
edit(folder, "dpd_top.sv", "        .clear_counts    (clear_counts),\n",
     "        .clear_counts    (clear_counts),\n"
     "        .clip_loaded     (clip_loaded),\n")
edit(folder, "dpd_top.sv", "    tx_dpd u_tx_dpd (\n",
     "    logic clip_loaded;\n\n"
     "    tx_dpd u_tx_dpd (\n"
     "        .clip_loaded   (clip_loaded),\n")
edit(folder, "tx_dpd.sv", "    input  logic               clipped_valid,\n",
     "    input  logic               clipped_valid,\n"
     "    input  logic               clip_loaded,\n")
edit(folder, "tx_dpd.sv", "        end else if (clipped_valid) begin\n            history_1 <= clipped;",
     "        end else if (clip_loaded) begin\n"
     "            history_1 <= '0;\n"
     "            history_2 <= '0;\n"
     "        end else if (clipped_valid) begin\n            history_1 <= clipped;")
PYTHON

# BUILDS
build() {
    local variant=$1
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/$variant/obj" --binary \
        -j "$threads" -o bench --top-module dpd_tb -I"$tb" -I"$work/$variant/rtl" \
        "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$root/tests/models/sg13g2_slgcp_1.sv" \
        "$work/$variant"/rtl/*.sv "$tb/dpd_tb.sv" > "$work/$variant/build.log" 2>&1
}

variants=(design old_reading clear_at_apply)
declare -A builds
for variant in "${variants[@]}"; do
    build "$variant" &
    builds[$variant]=$!
done
for variant in "${variants[@]}"; do
    wait "${builds[$variant]}" || { tail -20 "$work/$variant/build.log"; fail "$variant did not build"; }
done

# RUNS
# Every run of the bench on each copy at each period. A run passes when the last line before Verilator's closing
# report is BENCH PASS.
status=0
for period in "${periods[@]}"; do
    for variant in "${variants[@]}"; do
        failed=0
        for run in "${runs[@]}"; do
            name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
            log=$work/$variant/${name}_$period.log
            # shellcheck disable=SC2086
            (cd "$root" && timeout 300 "$work/$variant/obj/bench" $run +period_ns="$period") > "$log" 2>&1 || true
            if [[ $(grep -v "^- " "$log" | tail -n 1) == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
                verdict=pass
            else
                verdict=fail
                failed=$((failed + 1))
            fi
            printf "%-7s %-16s %-24s %s (%s failed checks)\n" "$period" "$variant" "$name" "$verdict" \
                "$(grep -c "CHECK FAILED" "$log" || true)"
        done
        if [[ $variant == design ]]; then
            (( failed == 0 )) || { echo "$period ns, $variant: $failed runs failed, expected none"; status=1; }
        else
            (( failed > 0 )) || { echo "$period ns, $variant: every run passed, so the bench does not see the change"; status=1; }
        fi
    done
done

(( status == 0 )) || fail "see above (${periods[*]} ns)"
echo "BENCH VARIANTS PASS: at ${periods[*]} ns the design passes every run and each changed copy fails at least one"
