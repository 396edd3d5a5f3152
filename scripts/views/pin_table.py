#!/usr/bin/env python3
"""Writes the south-edge pin table of the integration notes from the pin list of scripts/pin_order.tcl.

    openroad -no_init -exit scripts/pin_order.tcl > pins.txt     (DB=... names the database)
    python3 scripts/views/pin_table.py pins.txt "TITLE PREFIX" > table.rst

The pins are listed west to east; a run of consecutive bits of one bus becomes one row with the x of its first
and last pin. Every pin must be on the south edge, on one layer and at one y, or the script fails. The table is
what make check-views-lef reads back (scripts/views/check_lef.tcl)."""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_table.py PIN_LIST TITLE_PREFIX")
    pins = []
    for line in open(sys.argv[1]):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            sys.exit(f"pin_table.py: unparsed line: {line.rstrip()}")
        name, edge, layer, x, y = fields
        if edge != "south":
            sys.exit(f"pin_table.py: {name} is not on the south edge")
        pins.append((name, layer, float(x), float(y)))
    if not pins:
        sys.exit("pin_table.py: no pins")
    layers = {p[1] for p in pins}
    ys = {p[3] for p in pins}
    if len(layers) != 1 or len(ys) != 1:
        sys.exit(f"pin_table.py: pins on layers {sorted(layers)} at y {sorted(ys)}")
    rows = []
    for name, _, x, _ in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match and rows and rows[-1][0] == match.group(1) and rows[-1][2] + 1 == int(match.group(2)):
            rows[-1][2] = int(match.group(2))
            rows[-1][4] = x
        elif match:
            rows.append([match.group(1), int(match.group(2)), int(match.group(2)), x, x])
        else:
            rows.append([name, None, None, x, x])
    out = [f".. list-table:: {sys.argv[2]}, west to east ({layers.pop()}, pin centres at y = {ys.pop():.1f} um)",
           "   :header-rows: 1", "",
           "   * - pins", "     - x of the first and last pin (um)"]
    for bus, first, last, x_first, x_last in rows:
        if first is None:
            out += [f"   * - {bus}", f"     - {x_first:.3f}"]
        else:
            out += [f"   * - {bus}[{first}] to {bus}[{last}]", f"     - {x_first:.3f} to {x_last:.3f}"]
    print("\n".join(out))


if __name__ == "__main__":
    main()
