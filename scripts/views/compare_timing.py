import sys
from pathlib import Path

# TOLERANCE
# Without OCV the model and the flat block differ only by the model's interpolation between its load points
# (1 and 23.4 fF around the 20 fF load, under 2 ps) and by its setup and hold values, which are taken at one input
# slew. On the closure layout they agree to 6.6 ps at the slow corner and 3.0 ps at the fast one. The faults met
# while writing the models were far larger: the typical model in place of the slow one was off by 2.4 ns, and a
# model written after a timing update (with 20 fF too much on every output) by 0.1 ns.
TOLERANCE = 0.010
CORNERS = ("slow", "fast")
LEAST_COMPARED = 200


def read(path):
    """{(port, side, launch, capture): (direction, slack, arrival)} from a port timing file."""
    if not path.is_file():
        sys.exit(f"VIEWS TIMING FAIL: {path} is missing")
    table = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 7:
            sys.exit(f"VIEWS TIMING FAIL: {path}:{number} is not a port timing line: {line}")
        port, direction, side, launch, capture, slack, arrival = fields
        table[(port, side, launch, capture)] = (direction, float(slack), float(arrival))
    if not table:
        sys.exit(f"VIEWS TIMING FAIL: {path} holds no port timing")
    return table


def worst(rows):
    return min(rows, key=lambda row: row[0]) if rows else None


folder = Path(sys.argv[1])
failures = []
for corner in CORNERS:
    flat = read(folder / f"flat_{corner}_nominal.txt")
    model = read(folder / f"model_{corner}_nominal.txt")
    flat_ocv = read(folder / f"flat_{corner}_ocv.txt")
    model_ocv = read(folder / f"model_{corner}_ocv.txt")

    compared = []
    crossings = []
    output_hold = []
    for key in sorted(set(flat) | set(model)):
        port, side, launch, capture = key
        if key not in flat or key not in model:
            where = "flat timing" if key in flat else "the model"
            failures.append(f"{corner}: {port} {side} from {launch} to {capture} is timed only in {where}")
            continue
        direction, flat_slack, flat_arrival = flat[key]
        difference = model[key][1] - flat_slack

        # Crossings and the asynchronous core_rst_n are bounded with -ignore_clock_latency, which a model arc
        # cannot express, since its check value holds the insertion delay.
        if launch == "-" or launch != capture:
            crossings.append((difference, port, side))
            continue

        # The model has one clock-to-output arc for each output, taken from the longest path, so it cannot
        # show the shortest one for hold.
        if direction == "output" and side == "min":
            output_hold.append((flat_arrival, port, difference))
            continue

        compared.append((abs(difference), port, side, flat_slack, model[key][1]))
        if abs(difference) > TOLERANCE:
            failures.append(f"{corner}: {port} {side} slack {flat_slack:.4f} ns flat, {model[key][1]:.4f} ns in the "
                            f"model, {difference * 1000:+.1f} ps")

    if len(compared) < LEAST_COMPARED:
        failures.append(f"{corner}: only {len(compared)} port checks were compared")
    largest = max(compared) if compared else (0.0, "none", "", 0.0, 0.0)
    print(f"{corner}: {len(compared)} port checks compared without OCV, largest difference "
          f"{largest[0] * 1000:.1f} ps ({largest[1]} {largest[2]}), tolerance {TOLERANCE * 1000:.0f} ps")
    for port in sorted({row[1] for row in crossings}):
        difference = max(row[0] for row in crossings if row[1] == port)
        print(f"{corner}: not compared: {port} under set_max_delay -ignore_clock_latency, the model reads "
              f"{difference:+.3f} ns against it")
    shortest = worst(output_hold)
    if shortest:
        largest_gap = max(row[2] for row in output_hold)
        print(f"{corner}: not compared: {len(output_hold)} output hold checks; shortest flat clock-to-output "
              f"{shortest[0]:.3f} ns ({shortest[1]}), the model reads up to {largest_gap:.3f} ns more hold slack")

    # OCV LEFT OUT OF THE MODEL
    # With the chip's derates on the model instance, how much more slack the model shows than the flat block
    for label, direction, side in (("input setup", "input", "max"), ("input hold", "input", "min"),
                                   ("output setup", "output", "max")):
        gaps = [(model_ocv[key][1] - flat_ocv[key][1], key[0]) for key in flat_ocv
                if key in model_ocv and key[1] == side and flat_ocv[key][0] == direction and key[2] == key[3]]
        if not gaps:
            failures.append(f"{corner}: no {label} checks to measure the OCV gap")
            continue
        gap, port = max(gaps)
        print(f"{corner}: OCV inside the block, {label}: the derated model reads up to {gap * 1000:+.0f} ps "
              f"against the flat block ({port})")

for failure in failures:
    print("FAIL", failure)
if failures:
    print(f"VIEWS TIMING FAIL: {len(failures)} differences")
    sys.exit(1)
print("VIEWS TIMING PASS")
