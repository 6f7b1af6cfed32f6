#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

RESULT = re.compile(r"^(PASS|FAIL) (\S+) \(([\d.]+) us simulated(?:, [\d.]+ s)?\)")
VERDICT = re.compile(r"^(PASS|FAIL) (\S+)")


def main():
    parser = argparse.ArgumentParser(description="RST table of case results from per-case logs")
    parser.add_argument("binary", help="testbench binary, for the case list and the smoke marks")
    parser.add_argument("logs", help="folder with <case>.log, or the one log of scripts/run_cases.py")
    args = parser.parse_args()

    listing = subprocess.run([args.binary, "--list"], capture_output=True, text=True, check=True).stdout
    cases = [(line.split()[0], line.rstrip().endswith("(smoke)")) for line in listing.splitlines() if line.strip()]
    if not cases:
        sys.exit("case_table: the testbench lists no case")
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Case\n     - Smoke\n     - Result\n     - Simulated (µs)")
    # Every verdict line of a case counts: scripts/run_cases.py adds a FAIL
    # line after a PASS when the case exited non-zero, and one for a time-out.
    verdicts = {}
    if os.path.isfile(args.logs):
        for line in open(args.logs, errors="replace"):
            match = VERDICT.match(line)
            if match:
                verdicts.setdefault(match.group(2), []).append(line)
    elif os.path.isdir(args.logs):
        for name, _ in cases:
            path = os.path.join(args.logs, name + ".log")
            if os.path.isfile(path):
                for line in open(path, errors="replace"):
                    match = VERDICT.match(line)
                    if match and match.group(2) == name:
                        verdicts.setdefault(name, []).append(line)
    else:
        sys.exit(f"case_table: no log file or folder {args.logs}")
    missing = []
    for name, smoke in cases:
        lines = verdicts.get(name)
        if not lines:
            missing.append(name)
            continue
        failed = any(line.startswith("FAIL") for line in lines)
        timed = [m for m in map(RESULT.match, lines) if m]
        simulated = f"{float(timed[-1].group(3)):,.0f}" if timed else "not ended"
        print(f"   * - ``{name}``\n     - {'yes' if smoke else 'no'}\n     - {'fail' if failed else 'pass'}\n     - {simulated}")
    if missing:
        sys.exit("case_table: no result for " + " ".join(missing))


if __name__ == "__main__":
    main()
