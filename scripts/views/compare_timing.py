import sys
from pathlib import Path

# TOLERANCE
# The models carry the derated flat timing of each arc, so the model and the flat block differ only by the
# model's interpolation between its load points (1 and 23.4 fF around the 20 fF load) and by its setup and hold
# values, which are taken at one input slew. On the release 1.1 layout they agree to 6.0 ps at the slow corner and
# 2.5 ps at the fast one. The faults met while writing the models were far larger: models without the derates
# were off by up to 0.25 ns at the slow corner, the max library in place of the min library by 0.49 ns of output
# hold, the typical model in place of the slow one by 2.4 ns, and a model written after a timing update (with
# 20 fF too much on every output) by 0.1 ns.
TOLERANCE = 0.010
CORNERS = ("slow", "fast")
CLASSES = {
    ("input", "max"): "input setup",
    ("input", "min"): "input hold",
    ("output", "max"): "output setup",
    ("output", "min"): "output hold",
}
LEAST_COMPARED = 500


def read(path):
    """{(port, side, edge, launch, capture): (direction, slack, arrival)} from a port timing file."""
    if not path.is_file():
        sys.exit(f"VIEWS TIMING FAIL: {path} is missing")
    table = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 8:
            sys.exit(f"VIEWS TIMING FAIL: {path}:{number} is not a port timing line: {line}")
        port, direction, side, edge, launch, capture, slack, arrival = fields
        table[(port, side, edge, launch, capture)] = (direction, float(slack), float(arrival))
    if not table:
        sys.exit(f"VIEWS TIMING FAIL: {path} holds no port timing")
    return table


folder = Path(sys.argv[1])
failures = []
for corner in CORNERS:
    flat = read(folder / f"flat_{corner}.txt")
    model = read(folder / f"model_{corner}.txt")

    compared = {name: [] for name in CLASSES.values()}
    crossings = {}
    one_sided = []
    for key in sorted(set(flat) | set(model)):
        port, side, edge, launch, capture = key

        # Crossings and the asynchronous core_rst_n are bounded with -ignore_clock_latency, which a model arc
        # cannot express, since its check value holds the insertion delay. The bound on the assertion of
        # core_rst_n ends at reset pins without a check, and so is timed only flat.
        if launch == "-" or launch != capture:
            if key in flat and key in model:
                difference = model[key][1] - flat[key][1]
                crossings[port] = max(difference, crossings.get(port, difference))
            else:
                one_sided.append((f"{port} {side} {edge}", "flat" if key in flat else "in the model"))
            continue

        if key not in flat or key not in model:
            where = "flat timing" if key in flat else "the model"
            failures.append(f"{corner}: {port} {side} {edge} from {launch} to {capture} is timed only in {where}")
            continue
        direction, flat_slack, flat_arrival = flat[key]
        difference = model[key][1] - flat_slack

        name = CLASSES[(direction, side)]
        compared[name].append((abs(difference), difference, f"{port} {edge}", flat_slack, model[key][1],
                               flat_arrival, model[key][2]))
        if abs(difference) > TOLERANCE:
            failures.append(f"{corner}: {name} of {port} ({edge}) from {launch}, slack {flat_slack:.4f} ns flat and "
                            f"{model[key][1]:.4f} ns in the model, {difference * 1000:+.1f} ps")

    total = sum(len(rows) for rows in compared.values())
    if total < LEAST_COMPARED:
        failures.append(f"{corner}: only {total} port checks were compared")
    for name, rows in compared.items():
        if not rows:
            failures.append(f"{corner}: no {name} checks were compared")
            continue
        largest = max(rows)
        print(f"{corner} {name}: {len(rows)} checks, worst slack {min(row[3] for row in rows):.3f} ns flat and "
              f"{min(row[4] for row in rows):.3f} ns in the model, largest difference {largest[1] * 1000:+.1f} ps "
              f"({largest[2]})")
    late = max(compared["output setup"], key=lambda row: row[5], default=None)
    early = min(compared["output hold"], key=lambda row: row[5], default=None)
    if late and early:
        print(f"{corner} clock-to-output: latest {late[5]:.3f} ns flat and {late[6]:.3f} ns in the model ({late[2]}), "
              f"earliest {early[5]:.3f} ns flat and {early[6]:.3f} ns in the model ({early[2]})")
    for port, difference in sorted(crossings.items()):
        print(f"{corner}: not compared: {port} under set_max_delay -ignore_clock_latency, the model reads "
              f"{difference:+.3f} ns against it")
    for path, where in one_sided:
        print(f"{corner}: not compared: {path} under set_max_delay -ignore_clock_latency, timed only {where}")

print(f"tolerance {TOLERANCE * 1000:.0f} ps on every slack")
for failure in failures:
    print("FAIL", failure)
if failures:
    print(f"VIEWS TIMING FAIL: {len(failures)} differences")
    sys.exit(1)
print("VIEWS TIMING PASS")
