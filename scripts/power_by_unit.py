#!/usr/bin/env python3
"""Sum sign-off's per-instance power table by unit of dpd_top.

usage: power_by_unit.py INSTANCES_TSV NETLIST_V [REPORT_JSON]

A cell belongs to the unit whose instance name it carries. Synthesized gates
that lost their hierarchical name (_1234_) are given the unit of the loads
they drive, found by walking forward through the netlist. Clock tree, repair
and port buffers, and fill, taps and diodes, are classes of their own.
"""

import collections
import csv
import json
import re
import sys

UNIT_NAMES = {
    "u_tx_front": "transmit front end",
    "u_tx_dpd": "predistorter (tap reads, interpolation, sum)",
    "u_table0": "table0 SRAM",
    "u_table1": "table1 SRAM",
    "u_table2": "table2 SRAM",
    "u_adc_front": "ADC front end",
    "u_ahb": "AHB slave",
    "u_access_cdc": "access crossing",
    "u_event_cdc": "event crossing",
    "u_core_ctrl": "core control",
    "u_core_rst_sync": "core control",
    "u_engine.u_capture_x": "capture_x SRAM",
    "u_engine.u_capture_y": "capture_y SRAM",
    "u_engine.u_gram": "gram SRAM",
    "u_engine.u_capture": "capture",
    "u_engine.u_basis": "basis generator",
    "u_engine.u_seq": "sequencer and table writer",
    "u_engine.u_regfile": "register file",
    "u_engine.u_lane[0]": "lane 0",
    "u_engine.u_lane[1]": "lane 1",
    "u_engine.u_lane[2]": "lane 2",
    "u_engine.u_lane[3]": "lane 3",
    "u_engine.u_normalizer": "normalizer",
    "u_engine.u_divider": "divider",
    "u_engine": "engine (gate and gram register)",
}

CLOCK_PATTERN = re.compile(r"^(clkbuf|delaybuf|clkload|cts)")
BUFFER_PATTERN = re.compile(r"^(fanout|wire|hold|input|output|load_slew|rebuffer|max_cap|split|sram_output|buffer|place)\d*")
PHYSICAL_PATTERN = re.compile(r"^(FILLER|TAP|ANTENNA|sram_diode|PHY|decap)")
UNNAMED_PATTERN = re.compile(r"^_\d+_$")


def unit_of(name):
    name = name.replace("\\", "")
    if CLOCK_PATTERN.match(name):
        return "clock tree buffers"
    if PHYSICAL_PATTERN.match(name):
        return "fill, taps and diodes"
    if name.startswith("scan_lockup"):
        return "scan lockup latch"
    parts = re.split(r"[./]", name)
    if len(parts) > 1:
        if parts[0] == "u_engine" and len(parts) > 2 and f"u_engine.{parts[1]}" in UNIT_NAMES:
            return UNIT_NAMES[f"u_engine.{parts[1]}"]
        if parts[0] in UNIT_NAMES:
            return UNIT_NAMES[parts[0]]
        return "top-level registers"
    if BUFFER_PATTERN.match(name):
        return "repair, hold and port buffers"
    if UNNAMED_PATTERN.match(name):
        return None
    return "top-level registers"


def read_netlist(path):
    """Instance -> list of (pin, net), from a flat structural Verilog netlist."""
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        name = match.group(2).replace("\\", "")
        pins = re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3))
        instances[name] = [(pin, net.strip().replace("\\", "")) for pin, net in pins]
    return instances


OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def assign_unnamed(units, netlist):
    loads = collections.defaultdict(list)
    drives = {}
    for inst, pins in netlist.items():
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                drives.setdefault(inst, []).append(net)
            else:
                loads[net].append(inst)
    resolved = {}
    for inst in [i for i, u in units.items() if u is None]:
        frontier = [inst]
        seen = {inst}
        found = collections.Counter()
        for _ in range(12):
            following = []
            for cell in frontier:
                for net in drives.get(cell, []):
                    for load in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        unit = units.get(load)
                        if unit is None or unit in ("repair, hold and port buffers", "clock tree buffers"):
                            following.append(load)
                        else:
                            found[unit] += 1
            if found:
                break
            frontier = following
        resolved[inst] = found.most_common(1)[0][0] if found else "unattributed logic"
    units.update(resolved)


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"{sys.argv[1]} is no per-instance power table")
    units = {row["instance"].replace("\\", ""): unit_of(row["instance"]) for row in rows}
    netlist = read_netlist(sys.argv[2])
    if not netlist:
        sys.exit(f"{sys.argv[2]} holds no cell")
    assign_unnamed(units, netlist)

    total = collections.Counter()
    cells = collections.Counter()
    flops = collections.Counter()
    for row in rows:
        unit = units[row["instance"].replace("\\", "")]
        total[unit] += float(row["total_w"])
        if not row["cell"].startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
            cells[unit] += 1
        if re.match(r"sg13g2_s?dfr", row["cell"]):
            flops[unit] += 1
    summed = sum(total.values())
    print(f"{'unit':48s} {'mW':>8s} {'cells':>7s} {'flops':>6s}")
    for unit, watts in total.most_common():
        print(f"{unit:48s} {watts * 1e3:8.3f} {cells[unit]:7d} {flops[unit]:6d}")
    print(f"{'sum':48s} {summed * 1e3:8.3f}")
    if len(sys.argv) > 3:
        figures = json.load(open(sys.argv[3]))["figures"]
        print()
        for group in ("clock", "sequential", "combinational", "macro", "leakage", "internal", "switching"):
            key = f"{group}_power_mw"
            if key not in figures:
                sys.exit(f"{sys.argv[3]} has no figure {key}")
            print(f"{group:48s} {figures[key]:8.3f}")
        print(f"{'total':48s} {figures['power_mw']:8.3f}")
        if abs(figures["power_mw"] - summed * 1e3) > 0.01:
            sys.exit(f"the table sums to {summed * 1e3:.3f} mW, the report gives {figures['power_mw']:.3f} mW")


if __name__ == "__main__":
    main()
