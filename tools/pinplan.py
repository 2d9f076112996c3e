#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"
USER_IO = 365

BANK_VCCIO = {0: "3.3 V", 1: "3.3 V", 3: "2.5 V", 6: "2.5 V", 7: "2.5 V"}

CLOCKS = [
    ("osc_clk", 25.0),
    ("left_clk", 100.0),
    ("right_clk", 100.0),
    ("usb_clk", 60.0),
]

# internal clock nets of bf_top
INTERNAL_CLOCKS = [
    ("clk_core", 50.0, "core, replay read, registers"),
    ("clk_hram", 100.0, "HyperRAM, parameter fetch, trace"),
    ("clk_hram_90", 100.0, "HyperRAM clock pin, 90 degrees"),
    ("clk_link", 100.0, "output link word clock"),
    ("host.hram_ctrl.rwds_strobe", 100.0, "HyperRAM read strobe"),
    ("clk_fast", 200.0, "forwarded clock period monitors"),
    ("left_word_clock", 50.0, "left word clock"),
    ("right_word_clock", 50.0, "right word clock"),
]

IO_TYPE = {"LVDS25": "LVDS", "LVCMOS25": "LVCMOS25", "LVCMOS33": "LVCMOS33"}


class PlanError(Exception):
    pass


def read_ports(interface_rst):
    text = Path(interface_rst).read_text()
    start = text.find("Top-level ports")
    if start < 0:
        raise PlanError(f"{interface_rst}: no 'Top-level ports' section")
    lines = text[start:].splitlines()
    rules = [i for i, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line.strip())]
    if len(rules) < 3:
        raise PlanError(f"{interface_rst}: port table not found")
    ports = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) < 4:
            raise PlanError(f"{interface_rst}: cannot parse port row '{line}'")
        name, direction, standard, bank = fields[:4]
        if standard not in IO_TYPE:
            raise PlanError(f"{interface_rst}: unknown standard {standard} on {name}")
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        if match:
            base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            names = [f"{base}[{i}]" for i in range(low, high + 1)]
        else:
            names = [name]
        for bit in names:
            ports.append({"name": bit, "dir": direction, "standard": standard, "bank": int(bank)})
    return ports


class Device:
    def __init__(self, iodb_path, package):
        iodb = json.loads(Path(iodb_path).read_text())
        if package not in iodb["packages"]:
            raise PlanError(f"package {package} not in {iodb_path}")
        meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
        self.pins = {}
        for pin, loc in iodb["packages"][package].items():
            info = meta.get((loc["row"], loc["col"], loc["pio"]))
            if info is None:
                raise PlanError(f"pin {pin} has no PIO metadata")
            self.pins[pin] = {
                "pin": pin,
                "row": loc["row"],
                "col": loc["col"],
                "pio": loc["pio"],
                "bank": info["bank"],
                "function": info.get("function", ""),
            }
        self.by_site = {(p["row"], p["col"], p["pio"]): p for p in self.pins.values()}
        self.used = {}

    def by_function(self, function):
        found = [p for p in self.pins.values() if p["function"] == function]
        if len(found) != 1:
            raise PlanError(f"function {function} found on {len(found)} pins")
        return found[0]

    def partner(self, pin):
        other = {"A": "B", "B": "A", "C": "D", "D": "C"}[pin["pio"]]
        return self.by_site.get((pin["row"], pin["col"], other))

    def pairs(self, bank, pios=("A", "C")):
        found = []
        for pin in self.pins.values():
            if pin["bank"] != bank or pin["pio"] not in pios:
                continue
            complement = self.partner(pin)
            if complement is None:
                continue
            found.append((pin, complement))
        return found

    def claim(self, pin, port):
        if pin["pin"] in self.used:
            raise PlanError(f"pin {pin['pin']} claimed by {self.used[pin['pin']]} and {port}")
        self.used[pin["pin"]] = port


def edge_distance(pin, anchor):
    return (abs(pin["row"] - anchor["row"]) + abs(pin["col"] - anchor["col"]), pin["row"], pin["col"], pin["pio"])


