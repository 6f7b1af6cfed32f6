#!/usr/bin/env python3
import argparse
import json
import re
import sys

CLOCK_LINE = re.compile(r"Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")

# nextpnr times every I/O logic pin against the cell's clock, so the input
# delay controls, which no clock samples, show up as crossings into RXC.
# They hold each level for four source cycles, so their bound is one
# source period, which keeps LOADN and MOVE edges in order at every lane.
DELAY_CONTROL = re.compile(r"\$IOL$")
DELAY_PINS = ("LOADN", "MOVE", "DIRECTION")


def clock_name(event):
    name = event.split(" ", 1)[-1]
    return name.replace("$glbnet$", "")


def registered(net):
    driver, port = net.get("driver"), net.get("port")
    if driver is None or port is None:
        sys.exit(f"check_crossings: net {net.get('net')} has no driver in the report")
    return port == "Q" or driver.endswith("$IOL")


def target_periods(log_path):
    periods = {}
    with open(log_path) as log:
        for line in log:
            match = CLOCK_LINE.search(line)
            if match:
                periods[clock_name(match.group(1))] = 1000.0 / float(match.group(4))
    return periods


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr --report JSON with --detailed-timing-report")
    parser.add_argument("log", help="nextpnr log, for the clock targets")
    parser.add_argument("--fraction", type=float, default=0.8,
                        help="bound as a fraction of the faster clock's period")
    parser.add_argument("--sync-pattern", default=r"cdc_",
                        help="cell names that may capture a crossing")
    parser.add_argument("--first-flop-pattern", default=r"\.cdc_(meta|chain|out)",
                        help="first flops of a synchronizer, which must be fed by a register")
    parser.add_argument("--out", help="write the crossing table here")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    if "detailed_net_timings" not in report:
        sys.exit("check_crossings: report has no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    periods = target_periods(args.log)
    if not periods:
        sys.exit("check_crossings: no clock targets found in the log")
    sync = re.compile(args.sync_pattern)
    first_flop = re.compile(args.first_flop_pattern)

    groups = {}
    faults = []
    for net in report["detailed_net_timings"]:
        source = net.get("event", "")
        for endpoint in net.get("endpoints", []):
            sink = endpoint.get("event", "")
            if not source or not sink:
                faults.append(f"unparsed timing entry on net {net.get('net')}")
                continue
            if source == sink or "async" in source or "async" in sink:
                continue
            source_clock, sink_clock = clock_name(source), clock_name(sink)
            delay = max(endpoint["delay"]) if isinstance(endpoint["delay"], list) else endpoint["delay"]
            control = DELAY_CONTROL.search(endpoint["cell"]) is not None and endpoint["port"] in DELAY_PINS
            key = (source_clock, sink_clock, control)
            entry = groups.setdefault(key, {"nets": 0, "worst": 0.0, "worst_net": ""})
            entry["nets"] += 1
            if delay > entry["worst"]:
                entry["worst"], entry["worst_net"] = delay, net["net"]
            if not control and not sync.search(endpoint["cell"]):
                faults.append(f"unsynchronized crossing {source_clock} -> {sink_clock}: "
                              f"net {net['net']} into {endpoint['cell']}.{endpoint['port']}")
            # A level that passes logic after its last source register can
            # glitch while several bits change, and the synchronizer may
            # take the glitch. Only a flip-flop or an I/O cell may drive it.
            if first_flop.search(endpoint["cell"]) and not registered(net):
                faults.append(f"logic before a synchronizer {source_clock} -> {sink_clock}: "
                              f"net {net['net']} from {net.get('driver')}.{net.get('port')} "
                              f"into {endpoint['cell']}.{endpoint['port']}")

    if not groups:
        faults.append("no clock-domain crossings found; the report cannot be right for this design")

    lines = ["| From | To | Nets | Worst routed delay (ns) | Bound (ns) | Result |",
             "|---|---|---|---|---|---|"]
    for (source_clock, sink_clock, control), entry in sorted(groups.items()):
        missing = [c for c in (source_clock, sink_clock) if c not in periods]
        if missing:
            faults.append(f"no clock target for {', '.join(missing)}")
            bound = 0.0
        elif control:
            bound = periods[source_clock]
        else:
            bound = args.fraction * min(periods[source_clock], periods[sink_clock])
        verdict = "ok" if entry["worst"] <= bound else "over"
        if verdict == "over":
            faults.append(f"crossing {source_clock} -> {sink_clock} net {entry['worst_net']} "
                          f"{entry['worst']:.2f} ns over bound {bound:.2f} ns")
        sink = f"{sink_clock} (delay controls)" if control else sink_clock
        lines.append(f"| {source_clock} | {sink} | {entry['nets']} | {entry['worst']:.2f} | {bound:.2f} | {verdict} |")

    table = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(table)
    sys.stdout.write(table)
    for fault in faults:
        print("FAIL: " + fault)
    pairs = len({(source_clock, sink_clock) for source_clock, sink_clock, _ in groups})
    controls = sum(1 for key in groups if key[2])
    print(f"crossings: {pairs} clock pairs, {controls} with delay controls, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
