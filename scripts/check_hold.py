#!/usr/bin/env python3
import argparse
import json
import sys
from trellis_db import database_file

# nextpnr reports setup only, so hold is checked here: every same-clock
# arrival against the largest hold figure the speed grade gives for that pin
# name on a slice, block RAM or I/O register, plus a clock-skew allowance.
# Pins the database gives no hold figure for are held to the allowance alone.
SPEED = "speed_8"
SKEW_ALLOWANCE = 0.10  # ns, assumed spread of one global clock across the die
HELD_CELLS = ("SLOGICB", "DP16KD", "IOLOGIC")



def hold_by_pin():
    with open(database_file("timing", SPEED, "cells.json", caller="check_hold")) as handle:
        cells = json.load(handle)
    holds = {}
    for name, entries in cells.items():
        if not name.startswith(HELD_CELLS):
            continue
        for entry in entries:
            if entry.get("type") == "SetupHold" and isinstance(entry["pin"], str):
                pin = entry["pin"].rstrip("0123456789") if name == "SLOGICB" else entry["pin"]
                holds[pin] = max(holds.get(pin, 0), max(entry["hold"]) / 1000.0)
    if not holds:
        sys.exit("check_hold: no hold figures in the timing database")
    return holds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr --report JSON with --detailed-timing-report")
    parser.add_argument("--out")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    if "detailed_net_timings" not in report:
        sys.exit("check_hold: report has no detailed_net_timings")
    holds = hold_by_pin()

    worst = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net.get("endpoints", []):
            event = endpoint.get("event", "")
            if event != net.get("event") or "async" in event:
                continue
            arrival = min(endpoint["delay"]) if isinstance(endpoint["delay"], list) else endpoint["delay"]
            required = holds.get(endpoint["port"], 0.0) + SKEW_ALLOWANCE
            clock = event.split(" ", 1)[-1].replace("$glbnet$", "")
            if clock not in worst or arrival - required < worst[clock][0] - worst[clock][1]:
                worst[clock] = (arrival, required, f"{net['driver']} -> {endpoint['cell']}.{endpoint['port']}")

    if not worst:
        sys.exit("check_hold: no same-clock paths found in the report")
    faults = 0
    lines = ["| Clock | Earliest arrival (ns) | Required (ns) | Slack (ns) | Path |", "|---|---|---|---|---|"]
    for clock, (arrival, required, path) in sorted(worst.items()):
        slack = arrival - required
        faults += slack < 0
        lines.append(f"| {clock} | {arrival:.3f} | {required:.3f} | {slack:.3f} | {path[:90]} |")
    table = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(table)
    sys.stdout.write(table)
    print(f"hold: {len(worst)} clocks, {faults} with negative slack")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
