"""The ten worst setup endpoints of a detailed route against the global route's estimate of the same endpoints.

    python3 scripts/route_correlation.py ROUTED_ENDPOINTS GLOBAL_ENDPOINTS [COUNT]

Both files are setup_endpoints.txt of scripts/path_classes.tcl: the routed one from the routed database with its
extraction, the global one from the global-route database with CHECK_ESTIMATE=global_routing and a margin wide
enough to list every routed endpoint. Prints each endpoint's slack in both and the move, and flags a move above
0.15 ns. Exits 1 if a file can't be read, lists no endpoint, or the global file misses one of the routed endpoints.
"""

import re
import sys


def fail(message):
    sys.exit(f"ROUTE CORRELATION FAIL: {message}")


def endpoints(path):
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    for line in lines[1:]:
        match = re.match(r"\s*(-?\d+\.\d+)\s+.*?\s(\S+/\S+)\s+\S+$", line)
        if match:
            found.setdefault(match[2], float(match[1]))
    if not found:
        fail(f"{path} lists no endpoint")
    return found


if len(sys.argv) not in (3, 4):
    fail("usage: route_correlation.py ROUTED_ENDPOINTS GLOBAL_ENDPOINTS [COUNT]")
routed, estimated = endpoints(sys.argv[1]), endpoints(sys.argv[2])
count = int(sys.argv[3]) if len(sys.argv) == 4 else 10
worst = sorted(routed.items(), key=lambda item: item[1])[:count]
missing = [name for name, _ in worst if name not in estimated]
if missing:
    fail(f"the global route's list misses {', '.join(missing)}: widen its CHECK_MARGIN")
print(f"{'endpoint':72s} {'routed':>8s} {'global':>8s} {'move':>8s}")
for name, slack in worst:
    move = slack - estimated[name]
    flag = "  above 0.15 ns" if abs(move) > 0.15 else ""
    print(f"{name:72s} {slack:+8.3f} {estimated[name]:+8.3f} {move:+8.3f}{flag}")
