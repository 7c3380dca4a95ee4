#!/usr/bin/env python3
"""Port arcs of a hand-off timing view, for the integration notes.

usage: view_arcs.py [--load PF] LIB...

For each Liberty view: the clock to m_axis_tvalid delay, the worse of
rise and fall, at a sharp clock edge (the table's first transition) and
the given output load (default 0.02 pF, the constraints' load on the
m_axis ports), and the setup and hold times of s_axis_tvalid at sharp
edges (the tables' first entries), the larger of rise and fall. Stops on
a view without these pins or tables.
"""

import argparse
import re
import sys


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        found[match.group(1)] = {key: [float(value) for value in values.split(",")]
                                 for key, values in re.findall(r'index_(\d)\("([^"]*)"\)', match.group(2))}
    return found


def pin_arcs(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise ValueError(f"no pin {pin}")
    end = text.find("\n    pin(", start + 5)
    block = text[start:end if end > 0 else None]
    arcs = []
    for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", block, re.S):
        body = timing.group(1)
        kind = re.search(r"timing_type : (\w+)", body).group(1)
        for table in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
            for match in re.finditer(table + r"\((\w+)\)\s*\{\s*values\((.*?)\);", body, re.S):
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(2))]
                arcs.append((kind, table, match.group(1), rows))
    if not arcs:
        raise ValueError(f"no timing tables on {pin}")
    return arcs


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    for k in range(len(points) - 1):
        if x <= points[k + 1] or k == len(points) - 2:
            return values[k] + (values[k + 1] - values[k]) * (x - points[k]) / (points[k + 1] - points[k])
    raise ValueError("empty table")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--load", type=float, default=0.02)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()
    for path in args.views:
        text = open(path).read()
        shapes = templates(text)
        delays = [interpolate(shapes[name]["2"], rows[0], args.load)
                  for _, table, name, rows in pin_arcs(text, "m_axis_tvalid") if table.startswith("cell")]
        checks = pin_arcs(text, "s_axis_tvalid")
        setup = [rows[0][0] for kind, table, _, rows in checks if kind.startswith("setup")]
        hold = [rows[0][0] for kind, table, _, rows in checks if kind.startswith("hold")]
        if not delays or not setup or not hold:
            raise ValueError(f"{path}: an arc is missing")
        print(f"{path}: clock to m_axis_tvalid {max(delays):.2f} ns at {args.load} pF, "
              f"s_axis_tvalid setup {max(setup):.2f} ns, hold {max(hold):.2f} ns")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"view_arcs: FAILED: {error}")
        sys.exit(1)
