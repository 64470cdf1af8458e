#!/usr/bin/env python3
"""Check the pin constraints of wcd_top against the device database.

Reads the top-level port list from the SystemVerilog header, the LPF and the
Trellis I/O database of the LFE5U-85F, and checks that every port bit has one
legal site and I/O type, that bank voltages agree, that LVDS pairs sit on true
sites with a free complement, and that clock inputs sit on clock pins.
Exits with status 1 on the first file that cannot be read and after listing
every violation otherwise.
"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

PACKAGE = "CABGA554"

# Bank voltages of the board. Bank 8 holds the configuration pins and stays
# unused.
BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 2.5, 3: 3.3, 4: 3.3, 6: 2.5, 7: 2.5}
UNUSED_BANKS = {8}
SIDE_BANKS = {2, 3, 6, 7}          # left and right banks

IO_TYPES = {
    # name: (VCCIO it needs for outputs, differential)
    "LVCMOS33": (3.3, False),
    "LVCMOS25": (2.5, False),
    "LVDS": (2.5, True),
}
DRIVES = {"4", "8", "12", "16"}
SLEWS = {"FAST", "SLOW"}
PULLS = {"UP", "DOWN", "NONE", "KEEPER"}

# Forwarded receive clocks and the lanes that must share their bank, because
# an edge clock reaches only the I/O of its own bank.
CLOCK_GROUPS = {"hrx_clk": "hrx_data", "mrx_clk": "mrx_data"}

# Every pair of one link sits in one bank. Each side of the die has one
# CLKDIVF per edge clock index, and nextpnr gives the first edge clock of
# every bank index 0, so a link split over two banks of a side cannot place
# both word clock dividers.
LINKS = {"host link": ("hrx_", "htx_"), "mirror link": ("mrx_", "mtx_")}

PORT_RE = re.compile(
    r"^\s*(input|output|inout)\s+(?:logic|wire|var\s+logic)?\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*(//.*)?$")
LOCATE_RE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')
IOBUF_RE = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)\s*;$')
FREQ_RE = re.compile(r'^FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9.]+)\s+MHZ\s*;$')


def read_ports(top_path):
    """Return {bit name: direction} for every bit of the module's ports."""
    text = Path(top_path).read_text()
    header = re.search(r"module\s+wcd_top\b.*?\)\s*\(\s*(.*?)\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"{top_path}: no ANSI port list of wcd_top found")
    ports = {}
    for line in header.group(1).splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        match = PORT_RE.match(line)
        if not match:
            raise ValueError(f"{top_path}: cannot parse port line: {line}")
        direction, _, high, low, name = match.group(1, 2, 3, 4, 5)
        if high is None:
            ports[name] = direction
        else:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{index}]"] = direction
    return ports


