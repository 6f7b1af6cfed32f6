#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CLOCK_PAD = "qspi_sck"
DATA_PADS = tuple(f"qspi_io[{index}]" for index in range(4))
SELECT_PAD = "qspi_cs_n"
RESET_PAD = "reset_n"
REGISTERS = ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC")
OUTPUT_REGISTERS = ("IOLOGIC", "SIOLOGIC")
LOGIC = ("TRELLIS_COMB",)

NAME = r"(?:\\.|[^\s\\()])+"
TRIPLE = r"\((-?\d+(?:\.\d+)?):(-?\d+(?:\.\d+)?):(-?\d+(?:\.\d+)?)\)"
PIN = rf"(?:\((?:posedge|negedge) ({NAME})\)|({NAME}))"
INTERCONNECT = re.compile(rf"\(INTERCONNECT ({NAME}) ({NAME}) {TRIPLE} {TRIPLE}\)$")
IOPATH = re.compile(rf"\(IOPATH {PIN} {PIN} {TRIPLE} {TRIPLE}\)$")
SETUPHOLD = re.compile(rf"\(SETUPHOLD \((?:posedge|negedge) ({NAME})\) \((?:posedge|negedge) ({NAME})\) {TRIPLE} {TRIPLE}\)$")
CELLTYPE = re.compile(r'\(CELLTYPE "([^"]*)"\)$')
INSTANCE = re.compile(rf"\(INSTANCE ?({NAME})?\)$")
TIMESCALE = re.compile(r"\(TIMESCALE (1|10|100) ?(ps|ns)\)$")
HEADER = re.compile(r'\((SDFVERSION|DESIGN|VENDOR|PROGRAM|VERSION|DIVIDER|DATE) ?[^()]*\)$')
OPENERS = ("(DELAYFILE", "(CELL", "(DELAY", "(ABSOLUTE", "(INCREMENT", "(TIMINGCHECK")


class Fault(Exception):
    pass


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


# nextpnr does not escape a slash inside a cell name, so the pin follows the last one.
def split_pin(text, number):
    cell, slash, pin = text.rpartition("/")
    if not slash or not cell or not re.fullmatch(r"\w+", pin):
        raise Fault(f"line {number}: cannot split {text} into cell and pin")
    return unescape(cell), pin


def span(numbers, scale):
    low = min(float(numbers[0]), float(numbers[3]))
    high = max(float(numbers[2]), float(numbers[5]))
    return low * scale, high * scale


# SDF READER
# Delays are kept in ns as (least minimum, greatest maximum) over rise and fall.
class Timing:
    def __init__(self, path):
        self.types = {}
        self.arcs = defaultdict(lambda: defaultdict(list))
        self.checks = defaultdict(dict)
        self.sinks = defaultdict(list)
        self.driver = {}
        scale = None
        cell = cell_type = None
        awaiting_type = False
        try:
            handle = open(path)
        except OSError as error:
            raise Fault(f"cannot read {path}: {error.strerror}")
        with handle:
            for number, raw in enumerate(handle, 1):
                line = raw.strip()
                if not line or set(line) == {")"}:
                    continue
                if line in OPENERS:
                    if line == "(CELL":
                        awaiting_type, cell_type = True, None
                    if line == "(INCREMENT":
                        raise Fault(f"line {number}: INCREMENT delays are not handled")
                    continue
                match = CELLTYPE.match(line)
                if match:
                    cell_type = match.group(1)
                    continue
                match = INSTANCE.match(line)
                if match:
                    if not awaiting_type or cell_type is None:
                        raise Fault(f"line {number}: INSTANCE without a CELL and CELLTYPE")
                    cell = unescape(match.group(1) or "")
                    self.types[cell] = cell_type
                    awaiting_type = False
                    continue
                match = TIMESCALE.match(line)
                if match:
                    scale = int(match.group(1)) * (0.001 if match.group(2) == "ps" else 1.0)
                    continue
                if HEADER.match(line):
                    continue
                if scale is None:
                    raise Fault(f"line {number}: delay before any TIMESCALE")
                match = INTERCONNECT.match(line)
                if match:
                    source = split_pin(match.group(1), number)
                    sink = split_pin(match.group(2), number)
                    low, high = span(match.groups()[2:], scale)
                    self.sinks[source].append((sink, low, high))
                    if sink in self.driver:
                        raise Fault(f"line {number}: {sink[0]}.{sink[1]} has two drivers")
                    self.driver[sink] = (source, low, high)
                    continue
                match = IOPATH.match(line)
                if match:
                    groups = match.groups()
                    low, high = span(groups[4:], scale)
                    self.arcs[cell][unescape(groups[0] or groups[1])].append((unescape(groups[2] or groups[3]), low, high))
                    continue
                match = SETUPHOLD.match(line)
                if match:
                    pin = unescape(match.group(1))
                    setup = float(match.group(5)) * scale
                    hold = float(match.group(8)) * scale
                    old = self.checks[cell].get(pin, (setup, hold))
                    self.checks[cell][pin] = (max(setup, old[0]), max(hold, old[1]))
                    continue
                raise Fault(f"line {number}: cannot parse: {line[:100]}")
        if scale is None or not self.types:
            raise Fault(f"{path}: no TIMESCALE or no CELL section, not an SDF from nextpnr")
        for (name, _), sinks in self.sinks.items():
            for (sink, _), _, _ in sinks:
                for end in (name, sink):
                    if end not in self.types:
                        raise Fault(f"{end} is connected but has no CELL entry")

    def cell_type(self, name, wanted=None):
        if name not in self.types:
            raise Fault(f"no cell {name}")
        if wanted and self.types[name] not in wanted:
            raise Fault(f"{name} is a {self.types[name]}, not a {' or '.join(wanted)}")
        return self.types[name]

    def arc(self, cell, start, end):
        for out, low, high in self.arcs[cell].get(start, ()):
            if out == end:
                return low, high
        return None


