#!/usr/bin/env python3
import argparse
import json
import re
import statistics
import sys
from trellis_db import database_file

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA381"
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")
BEL = re.compile(r"X(\d+)/Y(\d+)/")
LOCATE = re.compile(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;')

# Pins of each unit, by port name. Units without pins are placed by their
# neighbours alone.
UNIT_PINS = {
    "mac0": r"phy0_", "mac1": r"phy1_", "mac2": r"phy2_", "mac3": r"phy3_",
    "parser": r"phy0_", "du_port[1]": r"phy1_", "du_port[2]": r"phy2_", "du_port[3]": r"phy3_",
    "memory": r"sdram_", "host": r"qspi_|irq_n$", "resets": r"reset_n$", "clocks": r"clk_25m$",
}
DETAIL = ("bearers", "sessions", "builder", "memory", "du_port[1]", "du_port[2]", "du_port[3]")
RAM_UNITS = ("bearers", "sessions")



def load_pins(lpf_path):
    with open(database_file(DEVICE, "iodb.json", caller="unit_placement")) as handle:
        database = json.load(handle)
    balls = database["packages"][PACKAGE]
    banks = {(m["col"], m["row"], m["pio"]): m["bank"] for m in database["pio_metadata"]}
    pins = {}
    with open(lpf_path) as handle:
        for line in handle:
            match = LOCATE.search(line)
            if not match:
                continue
            port, ball = match.groups()
            if ball not in balls:
                sys.exit(f"unit_placement: ball {ball} of {port} is not in the {PACKAGE} package")
            place = balls[ball]
            pins[port] = (place["col"], place["row"], banks[(place["col"], place["row"], place["pio"])], place["pio"])
    if not pins:
        sys.exit(f"unit_placement: no LOCATE lines in {lpf_path}")
    return pins


def hierarchy(name, depth):
    parts = name.lstrip("\\").split(".")
    if name.startswith("$") or len(parts) < 2:
        return None
    return ".".join(parts[:min(depth, len(parts) - 1)])


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def place_summary(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return {
        "cells": len(points),
        "centroid": (statistics.fmean(xs), statistics.fmean(ys)),
        "core": (percentile(xs, 0.1), percentile(xs, 0.9), percentile(ys, 0.1), percentile(ys, 0.9)),
        "extent": (min(xs), max(xs), min(ys), max(ys)),
    }


def box(values):
    return f"{values[0]}-{values[1]} / {values[2]}-{values[3]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="nextpnr --write JSON of the full image")
    parser.add_argument("--lpf", default="constraints/hirta.lpf")
    parser.add_argument("--title", help="heading of the report (default: the routed file)")
    parser.add_argument("--out")
    args = parser.parse_args()

    pins = load_pins(args.lpf)
    with open(args.routed) as handle:
        design = json.load(handle)
    module = next(iter(design["modules"].values()))
    cells = module["cells"]
    port_of_bit = {}
    for port, info in module["ports"].items():
        bits = info["bits"]
        for index, bit in enumerate(bits):
            port_of_bit[bit] = port if len(bits) == 1 else f"{port}[{index}]"

    # PLACED CELLS
    faults = []
    logic = []
    rams = []
    checked = 0
    for name, cell in cells.items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            faults.append(f"cell {name} is not placed")
            continue
        x, y = int(match.group(1)), int(match.group(2))
        if cell["type"] == "TRELLIS_IO":
            port = port_of_bit.get((cell["connections"].get("B") or [None])[0])
            if port not in pins:
                faults.append(f"I/O cell {name} has no LPF pin")
            elif cell["attributes"]["NEXTPNR_BEL"] != "X{}/Y{}/PIO{}".format(pins[port][0], pins[port][1], pins[port][3]):
                faults.append(f"{port} placed at {cell['attributes']['NEXTPNR_BEL']}, not on its ball")
            else:
                checked += 1
        if cell["type"] in LOGIC_TYPES:
            logic.append((name, x, y))
        if cell["type"] == "DP16KD":
            rams.append((name, x, y))
    if not logic:
        faults.append("no placed logic cells")
    if checked != len(pins):
        faults.append(f"{checked} of {len(pins)} LPF pins found on their balls")

    lines = [f"## {args.title or args.routed}", "",
             f"{checked} of {len(pins)} I/O cells sit on the balls of their LPF lines.", ""]

    # BANKS
    lines += ["| Bank | Pins | Pin centroid (x, y) | Extent x / y |", "|---|---|---|---|"]
    for bank in sorted({pin[2] for pin in pins.values()}):
        own = [pin for pin in pins.values() if pin[2] == bank]
        xs = [pin[0] for pin in own]
        ys = [pin[1] for pin in own]
        lines.append(f"| {bank} | {len(own)} | {statistics.fmean(xs):.0f}, {statistics.fmean(ys):.0f} | "
                     f"{min(xs)}-{max(xs)} / {min(ys)}-{max(ys)} |")
    lines.append("")

    # UNITS AGAINST THEIR PINS
    units = {}
    for name, x, y in logic:
        unit = hierarchy(name, 1)
        if unit:
            units.setdefault(unit, []).append((x, y))
    missing = [unit for unit in UNIT_PINS if unit not in units and unit != "clocks"]
    faults += [f"unit {unit} has no placed cells" for unit in missing]
    lines += ["| Unit | Cells | Centroid (x, y) | 80% box x / y | Extent x / y | Pins (banks) | Pin centroid | Distance (tiles) |",
              "|---|---|---|---|---|---|---|---|"]
    for unit, points in sorted(units.items(), key=lambda item: -len(item[1])):
        if len(points) < 20:
            continue
        summary = place_summary(points)
        cx, cy = summary["centroid"]
        pin_text, pin_centre, distance = "", "", ""
        if unit in UNIT_PINS:
            own = [pin for port, pin in pins.items() if re.match(UNIT_PINS[unit], port)]
            if not own:
                faults.append(f"no LPF pin matches {UNIT_PINS[unit]} for {unit}")
            else:
                px = statistics.fmean(p[0] for p in own)
                py = statistics.fmean(p[1] for p in own)
                bank_list = ", ".join(str(b) for b in sorted({p[2] for p in own}))
                pin_text = f"{len(own)} ({bank_list})"
                pin_centre = f"{px:.0f}, {py:.0f}"
                distance = f"{abs(cx - px) + abs(cy - py):.0f}"
        lines.append(f"| `{unit}` | {summary['cells']} | {cx:.0f}, {cy:.0f} | {box(summary['core'])} | "
                     f"{box(summary['extent'])} | {pin_text} | {pin_centre} | {distance} |")
    lines.append("")

    # INSTANCES OF THE LARGE UNITS
    parts = {}
    for name, x, y in logic:
        unit = hierarchy(name, 1)
        if unit in DETAIL:
            parts.setdefault(hierarchy(name, 2), []).append((x, y))
    lines += ["| Instance | Cells | Centroid (x, y) | 80% box x / y | Extent x / y |", "|---|---|---|---|---|"]
    for part, points in sorted(parts.items()):
        if len(points) < 20:
            continue
        summary = place_summary(points)
        cx, cy = summary["centroid"]
        lines.append(f"| `{part}` | {summary['cells']} | {cx:.0f}, {cy:.0f} | {box(summary['core'])} | {box(summary['extent'])} |")
    lines.append("")

    # BLOCK RAM SITES
    rows = {}
    for name, x, y in rams:
        rows.setdefault(y, []).append((x, hierarchy(name, 1)))
    lines += ["| EBR row (y) | Used | " + " | ".join(f"`{u}`" for u in RAM_UNITS) + " | Others |",
              "|---|---|" + "---|" * len(RAM_UNITS) + "---|"]
    for y in sorted(rows):
        counts = [sum(1 for _, u in rows[y] if u == unit) for unit in RAM_UNITS]
        lines.append(f"| {y} | {len(rows[y])} | " + " | ".join(str(c) for c in counts) + f" | {len(rows[y]) - sum(counts)} |")
    lines.append("")

    groups = {}
    for name, x, y in rams:
        if hierarchy(name, 1) in RAM_UNITS:
            group = re.sub(r"(\.\d+)+$", "", name.lstrip("\\"))
            groups.setdefault(group, []).append((x, y))
    for unit in RAM_UNITS:
        if not any(group.startswith(unit + ".") for group in groups):
            faults.append(f"no block RAM of {unit} found")
    lines += ["| RAM | EBRs | Sites (row y: columns x) |", "|---|---|---|"]
    for group, sites in sorted(groups.items()):
        by_row = {}
        for x, y in sites:
            by_row.setdefault(y, []).append(x)
        text = "; ".join(f"{y}: " + ", ".join(str(x) for x in sorted(xs)) for y, xs in sorted(by_row.items()))
        lines.append(f"| `{group}` | {len(sites)} | {text} |")
    lines.append("")
    for unit in RAM_UNITS:
        sites = [site for group, s in groups.items() if group.startswith(unit + ".") for site in s]
        if sites:
            xs = [x for x, _ in sites]
            lines.append(f"- `{unit}`: {len(sites)} EBRs in rows {', '.join(str(y) for y in sorted({y for _, y in sites}))}, "
                         f"columns {min(xs)} to {max(xs)}, centroid x {statistics.fmean(xs):.0f}")
    lines.append("")

    text = "\n".join(lines)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    for fault in faults[:20]:
        print("FAIL: " + fault)
    if len(faults) > 20:
        print(f"FAIL: {len(faults) - 20} more")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
