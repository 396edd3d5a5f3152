#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
input=$(realpath -m "${1:-$root/build/flow/final.odb}")
work=${SCAN_WORK:-$root/build/checks/scan_shift}
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
cell_lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
threads=${THREADS:-4}

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}

[[ -r $input ]] || fail "cannot read $input"
for tool in openroad yosys verilator python3; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$work"
rm -rf "$work/obj" "$work"/*.log "$work/netlist.v"

# NETLIST
case $input in
    *.odb)
        echo "read_db $input" > "$work/write_netlist.tcl"
        echo "write_verilog $work/netlist.v" >> "$work/write_netlist.tcl"
        openroad -no_init -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
            || fail "openroad could not write the netlist of $input (see $work/write_netlist.log)"
        ;;
    *.v)
        cp "$input" "$work/netlist.v"
        ;;
    *)
        fail "$input is neither an .odb nor a .v netlist"
        ;;
esac
[[ -s $work/netlist.v ]] || fail "no netlist from $input"

# CELL MODELS
# read_liberty gives behavioural models of every cell but the clock gates, whose model is kept in tests/models.
# The SRAMs are empty shells, because no scan path passes through them.
sram_libs=$(echo "$sram_lib"/RM_IHPSG13_*_slow_1p08V_125C.lib)
yosys -q -l "$work/models.log" -p "
    read_liberty -ignore_miss_func $cell_lib
    write_verilog -noattr $work/cells.v
    design -reset
    read_liberty -lib $sram_libs
    write_verilog -noattr -blackboxes $work/srams.v
    design -reset
    read_liberty -lib -ignore_miss_func $cell_lib $sram_libs
    read_verilog $work/netlist.v
    hierarchy -check -top dpd_top
    write_json $work/netlist.json" > /dev/null 2>&1 \
    || fail "yosys could not read the cells or the netlist (see $work/models.log)"

# CHAIN TRACE
# Each chain is traced backwards from scan_out[i] through the flops' Q and SCD pins, and buffers and inverters
# between them, to scan_in[i]. Exit status 2 means that no bench can be built.
set +e
python3 - "$work/netlist.json" "$work/scan_chains.svh" <<'EOF'
import fnmatch
import json
import sys

CHAINS = 8
CHAIN_CLOCKS = ["core_clk"] * 7 + ["hclk"]
BALANCE = 0.10

design = json.load(open(sys.argv[1]))
top = design["modules"]["dpd_top"]
cells = top["cells"]
ports = top["ports"]

net_names = {}
for name, net in top["netnames"].items():
    for bit in net["bits"]:
        if isinstance(bit, int) and (bit not in net_names or not net["hide_name"]):
            net_names[bit] = name

drivers = {}
for name, port in ports.items():
    if port["direction"] == "input":
        for index, bit in enumerate(port["bits"]):
            drivers[bit] = ("port", f"{name}[{index}]" if len(port["bits"]) > 1 else name)
for name, cell in cells.items():
    for pin, direction in cell["port_directions"].items():
        if direction == "output":
            for bit in cell["connections"][pin]:
                if isinstance(bit, int):
                    drivers[bit] = (name, pin)


def fatal(message):
    print(f"FAIL {message}")
    sys.exit(2)


def pins(name):
    return cells[name]["port_directions"]


def kind(name):
    cell_type = cells[name]["type"]
    directions = pins(name)
    if "SCD" in directions and "Q" in directions:
        return "flop"
    if cell_type.startswith(("sg13g2_dll", "sg13g2_dlh")):
        return "latch"
    if cell_type.startswith(("sg13g2_lgcp", "sg13g2_slgcp")):
        return "gate"
    if sorted(directions) == ["A", "X"]:
        return "buffer"
    if sorted(directions) == ["A", "Y"]:
        return "inverter"
    return cell_type


def input_bit(name, pin):
    return cells[name]["connections"][pin][0]


def describe(bit):
    return net_names.get(bit, f"constant {bit}")


def clock_of(register, pin="CLK"):
    """Clock port of a register, and whether the register sees it inverted."""
    bit = input_bit(register, pin)
    inverted = False
    for _ in range(200):
        source = drivers.get(bit)
        if source is None:
            return None, False
        if source[0] == "port":
            return source[1], inverted
        name, pin = source
        role = kind(name)
        if role in ("buffer", "inverter"):
            inverted ^= role == "inverter"
            bit = input_bit(name, "A")
        elif role == "gate":
            bit = input_bit(name, "CLK")
        else:
            return None, False
    return None, False


errors = []
chains = []
used = {}
for index in range(CHAINS):
    bit = ports["scan_out"]["bits"][index]
    stages = []
    inverted = False
    while True:
        source = drivers.get(bit)
        if source is None:
            fatal(f"chain {index}: net {describe(bit)} has no driver")
        if source[0] == "port":
            if source[1] != f"scan_in[{index}]":
                fatal(f"chain {index}: reaches input {source[1]}, not scan_in[{index}]")
            break
        name, pin = source
        role = kind(name)
        if name in used or any(name == stage[1] for stage in stages):
            fatal(f"chain {index}: {name} is reached twice")
        if role == "flop" and pin in ("Q", "Q_N"):
            inverted ^= pin == "Q_N"
            stages.append(("flop", name))
            bit = input_bit(name, "SCD")
        elif role == "latch" and pin == "Q":
            stages.append(("latch", name))
            bit = input_bit(name, "D")
        elif role in ("buffer", "inverter"):
            inverted ^= role == "inverter"
            bit = input_bit(name, "A")
        else:
            fatal(f"chain {index}: net {describe(bit)} is driven by {name} ({cells[name]['type']}) pin {pin}")
    stages.reverse()
    for _, name in stages:
        used[name] = index
    chains.append((stages, inverted))

# COVERAGE
stray = sorted(name for name in cells if kind(name) == "flop" and name not in used)
if stray:
    errors.append(f"{len(stray)} scan flops are on no chain, such as {', '.join(stray[:3])}")

# CLOCKS, ENDS AND LENGTHS
lengths = []
for index, (stages, inverted) in enumerate(chains):
    flops = [name for role, name in stages if role == "flop"]
    lengths.append(len(flops))
    if not flops:
        errors.append(f"chain {index} holds no flop")
        continue
    previous = None
    latched = False
    domains = {}
    for role, name in stages:
        # A lockup latch must be open while the clock of the flop before it is low, so that it holds that flop's
        # old value through the high phase
        if role == "latch":
            if previous is None or "GATE_N" not in pins(name) or clock_of(name, "GATE_N") != (previous, False):
                errors.append(f"chain {index}: lockup latch {name} is not open in the low phase of {previous}")
            elif fnmatch.fnmatch(last_flop, "*meta*"):
                errors.append(f"chain {index}: the synchronizer first stage {last_flop} feeds {name}")
            latched = True
            continue
        clock, falling = clock_of(name)
        if clock is None:
            errors.append(f"chain {index}: the clock of {name} reaches no port")
            break
        if falling:
            errors.append(f"chain {index}: {name} takes the falling edge of {clock}")
        if previous is None and clock != CHAIN_CLOCKS[index]:
            errors.append(f"chain {index} starts on {clock}, not {CHAIN_CLOCKS[index]}")
        if previous is not None and clock != previous and not latched:
            errors.append(f"chain {index} passes from {previous} to {clock} at {name} without a lockup latch")
        if index < 7 and clock != "core_clk":
            errors.append(f"chain {index} holds {name} on {clock}")
        domains[clock] = domains.get(clock, 0) + 1
        previous = clock
        last_flop = name
        latched = False
    last = flops[-1]
    if fnmatch.fnmatch(last, "*meta*"):
        errors.append(f"chain {index} ends on the synchronizer first stage {last}")
    latches = sum(role == "latch" for role, _ in stages)
    clocks = ", ".join(f"{count} on {clock}" for clock, count in domains.items())
    print(f"chain {index}: {len(flops)} flops ({clocks}), {latches} lockup latches, "
          f"{'inverting, ' if inverted else ''}ends on {last}")

shortest, longest = min(lengths), max(lengths)
print(f"chain lengths {shortest} to {longest}, {100.0 * (longest - shortest) / shortest:.1f}% apart, "
      f"limit {100 * BALANCE:.0f}%")
if longest > (1 + BALANCE) * shortest:
    errors.append(f"chains range from {shortest} to {longest} flops, more than {100 * BALANCE:.0f}% apart")

with open(sys.argv[2], "w") as header:
    header.write(f"localparam int CHAIN_LENGTH [8] = '{{{', '.join(str(n) for n in lengths)}}};\n")
    header.write(f"localparam bit CHAIN_INVERTED [8] = '{{{', '.join(str(int(inv)) for _, inv in chains)}}};\n")

for error in errors:
    print(f"FAIL {error}")
sys.exit(1 if errors else 0)
EOF
trace_status=$?
set -e
[[ $trace_status -le 1 ]] || fail "the chains could not be traced"

# FLUSH
timeout 1800 verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique -CFLAGS -O1 \
    --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift_tb -I"$work" \
    "$root/tb/scan_shift_tb.sv" "$work/netlist.v" "$work/cells.v" "$work/srams.v" \
    "$root/tests/models/sg13g2_slgcp_1.sv" > "$work/build.log" 2>&1 \
    || fail "verilator could not build the bench (see $work/build.log)"
set +e
timeout 600 "$work/obj/scan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$work/run.log" 2>&1
run_status=$?
set -e
grep -E "^chain|SCAN SHIFT" "$work/run.log" || true
grep -q "SCAN SHIFT PASS" "$work/run.log" && [[ $run_status -eq 0 ]] || fail "the flush failed (see $work/run.log)"
[[ $trace_status -eq 0 ]] || fail "the chains shift, but break the rules above"
echo "SCAN SHIFT PASS: $input"