def pad(timing, port):
    name = f"{port}$tr_io"
    timing.cell_type(name, ("TRELLIS_IO",))
    return name


# FORWARD CONE
# Every register input a pad reaches, through logic or not, with the least
# minimum and greatest maximum over its paths and the parts of the longest.
def cone(timing, start):
    reached = {}
    stack = []

    def walk(cell, pin, low, high, parts, levels):
        if (cell, pin) in stack:
            raise Fault(f"combinational loop through {cell}.{pin}")
        kind = timing.cell_type(cell)
        arcs = timing.arcs[cell].get(pin, [])
        if kind not in LOGIC:
            old = reached.get((cell, pin))
            if old is None:
                reached[(cell, pin)] = [low, high, parts, levels]
            else:
                old[0] = min(old[0], low)
                if high > old[1]:
                    old[1:] = [high, parts, levels]
            return
        if not arcs:
            raise Fault(f"{cell} has no delay from its {pin} input")
        stack.append((cell, pin))
        for out, cell_low, cell_high in arcs:
            for (sink, sink_pin), route_low, route_high in timing.sinks.get((cell, out), []):
                walk(sink, sink_pin, low + cell_low + route_low, high + cell_high + route_high,
                     parts + [("LUT", cell_high), ("route", route_high)], levels + 1)
        stack.pop()

    sinks = timing.sinks.get((start, "O"), [])
    if not sinks:
        raise Fault(f"{start} drives nothing from its O pin")
    for (sink, sink_pin), low, high in sinks:
        walk(sink, sink_pin, low, high, [("route", high)], 0)
    return reached


def describe(parts):
    return ", ".join(f"{name} {value:.3f}" for name, value in parts)


def count_pins(ends):
    pins = defaultdict(int)
    for _, pin in ends:
        pins[pin] += 1
    return ", ".join(f"{count} {pin}" for pin, count in sorted(pins.items()))


# CLOCK
def clock_tree(timing):
    sck = pad(timing, CLOCK_PAD)
    sinks = timing.sinks.get((sck, "O"), [])
    buffers = [(sink, low, high) for sink, low, high in sinks if timing.types.get(sink[0]) == "DCCA" and sink[1] == "CLKI"]
    if len(buffers) != 1:
        raise Fault(f"{CLOCK_PAD} pad reaches {len(buffers)} DCCA inputs, expected exactly one")
    others = [f"{cell}.{pin}" for (cell, pin), _, _ in sinks if (cell, pin) != buffers[0][0]]
    if others:
        raise Fault(f"{CLOCK_PAD} pad also drives {', '.join(sorted(others)[:3])} outside its DCCA")
    (dcca, _), low, high = buffers[0]
    clocked = {cell for (cell, pin), _, _ in timing.sinks.get((dcca, "CLKO"), []) if pin == "CLK"}
    if not clocked:
        raise Fault(f"{dcca} clocks no register")
    return dcca, low, high, clocked


def register_inputs(timing, reached, clocked):
    return {end: value for end, value in reached.items()
            if timing.types[end[0]] in REGISTERS and end[0] in clocked}


def pad_driver(timing, port, pin, types, missing):
    io = pad(timing, port)
    if (io, pin) not in timing.driver:
        raise Fault(f"{port}: {missing}")
    (cell, out), low, high = timing.driver[(io, pin)]
    timing.cell_type(cell, types)
    return cell, out, low, high


def output_enable(timing, port, clocked):
    logic, out, route_low, route_high = pad_driver(timing, port, "T", LOGIC, "nothing drives the pad's T input")
    paths = []
    for pin, arcs in timing.arcs[logic].items():
        for end, cell_low, cell_high in arcs:
            if end != out or (logic, pin) not in timing.driver:
                continue
            (flop, q), flop_low, flop_high = timing.driver[(logic, pin)]
            if timing.types.get(flop) != "TRELLIS_FF" or flop not in clocked:
                raise Fault(f"{port}: enable logic {logic}.{pin} is driven by {flop}, not a {CLOCK_PAD} flop")
            clock = timing.arc(flop, "CLK", q)
            if clock is None:
                raise Fault(f"{flop} has no clock to {q} delay")
            low = clock[0] + flop_low + cell_low + route_low
            parts = [("clock to Q", clock[1]), ("route", flop_high), ("LUT", cell_high), ("route", route_high)]
            paths.append((low, sum(value for _, value in parts), parts, flop))
    if not paths:
        raise Fault(f"{port}: enable logic {logic} has no timed input")
    return min(path[0] for path in paths), max(paths, key=lambda path: path[1])


