#!/usr/bin/env python3
"""Largest switched load of each clock cell by the cut count on its output."""

import argparse
import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "scripts"))
sys.path.insert(0, os.path.join(HERE, "..", "layout2"))
import check_em  # noqa: E402
import em_budget  # noqa: E402

BUDGET = 0.8
ARRAY_SHARE = 1.25
CELLS = ([f"sky130_fd_sc_hd__{kind}_{drive}" for kind in ("clkbuf", "clkinv") for drive in (1, 2, 4, 8, 16)]
         + [f"sky130_fd_sc_hd__sdlclkp_{drive}" for drive in (1, 2, 4)])

# Cut and enclosure rules of the generated vias (ct.1, ct.2, ct.4, via.1a,
# via.2, via.4a, via.5a) and met1 spacing to the rails (m1.2)
MCON_CUT, MCON_PITCH, MCON_MET1_END = 0.17, 0.36, 0.06
VIA_CUT, VIA_PITCH, VIA_MET1_END, VIA_MET1_SIDE = 0.15, 0.32, 0.085, 0.055
MET1_SPACING = 0.14

# The router's via lands in a window of the bar, its met1 at its spacing
# from the blocked rest of the bar. The inputs keep clear of all that a
# row of three through that via can cover, two pitches either way, and of
# a band across the bar wide enough for both vias' met1 and their spacing.
WINDOW = 0.8
VIA_MET1_HALF = MCON_CUT / 2 + MCON_MET1_END
ROW_REACH = 2 * MCON_PITCH + VIA_MET1_HALF - (MET1_SPACING + VIA_MET1_HALF)
INPUT_CLEAR = 0.45

# The clock rule's met1 and met2 width, and the single via2 and via3 cuts
# that the router puts on a driver's way up to met3 and met4
RULE_WIDTH = 0.17


def read_pins(path):
    """Pin rectangles of each cell in the LEF: {cell: {"shapes": [(("pin", name), layer, box)]}}."""
    cells = {}
    cell = pin = layer = None
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2:
            cell = {"shapes": []}
            cells[words[1]] = cell
        elif cell is not None and words[0] == "PIN" and len(words) == 2:
            pin, layer = words[1], None
        elif pin is not None and words[0] == "END" and words[1:] == [pin]:
            pin = None
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and layer is not None and words[0] == "RECT":
            cell["shapes"].append((("pin", pin), layer, tuple(float(word) for word in words[1:5])))
    return cells


def row_of_cuts(length, cut, pitch):
    return max(0, int(math.floor((length - cut) / pitch + 1e-9)) + 1) if length >= cut else 0


def output_capacity(cell):
    """Most mcons in one row on the output's li1, and the via cuts above them.

    The row lies along the longest li1 bar of the pin. The met1 over it
    takes the mcons' end enclosure beyond the row, must keep its spacing
    from the met1 rails, and carries one row of via cuts."""
    outputs = [(pin, box) for (kind, pin), layer, box in cell["shapes"]
               if kind == "pin" and layer == "li1" and pin in ("X", "Y", "GCLK")]
    rails = [box for (kind, pin), layer, box in cell["shapes"]
             if kind == "pin" and layer == "met1" and pin in ("VPWR", "VGND")]
    best = (0, 0, None, None)
    for pin, box in outputs:
        width, height = box[2] - box[0], box[3] - box[1]
        for length, across, horizontal in ((width, height, True), (height, width, False)):
            if across < MCON_CUT - 1e-9:
                continue
            mcons = row_of_cuts(length, MCON_CUT, MCON_PITCH)
            extent = (mcons - 1) * MCON_PITCH + MCON_CUT + 2 * MCON_MET1_END
            if horizontal:
                middle = (box[1] + box[3]) / 2
                half = max(VIA_CUT / 2 + VIA_MET1_SIDE, MCON_CUT / 2 + 0.03)
                clear = all(middle - half - rail[3] >= MET1_SPACING - 1e-9 or rail[1] - middle - half >=
                            MET1_SPACING - 1e-9 for rail in rails)
                room = extent
            else:
                middle = (box[1] + box[3]) / 2
                lowest = max((rail[3] for rail in rails if rail[3] <= middle), default=-1e9) + MET1_SPACING
                highest = min((rail[1] for rail in rails if rail[1] >= middle), default=1e9) - MET1_SPACING
                clear = True
                room = min(middle + extent / 2, highest) - max(middle - extent / 2, lowest)
            vias = row_of_cuts(room - 2 * VIA_MET1_END, VIA_CUT, VIA_PITCH) if clear else 0
            if (mcons, vias) > best[:2]:
                best = (mcons, vias, pin, box)
    return best


