#!/usr/bin/env python3
"""Scale every capacitance of a SPEF file by one factor, for the max-RC and min-RC corners."""

import sys


def scale(source, target, factor):
    section = None
    nets = 0
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            fields = line.split()
            if not fields:
                out.write(line)
                continue
            keyword = fields[0]
            if keyword == "*D_NET":
                if len(fields) != 3:
                    raise ValueError(f"unparsed line: {line.rstrip()}")
                nets += 1
                out.write(f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n")
                section = None
                continue
            if keyword.startswith("*"):
                section = keyword
                out.write(line)
                continue
            if section == "*CAP":
                if len(fields) not in (3, 4):
                    raise ValueError(f"unparsed capacitance line: {line.rstrip()}")
                value = float(fields[-1]) * factor
                out.write(" ".join(fields[:-1]) + f" {value:.6g}\n")
                continue
            out.write(line)
    if nets == 0:
        raise ValueError(f"no *D_NET in {source}")
    return nets


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: scale_spef.py SOURCE TARGET FACTOR")
    count = scale(sys.argv[1], sys.argv[2], float(sys.argv[3]))
    print(f"scaled {count} nets of {sys.argv[1]} by {sys.argv[3]}")
