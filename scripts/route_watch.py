"""Stops a detailed route that is not converging.

    python3 scripts/route_watch.py LOG PID ITERATION LIMIT

Reads the router's log LOG while the stage runs (as process PID, with its child processes) and, once the router
has counted the violations left after its iteration numbered ITERATION (the router counts from 0th, so 3 is the
fourth iteration), ends the stage if that count is above LIMIT: it ends PID's child processes and PID, by their
ids, and writes the reason to LOG.stopped. Only the first route of the log is watched (antenna repairs route
again). Exits 0 when the route passes the point or the stage ends first, 1 when it stopped the stage.
"""

import os
import re
import signal
import sys
import time

ORDINAL = {1: "st", 2: "nd", 3: "rd"}


def ordinal(number):
    suffix = "th" if 10 <= number % 100 <= 20 else ORDINAL.get(number % 10, "th")
    return f"{number}{suffix}"


def children(pid):
    found = []
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        if int(fields[1]) == pid:
            found.append(int(entry))
    return found


def alive(pid):
    try:
        os.kill(pid, 0)
    except OSError:
        return False
    return True


if len(sys.argv) != 5:
    sys.exit("usage: route_watch.py LOG PID ITERATION LIMIT")
log, pid, iteration, limit = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), int(sys.argv[4])
start = f"Start {ordinal(iteration)} optimization iteration."
while alive(pid):
    time.sleep(20)
    try:
        text = open(log, errors="replace").read()
    except OSError:
        continue
    at = text.find(start)
    if at < 0:
        continue
    match = re.search(r"Number of violations = (\d+)\.", text[at:])
    if not match:
        continue
    count = int(match.group(1))
    if count <= limit:
        print(f"route_watch: {count} violations after iteration {ordinal(iteration)}, within {limit}")
        sys.exit(0)
    reason = (f"route_watch: {count} violations after the router's {ordinal(iteration)} iteration, above {limit}: "
              f"the route is stopped")
    with open(log + ".stopped", "w") as handle:
        handle.write(reason + "\n")
    print(reason)
    for child in children(pid):
        for grandchild in children(child):
            os.kill(grandchild, signal.SIGTERM)
        os.kill(child, signal.SIGTERM)
    os.kill(pid, signal.SIGTERM)
    sys.exit(1)
sys.exit(0)
