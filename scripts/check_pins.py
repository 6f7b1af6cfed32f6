#!/usr/bin/env python3
import argparse
import json
import re
import sys
from trellis_db import database_file

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA381"

# BANK PLAN
PHY_BANKS = {0: 7, 1: 6, 2: 2, 3: 3}
SDRAM_BANKS = {0, 1}
HOST_BANK = 8
BANK_VOLTAGE = {0: 3.3, 1: 3.3, 2: 2.5, 3: 2.5, 6: 2.5, 7: 2.5, 8: 3.3}
IO_VOLTAGE = {"LVCMOS33": 3.3, "LVCMOS25": 2.5}
QUAD_SPI_CONFIG_PINS = {"CSSPIN", "D0", "D1", "D2", "D3", "MOSI", "MISO"}
FREQUENCIES = {"clk_25m": 25.0, "phy0_rxc": 125.0, "phy1_rxc": 125.0, "phy2_rxc": 125.0,
               "phy3_rxc": 125.0, "qspi_sck": 50.0}

PORT_WIDTHS = {"clk_25m": 1, "reset_n": 1, "irq_n": 1, "qspi_sck": 1, "qspi_cs_n": 1, "qspi_io": 4,
               "mdc_left": 1, "mdio_left": 1, "phy_reset_left_n": 1,
               "mdc_right": 1, "mdio_right": 1, "phy_reset_right_n": 1,
               "sdram_clk": 1, "sdram_cke": 1, "sdram_cs_n": 1, "sdram_ras_n": 1, "sdram_cas_n": 1,
               "sdram_we_n": 1, "sdram_ba": 2, "sdram_a": 13, "sdram_dqm": 4, "sdram_dq": 32}
for phy in range(4):
    PORT_WIDTHS.update({f"phy{phy}_rxc": 1, f"phy{phy}_rxd": 4, f"phy{phy}_rx_ctl": 1,
                        f"phy{phy}_txc": 1, f"phy{phy}_txd": 4, f"phy{phy}_tx_ctl": 1})



def expected_bank(port):
    match = re.match(r"phy(\d)_", port)
    if match:
        return {PHY_BANKS[int(match.group(1))]}
    if port.endswith("_left") or port.endswith("left_n"):
        return {PHY_BANKS[1]}
    if port.endswith("_right") or port.endswith("right_n"):
        return {PHY_BANKS[3]}
    if port.startswith("sdram_") or port == "clk_25m":
        return SDRAM_BANKS
    return {HOST_BANK}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lpf")
    args = parser.parse_args()

    with open(database_file(DEVICE, "iodb.json", caller="check_pins")) as handle:
        database = json.load(handle)
    package = database["packages"][PACKAGE]
    metadata = {(pin["row"], pin["col"], pin["pio"]): pin for pin in database["pio_metadata"]}

    sites, io_types, frequencies = {}, {}, {}
    faults = []
    with open(args.lpf) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            if match := re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([A-Z0-9]+)";', line):
                sites.setdefault(match.group(1), []).append(match.group(2))
            elif match := re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)+);', line):
                settings = dict(item.split("=") for item in match.group(2).split())
                io_types[match.group(1)] = settings.get("IO_TYPE")
            elif match := re.fullmatch(r'FREQUENCY PORT "([^"]+)" ([0-9.]+) MHZ;', line):
                frequencies[match.group(1)] = float(match.group(2))
            elif re.fullmatch(r"(BLOCK|SYSCONFIG|FREQUENCY NET|IOBUF \w+ \"[^\"]+\").*;", line):
                continue
            else:
                faults.append(f"line {number}: not understood: {line}")

    used = {}
    for port, width in PORT_WIDTHS.items():
        for bit in range(width):
            name = port if width == 1 else f"{port}[{bit}]"
            balls = sites.pop(name, [])
            if len(balls) != 1:
                faults.append(f"{name}: {len(balls)} LOCATE lines")
                continue
            ball = balls[0]
            if ball not in package:
                faults.append(f"{name}: ball {ball} is not in the {PACKAGE} package")
                continue
            place = package[ball]
            pin = metadata[(place["row"], place["col"], place["pio"])]
            function = pin.get("function", "")
            if ball in used:
                faults.append(f"{name}: ball {ball} also used by {used[ball]}")
            used[ball] = name
            if pin["bank"] not in expected_bank(port):
                faults.append(f"{name}: ball {ball} is in bank {pin['bank']}, the plan says {sorted(expected_bank(port))}")
            io_type = io_types.get(name, io_types.get(port))
            if io_type not in IO_VOLTAGE:
                faults.append(f"{name}: no IO_TYPE or unknown IO_TYPE {io_type}")
            elif IO_VOLTAGE[io_type] != BANK_VOLTAGE.get(pin["bank"]):
                faults.append(f"{name}: {io_type} on bank {pin['bank']} at {BANK_VOLTAGE.get(pin['bank'])} V")
            if port.endswith("_rxc") and not function.startswith(f"PCLKT{pin['bank']}_"):
                faults.append(f"{name}: ball {ball} ({function or 'no function'}) is not a PCLKT pin of its bank")
            if port == "clk_25m" and "GPLL" not in function:
                faults.append(f"clk_25m: ball {ball} ({function or 'no function'}) is not a GPLL input")
            if pin["bank"] == HOST_BANK and QUAD_SPI_CONFIG_PINS & set(function.split("/")):
                faults.append(f"{name}: ball {ball} ({function}) is taken by quad SPI configuration")
    for name in sites:
        faults.append(f"{name}: LOCATE for a port the card does not have")
    for port, frequency in FREQUENCIES.items():
        if frequencies.get(port) != frequency:
            faults.append(f"{port}: FREQUENCY {frequencies.get(port)} MHz, expected {frequency} MHz")

    print(f"pins: {len(used)} ports placed, {len(faults)} faults")
    for fault in faults:
        print("FAIL: " + fault)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