def read_data(timing, port, clocked):
    logic, _, low, high = pad_driver(timing, port, "IOLDO", OUTPUT_REGISTERS,
                                     "pad data does not come from an I/O register")
    if logic not in clocked:
        raise Fault(f"{port}: {logic} is not clocked by {CLOCK_PAD}")
    clock = timing.arc(logic, "CLK", "IOLDO")
    parts = [("route", high)]
    if clock:
        low, high = low + clock[0], high + clock[1]
        parts.insert(0, ("clock to output", clock[1]))
    return low, high, parts, clock is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf", help="SDF of a routed image, nextpnr --sdf")
    parser.add_argument("--out")
    args = parser.parse_args()

    rows = []
    try:
        timing = Timing(args.sdf)
        dcca, low, high, clocked = clock_tree(timing)
        rows.append((f"`{CLOCK_PAD}` pad to DCCA", "1 CLKI", low, high, f"route {high:.3f}"))

        # PAD TO REGISTER
        # Resets are timed under select and reset below.
        for port in DATA_PADS + (SELECT_PAD,):
            ends = {end: value for end, value in register_inputs(timing, cone(timing, pad(timing, port)), clocked).items()
                    if end[1] != "LSR"}
            if not ends and port == SELECT_PAD:
                rows.append((f"`{port}` to registers, other than reset", "0", None, None, "reset inputs alone"))
                continue
            if not ends:
                raise Fault(f"{port} reaches no {CLOCK_PAD} register")
            for label, group in (("direct", {e: v for e, v in ends.items() if v[3] == 0}),
                                 ("through logic", {e: v for e, v in ends.items() if v[3] > 0})):
                if not group:
                    continue
                worst = max(group.values(), key=lambda value: value[1])
                levels = max(value[3] for value in group.values())
                if levels:
                    label += f" (up to {levels} LUT" + ("s)" if levels > 1 else ")")
                rows.append((f"`{port}` to registers, {label}", count_pins(group),
                             min(value[0] for value in group.values()), worst[1], describe(worst[2])))

        # REGISTER TO PAD
        for port in DATA_PADS:
            low, high, parts, has_clock = read_data(timing, port, clocked)
            note = "" if has_clock else ", clock to output not given"
            rows.append((f"`{port}` read data, I/O register to pad", "1 IOLDO", low, high, describe(parts) + note))
        enable_flops = set()
        for port in DATA_PADS:
            low, (_, high, parts, flop) = output_enable(timing, port, clocked)
            enable_flops.add(flop)
            rows.append((f"`{port}` output enable, flop to pad T", "1 T", low, high, describe(parts)))

        # SELECT AND RESET
        for port in (SELECT_PAD, RESET_PAD):
            ends = {end: value for end, value in register_inputs(timing, cone(timing, pad(timing, port)), clocked).items()
                    if end[1] == "LSR"}
            if not ends:
                raise Fault(f"{port} reaches no reset input of a {CLOCK_PAD} register")
            targets = [("register reset", ends)]
            enable_ends = {end: value for end, value in ends.items() if end[0] in enable_flops}
            if port == SELECT_PAD:
                if not enable_ends:
                    raise Fault(f"{port} does not reach the reset of the output enable flop")
                targets.append(("output enable flop reset", enable_ends))
            for target, group in targets:
                recovery = {}
                for cell, _ in group:
                    if "LSR" not in timing.checks[cell]:
                        raise Fault(f"{cell} has no LSR timing check")
                    recovery[cell] = timing.checks[cell]["LSR"][0]
                (cell, _), worst = max(group.items(), key=lambda item: item[1][1] + recovery[item[0][0]])
                low = min(value[0] + recovery[end[0]] for end, value in group.items())
                rows.append((f"`{port}` to {target}, with recovery", count_pins(group), low,
                             worst[1] + recovery[cell], describe(worst[2] + [("recovery", recovery[cell])])))
    except Fault as error:
        sys.exit(f"qspi_delays: {error}")

    lines = ["| Path | Inputs | Min (ns) | Max (ns) | Parts of the maximum (ns) |", "|---|---|---|---|---|"]
    for label, inputs, low, high, parts in rows:
        figures = " | " if low is None else f"{low:.3f} | {high:.3f}"
        lines.append(f"| {label} | {inputs} | {figures} | {parts} |")
    table = "\n".join(lines) + "\n"
    sys.stdout.write(table)
    print(f"qspi delays: {len(rows)} paths, {len(clocked)} registers on {dcca}")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(table)


if __name__ == "__main__":
    main()
