#!/usr/bin/env python3
import argparse
import json
import os
import sys

CLOCKS = ("clk_pkt", "clk_125")
LOGIC = ("clk-to-q", "logic", "setup")


def clock_name(event):
    return event.split(" ", 1)[-1].replace("$glbnet$", "")


def instance(cell, depth=2):
    parts = cell.lstrip("\\").split(".")
    if cell.startswith("$") or len(parts) < 2:
        return None
    return ".".join(parts[:min(depth, len(parts) - 1)])


def short(cell, width=60):
    return cell if len(cell) <= width else cell[:width - 3] + "..."


def path_figures(path):
    total = sum(step["delay"] for step in path)
    logic = sum(step["delay"] for step in path if step["type"] in LOGIC)
    routing = sum(step["delay"] for step in path if step["type"] == "routing")
    unknown = [step["type"] for step in path if step["type"] not in LOGIC + ("routing",)]
    hops = [step for step in path if step["type"] == "routing" and step["delay"] > 0]
    span = sum(abs(h["from"]["loc"][0] - h["to"]["loc"][0]) + abs(h["from"]["loc"][1] - h["to"]["loc"][1]) for h in hops)
    longest = max(hops, key=lambda h: h["delay"]) if hops else None
    units = []
    last = None
    for step in path:
        unit = instance(step["to"]["cell"]) or last
        if unit and unit != last:
            units.append(unit)
        last = unit
    return {"total": total, "logic": logic, "routing": routing, "unknown": unknown, "span": span,
            "longest": longest, "units": units, "levels": sum(1 for s in path if s["type"] == "logic" and s["delay"] > 0.1),
            "start": path[0]["from"], "end": path[-1]["to"]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="full-run folders holding report.json (seedN)")
    parser.add_argument("--clock", action="append", help="clock to report (default clk_pkt and clk_125)")
    parser.add_argument("--out")
    args = parser.parse_args()
    clocks = args.clock or list(CLOCKS)

    faults = []
    rows = []
    details = []
    for run in args.runs:
        name = os.path.basename(os.path.normpath(run))
        try:
            with open(os.path.join(run, "report.json")) as handle:
                report = json.load(handle)
            fmax = {clock_name(k): v for k, v in report["fmax"].items()}
            paths = report["critical_paths"]
        except (OSError, ValueError, KeyError) as error:
            faults.append(f"{name}: cannot read report.json ({error})")
            continue
        for clock in clocks:
            if clock not in fmax:
                faults.append(f"{name}: no fmax for {clock}")
                continue
            found = [p for p in paths if clock_name(p["from"]) == clock and clock_name(p["to"]) == clock]
            if len(found) != 1 or not found[0]["path"]:
                faults.append(f"{name}: no critical path for {clock}")
                continue
            figures = path_figures(found[0]["path"])
            if figures["unknown"]:
                faults.append(f"{name}: unknown step types {sorted(set(figures['unknown']))} on {clock}")
            period = 1000.0 / fmax[clock]["constraint"]
            achieved = fmax[clock]["achieved"]
            longest = figures["longest"]
            rows.append(f"| {name} | {clock} | {fmax[clock]['constraint']:.2f} | {achieved:.2f} | "
                        f"{100.0 * (achieved / fmax[clock]['constraint'] - 1):.1f}% | {figures['total']:.2f} | "
                        f"{period - figures['total']:.2f} | {figures['logic']:.2f} | {figures['routing']:.2f} | "
                        f"{100.0 * figures['routing'] / figures['total']:.0f}% | {figures['levels']} | {figures['span']} |")
            start, end = figures["start"], figures["end"]
            details += [f"### {name}, {clock}", "",
                        f"- start `{short(start['cell'])}` at ({start['loc'][0]}, {start['loc'][1]}), "
                        f"end `{short(end['cell'])}.{end['port']}` at ({end['loc'][0]}, {end['loc'][1]})",
                        f"- instances on the path: {', '.join('`' + u + '`' for u in figures['units'])}"]
            if longest:
                details.append(f"- longest hop {longest['delay']:.2f} ns from ({longest['from']['loc'][0]}, {longest['from']['loc'][1]}) "
                               f"to ({longest['to']['loc'][0]}, {longest['to']['loc'][1]}), net `{short(longest.get('net', ''))}`")
            details.append("")

    lines = ["| Run | Clock | Target (MHz) | Achieved (MHz) | Over target | Path (ns) | Slack (ns) | Logic (ns) | Routing (ns) | Routing share | Logic steps | Span (tiles) |",
             "|---|---|---|---|---|---|---|---|---|---|---|---|"] + rows + [""] + details
    text = "\n".join(lines)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    for fault in faults:
        print("FAIL: " + fault)
    sys.exit(1 if faults or not rows else 0)


if __name__ == "__main__":
    main()