def rect_gap(a, b):
    dx = max(0.0, a[0] - b[2], b[0] - a[2])
    dy = max(0.0, a[1] - b[3], b[1] - a[3])
    return math.hypot(dx, dy)


def access_window(cell, bar):
    """The stretch of the bar left open to the router, and the input parts to block."""
    inputs = [box for (kind, pin), layer, box in cell["shapes"]
              if kind == "pin" and layer == "li1" and pin not in ("X", "Y", "GCLK", "VPWR", "VGND", "VPB", "VNB")]
    horizontal = bar[2] - bar[0] >= bar[3] - bar[1]
    start, end = (bar[0], bar[2]) if horizontal else (bar[1], bar[3])
    length = min(WINDOW, end - start)
    best = None
    steps = max(0, int(math.floor((end - start - length) / 0.01 + 1e-6)))
    for step in range(steps + 2):
        low = min(start + step * 0.01, end - length)
        window = (low, bar[1], low + length, bar[3]) if horizontal else (bar[0], low, bar[2], low + length)
        score = min((rect_gap(window, box) for box in inputs), default=1e9)
        if best is None or score > best[0] + 1e-9:
            best = (score, window)
    window = best[1]
    if horizontal:
        zone = (window[0] - ROW_REACH, window[1] - INPUT_CLEAR, window[2] + ROW_REACH, window[3] + INPUT_CLEAR)
    else:
        zone = (window[0] - INPUT_CLEAR, window[1] - ROW_REACH, window[2] + INPUT_CLEAR, window[3] + ROW_REACH)
    blocks = []
    for box in inputs:
        part = (max(box[0], zone[0]), max(box[1], zone[1]), min(box[2], zone[2]), min(box[3], zone[3]))
        if part[2] > part[0] and part[3] > part[1]:
            blocks.append(part)
    return window, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--liberty", required=True, help="fast corner Liberty")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period-ns", default="12.0", help="core_clk's period")
    args = parser.parse_args()
    clock_rate = 2 / float(f"{args.period_ns}e-9")

    layers, order, _ = check_em.read_tech_lef(args.tech_lef)
    limits = check_em.limits_at_100c(layers, order)
    mcon, via = limits["mcon"]["ac"], limits["via"]["ac"]
    stack = min(limits["via2"]["ac"], limits["via3"]["ac"], limits["met1"]["ac"] * RULE_WIDTH,
                limits["met2"]["ac"] * RULE_WIDTH)
    cells = read_pins(args.cell_lef)
    tables = check_em.read_transitions(args.liberty, set(CELLS))

    def current(cuts):
        share = 1.0 if cuts == 1 else ARRAY_SHARE / cuts
        return BUDGET * min(mcon, via) / share

    def load(table, milliamps):
        return em_budget.largest_load(table, clock_rate, milliamps)

    with open(args.out, "w") as stream:
        stream.write(f"# Generated by layout21/cut_budget.py from {os.path.basename(args.liberty)} and the kit's "
                     f"LEF: largest switched load in fF at {BUDGET:.0%} of the cuts' limits, core_clk's full rate, "
                     f"sharpest input edge; via2, via3 and the {RULE_WIDTH} um met1 and met2 of the clock rule "
                     f"cap every driver at {BUDGET * stack:.3f} mA\n")
        stream.write("cell\tpin\tmcons\tvias\tload_1\tload_2\tload_3\tload_stack\tcuts\tload\tslew_ps\tbar"
                     "\twindow\tinput_blocks\n")
        for cell in CELLS:
            mcons, vias, pin, bar = output_capacity(cells[cell])
            window, blocks = access_window(cells[cell], bar)
            table = tables[(cell, pin)]
            loads = [load(table, current(cuts)) * 1e3 for cuts in (1, 2, 3)]
            capped = load(table, BUDGET * stack) * 1e3
            cuts = min(3, mcons, vias)
            planned = min(loads[cuts - 1], capped)
            edge = check_em.fastest_transition(table, min(i[0] for i, _, _ in table), planned / 1e3) * 1e3
            stream.write(f"{cell}\t{pin}\t{mcons}\t{vias}\t" + "\t".join(f"{value:.1f}" for value in loads)
                         + f"\t{capped:.1f}\t{cuts}\t{planned:.1f}\t{edge:.1f}\t"
                         + " ".join(f"{value:.3f}" for value in bar) + "\t"
                         + " ".join(f"{value:.3f}" for value in window) + "\t"
                         + ";".join(" ".join(f"{value:.3f}" for value in block) for block in blocks) + "\n")
    print(f"cut budget: mcon {mcon:.3f} mA, via {via:.3f} mA a cut, stack {stack:.3f} mA, "
          f"{BUDGET:.0%} kept; {len(CELLS)} cells")


if __name__ == "__main__":
    main()
