#!/usr/bin/env python3
"""Check the LPF against the board interface: every top-level port of
doc/interface.rst has one pin and the I/O standard of its table row, LVDS
inputs have the 100 ohm termination, and every clock has the frequency of
the specification."""

import argparse
import re
import sys

# clocks of the specification, MHz
PORT_CLOCKS = {"osc_clk": 25.0, "left_clk": 100.0, "right_clk": 100.0, "usb_clk": 60.0}
NET_CLOCKS = {"clk_core": 50.0, "clk_hram": 100.0, "clk_hram_90": 100.0, "host.hram_ctrl.rwds_strobe": 100.0,
              "clk_fast": 200.0, "clk_link": 100.0,
              "left_word_clock": 50.0, "right_word_clock": 50.0}

STANDARDS = {"LVDS25": "LVDS", "LVCMOS25": "LVCMOS25", "LVCMOS33": "LVCMOS33"}


def interface_ports(path):
    text = open(path).read()
    start = text.index("Top-level ports")
    table = text[start:].split("\n\n")
    ports = {}
    rows = [line for block in table[:4] for line in block.splitlines()]
    for line in rows:
        match = re.match(r"^(\w+)(\[(\d+):(\d+)\])?\s+(in|out|inout)\s+(\w+)\s+(\d+)\s", line)
        if not match:
            continue
        name, _, high, low, direction, standard, bank = match.groups()
        bits = [name] if high is None else ["%s[%d]" % (name, i) for i in range(int(low), int(high) + 1)]
        for bit in bits:
            ports[bit] = (direction, standard)
    if not ports:
        raise ValueError("no port table found in %s" % path)
    return ports


def lpf_entries(path):
    locate, iobuf, frequency = {}, {}, {}
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        if not line.endswith(";"):
            raise ValueError("%s:%d: unparsed line: %s" % (path, number, raw.rstrip()))
        match = re.match(r'LOCATE COMP "([^"]+)" SITE "(\w+)";$', line)
        if match:
            locate.setdefault(match.group(1), []).append(match.group(2))
            continue
        match = re.match(r'IOBUF PORT "([^"]+)" (.*);$', line)
        if match:
            fields = dict(item.split("=", 1) for item in match.group(2).split())
            iobuf.setdefault(match.group(1), []).append(fields)
            continue
        match = re.match(r'FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) MHz;$', line)
        if match:
            frequency.setdefault(match.group(2), []).append(float(match.group(3)))
            continue
        match = re.match(r'(BLOCK|SYSCONFIG|COMMERCIAL|INDUSTRIAL)\b.*;$', line)
        if match:
            continue
        raise ValueError("%s:%d: unparsed line: %s" % (path, number, raw.rstrip()))
    return locate, iobuf, frequency


def check(interface, lpf):
    errors = []
    ports = interface_ports(interface)
    locate, iobuf, frequency = lpf_entries(lpf)
    sites = {}
    for port, (direction, standard) in sorted(ports.items()):
        pins = locate.get(port, [])
        if len(pins) != 1:
            errors.append("%s: %d LOCATE lines" % (port, len(pins)))
        else:
            if pins[0] in sites:
                errors.append("%s: pin %s also used by %s" % (port, pins[0], sites[pins[0]]))
            sites[pins[0]] = port
        buffers = iobuf.get(port, [])
        if len(buffers) != 1:
            errors.append("%s: %d IOBUF lines" % (port, len(buffers)))
            continue
        fields = buffers[0]
        expected = STANDARDS[standard]
        if fields.get("IO_TYPE") != expected:
            errors.append("%s: IO_TYPE %s, expected %s" % (port, fields.get("IO_TYPE"), expected))
        if expected == "LVDS" and direction == "in" and fields.get("DIFFRESISTOR") != "100":
            errors.append("%s: LVDS input without DIFFRESISTOR=100" % port)
    for port in locate:
        if port not in ports:
            errors.append("%s: LOCATE for a port that is not in the interface" % port)
    for clock, mhz in list(PORT_CLOCKS.items()) + list(NET_CLOCKS.items()):
        values = frequency.get(clock, [])
        if values != [mhz]:
            errors.append("%s: FREQUENCY %s, expected [%s]" % (clock, values, mhz))
    for clock in frequency:
        if clock not in PORT_CLOCKS and clock not in NET_CLOCKS:
            errors.append("%s: FREQUENCY for a clock that the specification does not list" % clock)
    return len(ports), errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--lpf", default="constraints/bf_top.lpf")
    args = parser.parse_args()
    try:
        count, errors = check(args.interface, args.lpf)
    except (OSError, ValueError) as error:
        print("constraints check: %s" % error)
        return 1
    for error in errors:
        print("constraints check: %s" % error)
    print("constraints check: %d ports, %d errors" % (count, len(errors)))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