def free_pairs(device, bank, anchor, pios=("A", "C")):
    # special-function pins (clock inputs, PLL inputs, VREF) are kept free
    pairs = [
        (true, complement)
        for true, complement in device.pairs(bank, pios)
        if not true["function"] and not complement["function"]
        and true["pin"] not in device.used and complement["pin"] not in device.used
    ]
    return sorted(pairs, key=lambda pair: edge_distance(pair[0], anchor))


def free_singles(device, bank, anchor):
    pins = [
        p for p in device.pins.values()
        if p["bank"] == bank and not p["function"] and p["pin"] not in device.used
    ]
    return sorted(pins, key=lambda p: edge_distance(p, anchor))


def plan(device, ports):
    by_name = {p["name"]: p for p in ports}
    placed = {}

    def place(name, pin, complement=None, role=""):
        if name not in by_name:
            raise PlanError(f"plan names port {name}, which is not in the interface table")
        port = by_name[name]
        if port["bank"] != pin["bank"]:
            raise PlanError(f"{name}: interface gives bank {port['bank']}, rule gives bank {pin['bank']}")
        differential = port["standard"] == "LVDS25"
        if differential != (complement is not None):
            raise PlanError(f"{name}: differential standard and pair assignment disagree")
        if differential and pin["pio"] not in ("A", "C"):
            raise PlanError(f"{name}: differential port on complement pin {pin['pin']}")
        if differential and port["dir"] == "out" and pin["pio"] != "A":
            raise PlanError(f"{name}: LVDS output needs an A/B pair, got {pin['pin']}")
        device.claim(pin, name)
        if complement is not None:
            device.claim(complement, name + " (complement)")
        placed[name] = {"port": port, "pin": pin, "complement": complement, "role": role}

    def bus(base):
        names = [p["name"] for p in ports if p["name"].startswith(base + "[")]
        return sorted(names, key=lambda n: int(n[n.index("[") + 1:-1]))

    # clock inputs on their dedicated pins
    for name, function in (("left_clk", "PCLKT6_0"), ("right_clk", "PCLKT3_0"),
                           ("osc_clk", "PCLKT0_0"), ("usb_clk", "PCLKT0_1")):
        pin = device.by_function(function)
        differential = by_name[name]["standard"] == "LVDS25"
        place(name, pin, device.partner(pin) if differential else None, function)

    # capture sides, lanes nearest the forwarded clock
    for side, clock, train, extra in (("left", "left_clk", "left_train", ["trigger"]),
                                      ("right", "right_clk", "right_train", [])):
        anchor = placed[clock]["pin"]
        bank = anchor["bank"]
        lanes = bus(side + "_lane")
        pairs = free_pairs(device, bank, anchor)
        if len(pairs) < len(lanes) + 1:
            raise PlanError(f"bank {bank}: {len(pairs)} free pairs for {len(lanes)} lanes")
        for name, (true, complement) in zip(lanes, pairs):
            place(name, true, complement, "lane")
        singles_pair = free_pairs(device, bank, anchor)[0]
        for name, pin in zip(extra + [train], singles_pair):
            place(name, pin, role="single-ended")

    # output link on A/B pairs of bank 7, starting next to the bank 6 boundary
    link = ["link_clk"] + bus("link_data")
    boundary = max((p for p in device.pins.values() if p["bank"] == 7), key=lambda p: p["row"])
    pairs = free_pairs(device, 7, boundary, pios=("A",))
    if len(pairs) < len(link):
        raise PlanError(f"bank 7: {len(pairs)} free A/B pairs for {len(link)} link pairs")
    for name, (true, complement) in zip(link, pairs):
        place(name, true, complement, "true LVDS output")

    # usb bridge in bank 0 around its clock
    usb = [p["name"] for p in ports if p["name"].startswith("usb_") and p["name"] != "usb_clk"]
    singles = free_singles(device, 0, placed["usb_clk"]["pin"])
    if len(singles) < len(usb):
        raise PlanError(f"bank 0: {len(singles)} free pins for {len(usb)} USB signals")
    for name, pin in zip(usb, singles):
        place(name, pin)

    # hyperram first, then reset and leds, from the bank 0 end of bank 1
    bank1 = [p["name"] for p in ports if p["name"].startswith("hram_")]
    bank1 += ["reset_n"] + bus("led")
    anchor = min((p for p in device.pins.values() if p["bank"] == 1), key=lambda p: p["col"])
    singles = free_singles(device, 1, anchor)
    if len(singles) < len(bank1):
        raise PlanError(f"bank 1: {len(singles)} free pins for {len(bank1)} signals")
    for name, pin in zip(bank1, singles):
        place(name, pin)

    missing = [p["name"] for p in ports if p["name"] not in placed]
    if missing:
        raise PlanError("ports without a pin: " + ", ".join(missing))
    return placed


