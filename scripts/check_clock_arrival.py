#!/usr/bin/env python3
"""Mean clock arrival of a signed-off layout against the grade's aim.

Reads the figures that a whole sign-off run wrote to its report.json, the
mean arrival of core_clk and of cfg_clk at the registers in the func mode
at one corner, and fails when core_clk's is later than the aim or the two
lie further apart than the gap allowed. Every figure at the other corners
is printed beside them. A missing report, figure or an unreadable value
fails the check.
"""

import argparse
import json
import re
import sys

FIGURE = re.compile(r"^clock_arrival_(core_clk|cfg_clk)_func_([A-Za-z0-9_]+)_ns$")


def read_figures(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise ValueError(f"{path} has no figures")
    arrivals = {}
    for name, value in figures.items():
        match = FIGURE.match(name)
        if match:
            arrivals[(match.group(1), match.group(2))] = float(value)
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of a whole sign-off run")
    parser.add_argument("--corner", default="ss_100C_1v60", help="corner of the aim")
    parser.add_argument("--aim-ns", type=float, required=True, help="latest mean core_clk arrival allowed")
    parser.add_argument("--gap-ns", type=float, required=True, help="largest gap allowed between the clocks' means")
    args = parser.parse_args()

    try:
        arrivals = read_figures(args.report)
    except (OSError, ValueError, TypeError) as error:
        print(f"clock arrival: FAIL, {error}")
        return 1
    for key in sorted(arrivals, key=lambda key: (key[1], key[0])):
        print(f"clock arrival: {key[0]} at {key[1]}: {arrivals[key]:.3f} ns")
    core = arrivals.get(("core_clk", args.corner))
    cfg = arrivals.get(("cfg_clk", args.corner))
    if core is None or cfg is None:
        print(f"clock arrival: FAIL, the report gives no mean arrival of both clocks at {args.corner}")
        return 1
    gap = abs(core - cfg)
    failed = []
    if core > args.aim_ns:
        failed.append(f"core_clk {core:.3f} ns is later than {args.aim_ns:.3f} ns")
    if gap > args.gap_ns:
        failed.append(f"cfg_clk lies {1000 * gap:.0f} ps from core_clk, more than {1000 * args.gap_ns:.0f} ps")
    verdict = "FAIL, " + "; ".join(failed) if failed else "pass"
    print(f"clock arrival at {args.corner}: core_clk {core:.3f} ns (aim {args.aim_ns:.3f}), "
          f"cfg_clk {cfg:.3f} ns ({1000 * gap:.0f} ps apart, at most {1000 * args.gap_ns:.0f}): {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
