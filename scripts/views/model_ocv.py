import re
import sys
from pathlib import Path

CONSTRAINTS = {"setup_rising": "setup", "hold_rising": "hold"}
CLOCK_TREE = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}
EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
TRANSITIONS = ("rise_transition", "fall_transition")


def fail(message):
    sys.exit(f"TIMING MODEL FAIL ({corner}): {message}")


def figure(key):
    if key not in figures:
        fail(f"no flat timing for the model's arc {' '.join(key)}")
    return figures[key]


def values(line):
    match = re.fullmatch(r'(\s*values\(")([^"]*)("\);)', line)
    if not match:
        fail(f"unexpected table line in {nominal_path}: {line.strip()}")
    return match[1], [float(value) for value in match[2].split(",")], match[3]


def timing_group(pin, block):
    """The group as it goes into the max library and into the min library."""
    text = "\n".join(block)
    kind = re.search(r"timing_type : (\w+);", text)
    related = re.search(r'related_pin : "([^"]+)";', text)
    if not kind or (kind[1] not in CLOCK_TREE and not related):
        fail(f"timing group of {pin} without a timing type or related pin:\n{text}")
    kind = kind[1]
    late, early = [], []
    table = None
    for line in block:
        opening = re.match(r"\s*(\w+)\((\w+)\) \{$", line)
        if opening:
            table = opening[1]
        if "values(" not in line:
            late.append(line)
            early.append(line)
            continue
        head, numbers, tail = values(line)
        if table in TRANSITIONS and kind == "rising_edge":
            late.append(line)
            early.append(line)
            continue
        if table not in EDGES:
            fail(f"{pin}: table {table} of a {kind} arc is not modelled")
        edge = EDGES[table]

        if kind in CONSTRAINTS:
            # Setup and hold values grow by the slack that the derates take from the flat block
            check = CONSTRAINTS[kind]
            nominal, derated = figure(("input", pin, related[1], check, edge))
            offsets.setdefault((related[1], check), []).append((numbers[0] + nominal, pin))
            shift = nominal - derated
            shifts.setdefault(check, []).append((shift, pin))
            numbers_late = numbers_early = [number + shift for number in numbers]
        elif kind == "rising_edge":
            # The late arc scales by the late derate. The early arc starts from the shortest path, which has the
            # same driver and so the same load dependence, and scales by the early derate.
            longest, longest_derated = figure(("output", pin, related[1], "max", edge))
            shortest, shortest_derated = figure(("output", pin, related[1], "min", edge))
            if not 0 < shortest <= longest:
                fail(f"{pin} {edge}: shortest clock-to-output {shortest} ns against a longest of {longest} ns")
            numbers_late = [number * longest_derated / longest for number in numbers]
            numbers_early = [(number - longest + shortest) * shortest_derated / shortest for number in numbers]
            if any(low > high for low, high in zip(numbers_early, numbers_late)):
                fail(f"{pin} {edge}: the early clock-to-output exceeds the late one")
            spreads.append((longest_derated - shortest_derated, pin))
        elif kind in CLOCK_TREE:
            clock = [key for key in figures if key[:2] == ("clock", pin) and key[3:] == (CLOCK_TREE[kind], edge)]
            if len(clock) != 1:
                fail(f"{pin}: {len(clock)} measured {kind} {edge} latencies")
            nominal, derated = figures[clock[0]]
            if abs(numbers[0] - nominal) > 0.0005:
                fail(f"{pin}: {kind} {edge} is {numbers[0]} ns in the model and {nominal} ns in flat timing")
            numbers_late = numbers_early = [derated]
        else:
            fail(f"{pin}: timing type {kind} is not modelled")
        late.append(head + ",".join(f"{number:.5f}" for number in numbers_late) + tail)
        early.append(head + ",".join(f"{number:.5f}" for number in numbers_early) + tail)
    return late, early


corner = sys.argv[1]
nominal_path, figures_path, max_path, min_path = map(Path, sys.argv[2:6])

# FIGURES
# kind pin clock side edge, then the flat figure without and with the derates
figures = {}
for number, line in enumerate(figures_path.read_text().splitlines(), 1):
    fields = line.split()
    if len(fields) != 7:
        fail(f"{figures_path}:{number} is not an arc figure: {line}")
    figures[tuple(fields[:5])] = (float(fields[5]), float(fields[6]))
if not figures:
    fail(f"{figures_path} holds no figures")

# MODEL
offsets, shifts, spreads = {}, {}, []
lines = nominal_path.read_text().splitlines()
late_lines, early_lines = [], []
pin = None
index = 0
while index < len(lines):
    line = lines[index]
    opening = re.match(r'\s*pin\("([^"]+)"\) \{$', line)
    if opening:
        pin = opening[1]
    if line.strip() == "timing() {":
        block, depth = [], 0
        while True:
            block.append(lines[index])
            depth += lines[index].count("{") - lines[index].count("}")
            index += 1
            if depth == 0:
                break
        late, early = timing_group(pin, block)
        late_lines += late
        early_lines += early
        continue
    late_lines.append(line)
    early_lines.append(line)
    index += 1

# CONSISTENCY
# A check value of the model plus the flat slack without derates must be the same for every input of one clock
# and check, or the flat timing is not the timing that the model was written from.
for (clock, check), pairs in offsets.items():
    low, high = min(pairs), max(pairs)
    if high[0] - low[0] > 0.001:
        fail(f"{check} against {clock}: the model and the flat block disagree by {(high[0] - low[0]) * 1000:.1f} ps "
             f"between {low[1]} and {high[1]}")

# LIBRARIES
for path, side, body in ((max_path, "max", late_lines), (min_path, "min", early_lines)):
    text = "\n".join(body) + "\n"
    text, count = re.subn(r"^library \((\w+)\) \{", rf"library (\1_{side}) {{", text, count=1, flags=re.M)
    if count != 1:
        fail(f"{nominal_path} has no library line")
    arcs = "latest" if side == "max" else "earliest"
    text, count = re.subn(r'^(\s*comment\s*:\s*)"";', rf'\1"dpd_top at {corner}, {side} library, OCV derates in every '
                          rf'arc, {arcs} clock-to-output";', text, count=1, flags=re.M)
    if count != 1:
        fail(f"{nominal_path} has no comment line")
    partial = path.with_suffix(".partial")
    partial.write_text(text)
    partial.replace(path)

for check in ("setup", "hold"):
    if check not in shifts:
        fail(f"the model has no {check} arcs")
    largest = max(shifts[check])
    print(f"{max_path.name}, {min_path.name}: {len(shifts[check])} {check} values, up to {largest[0] * 1000:+.1f} ps "
          f"({largest[1]})")
if not spreads:
    fail("the model has no clock-to-output arcs")
largest = max(spreads)
print(f"{max_path.name}, {min_path.name}: {len(spreads)} clock-to-output tables, the earliest up to "
      f"{largest[0] * 1000:.1f} ps below the latest at the SDC load ({largest[1]})")