def read_lpf(lpf_path, errors):
    locates, iobufs, frequencies = {}, {}, {}
    for number, raw in enumerate(Path(lpf_path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        where = f"{lpf_path}:{number}"
        if match := LOCATE_RE.match(line):
            port, site = match.groups()
            if port in locates:
                errors.append(f"{where}: second LOCATE for {port}")
            locates[port] = site
        elif match := IOBUF_RE.match(line):
            port, attributes = match.groups()
            if port in iobufs:
                errors.append(f"{where}: second IOBUF for {port}")
            iobufs[port] = dict(item.split("=") for item in attributes.split())
        elif match := FREQ_RE.match(line):
            frequencies[match.group(1)] = float(match.group(2))
        else:
            errors.append(f"{where}: line not understood: {raw.strip()}")
    return locates, iobufs, frequencies


def read_device(iodb_path):
    database = json.loads(Path(iodb_path).read_text())
    metadata = {(entry["row"], entry["col"], entry["pio"]): entry for entry in database["pio_metadata"]}
    pins = {}
    for name, where in database["packages"][PACKAGE].items():
        key = (where["row"], where["col"], where["pio"])
        entry = metadata.get(key, {})
        pins[name] = {"key": key, "bank": entry.get("bank"), "function": entry.get("function", "")}
    by_key = {pin["key"]: name for name, pin in pins.items()}
    return pins, by_key


def complement_of(pin, by_key):
    row, col, pio = pin["key"]
    partner = {"A": "B", "C": "D"}.get(pio)
    return by_key.get((row, col, partner)) if partner else None


def check(ports, locates, iobufs, frequencies, pins, by_key, errors):
    site_owner = {}
    bank_use = defaultdict(list)

    for port in sorted(set(locates) | set(iobufs) | set(frequencies)):
        if port not in ports:
            errors.append(f"{port}: constrained but not a port of wcd_top")

    for port, direction in sorted(ports.items()):
        site = locates.get(port)
        buffer = iobufs.get(port)
        if site is None:
            errors.append(f"{port}: no LOCATE")
            continue
        if buffer is None or "IO_TYPE" not in buffer:
            errors.append(f"{port}: no IO_TYPE")
            continue
        pin = pins.get(site)
        if pin is None:
            errors.append(f"{port}: site {site} is not a bonded pin of {PACKAGE}")
            continue

        io_type = buffer["IO_TYPE"]
        if io_type not in IO_TYPES:
            errors.append(f"{port}: I/O type {io_type} is not one this board uses")
            continue
        vccio, differential = IO_TYPES[io_type]
        bank = pin["bank"]

        # One port per pin, complements included
        claimed = [site]
        if differential:
            complement = complement_of(pin, by_key)
            if complement is None:
                errors.append(f"{port}: LVDS on {site}, which is not the true pin (A or C) of a pair")
            else:
                claimed.append(complement)
        for used in claimed:
            if used in site_owner:
                errors.append(f"{port}: pin {used} already used by {site_owner[used]}")
            site_owner[used] = port

        # Banks and voltages
        if bank in UNUSED_BANKS or bank not in BANK_VCCIO:
            errors.append(f"{port}: {site} is in bank {bank}, which must stay unused")
            continue
        if BANK_VCCIO[bank] != vccio:
            errors.append(f"{port}: {io_type} needs {vccio} V but bank {bank} is at {BANK_VCCIO[bank]} V")
        bank_use[bank].extend(claimed)

        # Differential rules
        if differential:
            if bank not in SIDE_BANKS:
                errors.append(f"{port}: LVDS in bank {bank}, only the left and right banks take it")
            if direction != "input" and pin["key"][2] != "A":
                errors.append(f"{port}: LVDS output on {site}, true LVDS outputs exist only on A sites")

        # Drive settings
        for key, value in buffer.items():
            if key == "IO_TYPE":
                continue
            if key == "DRIVE" and (direction == "input" or value not in DRIVES or differential):
                errors.append(f"{port}: DRIVE={value} is not legal here")
            elif key == "SLEWRATE" and (direction == "input" or value not in SLEWS or differential):
                errors.append(f"{port}: SLEWRATE={value} is not legal here")
            elif key == "PULLMODE" and value not in PULLS:
                errors.append(f"{port}: PULLMODE={value} is not legal")
            elif key == "DIFFRESISTOR" and not (differential and direction == "input" and value == "100"):
                errors.append(f"{port}: DIFFRESISTOR={value} is not legal here")
            elif key not in ("DRIVE", "SLEWRATE", "PULLMODE", "DIFFRESISTOR"):
                errors.append(f"{port}: attribute {key} is not checked by this script")
        if direction != "input" and io_type == "LVCMOS33" and ("DRIVE" not in buffer or "SLEWRATE" not in buffer):
            errors.append(f"{port}: single-ended output without DRIVE and SLEWRATE")

    # Clock pins
    for port, frequency in sorted(frequencies.items()):
        site = locates.get(port)
        if site is None or site not in pins:
            continue
        function = pins[site]["function"]
        if ports.get(port) != "input":
            errors.append(f"{port}: FREQUENCY on a port that is not an input")
        if not re.match(r"^PCLKT\d_\d$", function):
            errors.append(f"{port}: clock input on {site} ({function or 'no clock function'}), "
                          "which is not the true pin of a primary clock pair")
        if port in CLOCK_GROUPS:
            clock_bank = pins[site]["bank"]
            if clock_bank not in SIDE_BANKS:
                errors.append(f"{port}: forwarded clock in bank {clock_bank}, which has no edge clocks")
            lanes = [name for name in ports if name.startswith(CLOCK_GROUPS[port] + "[")]
            for lane in lanes:
                lane_site = locates.get(lane)
                if lane_site in pins and pins[lane_site]["bank"] != clock_bank:
                    errors.append(f"{lane}: in bank {pins[lane_site]['bank']}, "
                                  f"away from its clock {port} in bank {clock_bank}")
    for link, prefixes in LINKS.items():
        banks = defaultdict(list)
        for port in ports:
            if port.startswith(prefixes) and locates.get(port) in pins:
                banks[pins[locates[port]]["bank"]].append(port)
        if len(banks) > 1:
            summary = ", ".join(f"bank {bank}: {len(members)}" for bank, members in sorted(banks.items()))
            errors.append(f"{link}: spread over more than one bank ({summary})")

    if "osc_25" in ports:
        if "osc_25" not in frequencies:
            errors.append("osc_25: no FREQUENCY")
        elif locates.get("osc_25") in pins and pins[locates["osc_25"]]["bank"] != 0:
            errors.append("osc_25: not in bank 0")
    for port in CLOCK_GROUPS:
        if port in ports and port not in frequencies:
            errors.append(f"{port}: no FREQUENCY")

    return bank_use


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", default="rtl/top/wcd_top.sv")
    parser.add_argument("--lpf", default="constraints/wcd.lpf")
    parser.add_argument("--iodb", default="/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
    arguments = parser.parse_args()

    errors = []
    try:
        ports = read_ports(arguments.top)
        locates, iobufs, frequencies = read_lpf(arguments.lpf, errors)
        pins, by_key = read_device(arguments.iodb)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as problem:
        print(f"check_pins: FAIL, cannot read the inputs: {problem}")
        return 1

    bank_use = check(ports, locates, iobufs, frequencies, pins, by_key, errors)

    bonded = defaultdict(int)
    for pin in pins.values():
        bonded[pin["bank"]] += 1
    print(f"{len(ports)} port bits, {sum(len(v) for v in bank_use.values())} pins used")
    for bank in sorted(b for b in bonded if b is not None):
        print(f"  bank {bank}: {len(bank_use.get(bank, [])):3d} of {bonded[bank]:3d}")

    if errors:
        for error in errors:
            print(f"  {error}")
        print(f"check_pins: FAIL, {len(errors)} problems")
        return 1
    print("check_pins: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