def lpf_text(placed, generator_line):
    out = [generator_line, ""]

    def port_lines(name):
        entry = placed[name]
        port = entry["port"]
        io_type = IO_TYPE[port["standard"]]
        extra = " DIFFRESISTOR=100" if io_type == "LVDS" and port["dir"] == "in" else ""
        return [
            f'LOCATE COMP "{name}" SITE "{entry["pin"]["pin"]}";',
            f'IOBUF PORT "{name}" IO_TYPE={io_type}{extra};',
        ]

    frequency = dict(CLOCKS)

    def group(title, names):
        out.append(f"# {title}")
        for name in names:
            if name in frequency:
                out.append(f'FREQUENCY PORT "{name}" {frequency[name]:.1f} MHz;')
            out.extend(port_lines(name))
        out.append("")

    names = list(placed)
    select = lambda prefix: [n for n in names if n.startswith(prefix)]
    group("board oscillator, pll reference", ["osc_clk"])
    group("left cable, left_clk domain", ["left_clk"] + select("left_lane") + ["trigger", "left_train"])
    group("right cable, right_clk domain", ["right_clk"] + select("right_lane") + ["right_train"])
    group("output link, link clock domain", ["link_clk"] + select("link_data"))
    group("usb fifo bridge, usb_clk domain", ["usb_clk"] + [n for n in select("usb_") if n != "usb_clk"])
    group("hyperram, hram clock domain", select("hram_"))
    group("reset button and status leds", ["reset_n"] + select("led"))

    out.append("# internal clocks")
    for net, mhz, _ in INTERNAL_CLOCKS:
        out.append(f'FREQUENCY NET "{net}" {mhz:.1f} MHz;')
    return "\n".join(out) + "\n"


def rst_tables(placed):
    lines = []
    banks = sorted({e["pin"]["bank"] for e in placed.values()})
    for bank in banks:
        rows = []
        for name, entry in placed.items():
            if entry["pin"]["bank"] != bank:
                continue
            pin = entry["pin"]
            pair = f'{pin["pin"]}/{entry["complement"]["pin"]} ({pin["pio"]}/{entry["complement"]["pio"]})' if entry["complement"] else ""
            function = pin["function"] or entry["role"] or "I/O"
            rows.append((name, pin["pin"], pair, function))
        header = ("Port", "Pin", "Pair", "Function")
        widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
        rule = "  ".join("=" * w for w in widths)
        fmt = lambda r: "  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip()
        lines += [f"Bank {bank} ({BANK_VCCIO[bank]})", "", rule, fmt(header), rule]
        lines += [fmt(r) for r in rows]
        lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Choose the bf_top pins and write the LPF.")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--package", default=PACKAGE)
    parser.add_argument("--interface", default=str(REPO / "doc" / "interface.rst"))
    parser.add_argument("--output", default=str(REPO / "constraints" / "bf_top.lpf"))
    parser.add_argument("--tables", action="store_true", help="print the per-bank tables as RST")
    args = parser.parse_args()

    try:
        ports = read_ports(args.interface)
        device = Device(args.iodb, args.package)
        placed = plan(device, ports)
    except (PlanError, OSError, KeyError, ValueError) as error:
        print(f"pinplan: {error}", file=sys.stderr)
        return 1

    generator = f"# generated by tools/pinplan.py from the Trellis iodb ({args.package}), do not edit"
    Path(args.output).write_text(lpf_text(placed, generator))
    used = len(device.used)
    print(f"pinplan: {len(placed)} ports, {used} of {USER_IO} user pins, written {args.output}")
    if args.tables:
        print(rst_tables(placed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
