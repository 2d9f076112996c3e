#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys

METHODS = {"sync", "gray", "handshake", "fifo", "bram", "reset", "reset-direct", "related"}
DIRECT_METHODS = {"sync", "gray"}
RESET_METHODS = {"reset", "reset-direct"}
RESET_SYNCHRONIZER = "rtl/lib/bf_reset_sync.sv"

CLOCK_NETWORK = {"DCCA", "DCSC", "EHXPLLL", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF", "TRELLIS_ECLKBUF",
                 "GSR", "SGSR", "PUR", "OSCG", "DTR", "USRMCLK", "JTAGG", "SEDGA", "DELAYF", "DELAYG",
                 "DLLDELD", "DDRDLLA", "PCSCLKDIV", "EXTREFB", "DCUA"}
COMBINATIONAL = {"TRELLIS_RAMW", "CCU2C", "LUT4", "PFUMX", "L6MUX21"}
EXTERNAL = {"TRELLIS_IO"}
IOLOGIC = {"IOLOGIC", "SIOLOGIC"}
# nextpnr times every IOLOGIC input against CLK except these, which includes the DELAYF
# controls (LOADN, MOVE, DIRECTION) that it packs into the IOLOGIC
IOLOGIC_UNTIMED = {"CLK", "ECLK", "PADDI", "DI", "DQSR90", "DQSW", "DQSW270"}
IOLOGIC_OUTPUT = re.compile(r"^RXDATA\d+$")
DPRAM_READ = ("A", "B", "C", "D")


class CheckError(Exception):
    pass


def clock_name(net):
    name = net
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    if name.endswith("$TRELLIS_IO_IN"):
        name = name[:-len("$TRELLIS_IO_IN")]
    return name


def event_clock(event):
    if event == "<async>":
        return None
    edge, _, net = event.partition(" ")
    if edge not in ("posedge", "negedge") or not net:
        raise CheckError(f"unparsed clock event {event!r}")
    return clock_name(net)


def read_table(path):
    entries = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 7:
                raise CheckError(f"{path}:{number}: expected 7 fields, found {len(fields)}")
            name, source, destination, source_cells, destination_cells, bound, method = fields
            if method not in METHODS:
                raise CheckError(f"{path}:{number}: method {method} is not one of {sorted(METHODS)}")
            if method == "bram":
                if bound != "-":
                    raise CheckError(f"{path}:{number}: a bram crossing has no delay bound, write -")
                limit = None
            else:
                try:
                    limit = float(bound)
                except ValueError:
                    raise CheckError(f"{path}:{number}: bound {bound!r} is not a number of ns")
            if source == destination:
                raise CheckError(f"{path}:{number}: source and destination clock are both {source}")
            entries.append({"name": name, "source": source, "destination": destination,
                            "source_cells": source_cells, "destination_cells": destination_cells,
                            "limit": limit, "method": method, "line": number, "hits": 0})
    if len({entry["name"] for entry in entries}) != len(entries):
        raise CheckError(f"{path}: crossing names are not unique")
    return entries


class Netlist:
    def __init__(self, routed):
        modules = list(routed["modules"].values())
        if len(modules) != 1:
            raise CheckError(f"routed netlist has {len(modules)} modules, expected 1")
        module = modules[0]
        self.cells = module["cells"]
        self.bit_name = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if bit not in self.bit_name or self.bit_name[bit].startswith("$") and not name.startswith("$"):
                    self.bit_name[bit] = name
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port)
        self.memo = {}

    def net_of(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def clock_of(self, cell, port):
        bit = self.net_of(cell, port)
        return clock_name(self.bit_name.get(bit, str(bit))) if bit is not None else None

    def pin_domain(self, cell, port):
        """Clock of a registered pin, '' for a combinational pin, None for a pin outside timing."""
        info = self.cells[cell]
        kind = info["type"]
        if kind == "TRELLIS_FF":
            return None if port == "CLK" else self.clock_of(cell, "CLK")
        if kind == "TRELLIS_COMB":
            if info["parameters"].get("MODE") == "DPRAM" and port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3",
                                                                      "WRE"):
                return self.clock_of(cell, "WCK")
            return None if port == "WCK" else ""
        if kind == "DP16KD":
            match = re.match(r"^(DI|DO|AD|CE|OCE|WE|CS|RST)([AB])\d*$", port)
            if not match:
                return None
            # a 36-bit block RAM writes both data halves on port A and reads both on port B
            if int(str(info["parameters"].get("DATA_WIDTH_A", "0")), 2) == 36 and match.group(1) in ("DI", "DO"):
                return self.clock_of(cell, "CLKA" if match.group(1) == "DI" else "CLKB")
            return self.clock_of(cell, "CLK" + match.group(2))
        if kind in ("MULT18X18D", "ALU54B"):
            used = {value for key, value in info["parameters"].items()
                    if key.startswith("REG_") and key.endswith("_CLK") and value.strip() != "NONE"}
            if port.startswith("CLK"):
                return None
            if not used:
                return ""
            clocks = {self.clock_of(cell, clock.strip()) for clock in used}
            if len(clocks) != 1:
                raise CheckError(f"{cell} ({kind}) uses registers on several clocks, not supported")
            return clocks.pop()
        if kind in IOLOGIC:
            if port in IOLOGIC_UNTIMED:
                return None
            if info["port_directions"].get(port) == "output" and not IOLOGIC_OUTPUT.match(port):
                return None
            return self.clock_of(cell, "CLK")
        if kind in COMBINATIONAL:
            return ""
        if kind in EXTERNAL or kind in CLOCK_NETWORK:
            return None
        raise CheckError(f"{cell}: cell type {kind} is not known to this check")

    def is_reset_pin(self, cell, port):
        """True for an asynchronous reset input, where a crossing is a reset and not data."""
        info = self.cells[cell]
        kind = info["type"]
        mode = str(info["parameters"].get("SRMODE" if kind == "TRELLIS_FF" else "RESETMODE", "")).strip()
        if kind == "TRELLIS_FF":
            return port == "LSR" and mode == "ASYNC"
        if kind in IOLOGIC:
            return port == "LSR"
        if kind in ("DP16KD", "MULT18X18D", "ALU54B"):
            return port.startswith("RST") and mode == "ASYNC"
        return False

    def reset_synchronizer_fault(self, cell, port):
        """Why an asynchronous reset at cell.port does not enter a reset synchronizer, or None."""
        if self.cells[cell]["type"] != "TRELLIS_FF" or not self.location(cell).startswith(RESET_SYNCHRONIZER + ":"):
            return f"ends on {cell}, which is not a flip-flop of {RESET_SYNCHRONIZER}"
        reset = self.net_of(cell, port)

        # walk back along the stage chain to the flop whose data does not come from another stage
        stage, seen = cell, {cell}
        while True:
            drivers = [self.driver.get(self.net_of(stage, pin)) for pin in ("DI", "M")]
            previous = [driver[0] for driver in drivers if driver is not None and driver[0] not in seen
                        and self.cells[driver[0]]["type"] == "TRELLIS_FF"
                        and self.location(driver[0]).startswith(RESET_SYNCHRONIZER + ":")]
            if not previous:
                break
            stage = previous[0]
            seen.add(stage)
        if stage != cell and (not self.is_reset_pin(stage, "LSR") or self.net_of(stage, "LSR") != reset):
            return f"ends on {cell}, a later stage of a reset synchronizer whose first stage {stage} it does not reset"
        return None

    def location(self, cell):
        """RTL source of a cell as file:line, or '' where synthesis left none."""
        source = str(self.cells[cell].get("attributes", {}).get("src", "")).split("|")[0]
        return re.sub(r"\.\d+(-\d+\.\d+)?$", "", source) if source.startswith("rtl/") else ""

    def sources(self, bit, depth=0):
        """Registered startpoints behind a net, as (cell, clock, direct)."""
        if bit in self.memo:
            return self.memo[bit]
        if depth > 200:
            raise CheckError(f"combinational depth over 200 behind net {self.bit_name.get(bit, bit)}")
        self.memo[bit] = set()
        found = set()
        driver = self.driver.get(bit)
        if driver is not None:
            cell, port = driver
            info = self.cells[cell]
            domain = self.pin_domain(cell, port)
            if domain:
                found.add((cell, domain, True))
            elif domain == "":
                if info["type"] == "TRELLIS_COMB" and info["parameters"].get("MODE") == "DPRAM":
                    found.add((cell, self.clock_of(cell, "WCK"), False))
                    inputs = DPRAM_READ
                else:
                    inputs = [name for name, direction in info["port_directions"].items() if direction == "input"]
                for name in inputs:
                    upstream = self.net_of(cell, name)
                    if upstream is None or self.pin_domain(cell, name) != "":
                        continue
                    for source, clock, _ in self.sources(upstream, depth + 1):
                        found.add((source, clock, False))
        self.memo[bit] = found
        return found

    def crossings(self):
        found = {}
        for cell, info in self.cells.items():
            for port, direction in info["port_directions"].items():
                if direction != "input":
                    continue
                domain = self.pin_domain(cell, port)
                bit = self.net_of(cell, port)
                if not domain or bit is None:
                    continue
                reset = self.is_reset_pin(cell, port)
                for source, clock, direct in self.sources(bit):
                    if clock is None or clock == domain:
                        continue
                    key = (source, cell, reset)
                    record = found.setdefault(key, {"source": source, "destination": cell, "source_clock": clock,
                                                    "destination_clock": domain, "pins": set(), "direct": True,
                                                    "reset": reset})
                    record["pins"].add(port)
                    record["direct"] = record["direct"] and direct
            if info["type"] == "DP16KD":
                first, second = self.clock_of(cell, "CLKA"), self.clock_of(cell, "CLKB")
                if first and second and first != second:
                    found[(cell, cell, False)] = {"source": cell, "destination": cell, "source_clock": first,
                                                  "destination_clock": second, "pins": set(), "direct": True,
                                                  "reset": False, "internal": True}
        for record in found.values():
            for end in ("source", "destination"):
                record[end + "_names"] = (record[end], self.location(record[end]))
        return list(found.values())


def endpoint_arrivals(report):
    """Least and greatest routed arrival at every timed pin, over every launch clock."""
    if "detailed_net_timings" not in report:
        raise CheckError("report has no detailed_net_timings section (run nextpnr with --detailed-timing-report)")
    arrivals = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            clock = event_clock(endpoint["event"])
            key = (endpoint["cell"], endpoint["port"], clock)
            low, high = float(endpoint["delay"][0]), float(endpoint["delay"][1])
            if key in arrivals:
                low, high = min(arrivals[key][0], low), max(arrivals[key][1], high)
            arrivals[key] = (low, high)
    return arrivals


def clock_periods(report):
    if "fmax" not in report:
        raise CheckError("report has no fmax section")
    return {clock_name(name): 1000.0 / float(figures["constraint"]) for name, figures in report["fmax"].items()}


def check(routed, report, entries):
    netlist = Netlist(routed)
    arrivals = endpoint_arrivals(report)
    periods = clock_periods(report)
    failures = []
    rows = []
    for crossing in sorted(netlist.crossings(), key=lambda item: (item["destination"], item["source"])):
        delay = None
        if not crossing.get("internal"):
            delays = []
            for pin in sorted(crossing["pins"]):
                key = (crossing["destination"], pin, crossing["destination_clock"])
                if key not in arrivals:
                    raise CheckError(f"report has no routed arrival at {crossing['destination']}.{pin}")
                delays.append(arrivals[key])
            earliest = min(low for low, _ in delays)
            delay = max(high for _, high in delays)
        ends = []
        for end in ("source", "destination"):
            name, location = crossing[end + "_names"]
            ends.append(f"{name} [{location}]" if location else name)
        label = (f"{ends[0]} ({crossing['source_clock']}) -> {ends[1]} ({crossing['destination_clock']}"
                 + (", reset)" if crossing["reset"] else ")"))
        # a path takes the first matching line of its own kind (reset pin or data pin), and
        # only without one the first matching line, which then fails on its kind
        matching = [entry for entry in entries
                    if entry["source"] == crossing["source_clock"]
                    and entry["destination"] == crossing["destination_clock"]
                    and any(fnmatch.fnmatchcase(name, entry["source_cells"]) for name in crossing["source_names"])
                    and any(fnmatch.fnmatchcase(name, entry["destination_cells"])
                            for name in crossing["destination_names"])]
        entry = next((entry for entry in matching if (entry["method"] in RESET_METHODS) == crossing["reset"]),
                     matching[0] if matching else None)
        if entry is None:
            failures.append(f"unlisted crossing: {label}" + (f", {delay:.3f} ns" if delay is not None else ""))
            continue
        entry["hits"] += 1
        entry["worst"] = max(entry.get("worst", 0.0), delay or 0.0)
        if crossing["reset"] != (entry["method"] in RESET_METHODS):
            failures.append(f"{entry['name']}: {label} "
                            + ("ends on an asynchronous reset pin, listed as " + entry["method"] if crossing["reset"]
                               else "ends on a data or enable pin, listed as " + entry["method"]))
            continue
        if entry["method"] == "reset":
            for pin in sorted(crossing["pins"]):
                fault = netlist.reset_synchronizer_fault(crossing["destination"], pin)
                if fault:
                    failures.append(f"{entry['name']}: {label} {fault}")
                    break
        if entry["method"] == "bram":
            if not crossing.get("internal"):
                failures.append(f"{entry['name']}: {label} is a register path, not a block RAM")
            continue
        if crossing.get("internal"):
            failures.append(f"{entry['name']}: {label} is a dual-clock block RAM, listed as {entry['method']}")
            continue
        if entry["method"] in DIRECT_METHODS and not crossing["direct"]:
            failures.append(f"{entry['name']}: {label} passes through logic before the first synchronizer flop")
        if delay > entry["limit"]:
            failures.append(f"{entry['name']}: {label} has {delay:.3f} ns, over its {entry['limit']:.3f} ns bound")
        if entry["method"] == "gray":
            entry["earliest"] = min(entry.get("earliest", earliest), earliest)
            entry["latest"] = max(entry.get("latest", delay), delay)

    for entry in entries:
        if entry["hits"] == 0:
            failures.append(f"{entry['name']}: table line {entry['line']} matches no crossing in the design")
        worst = f"{entry['worst']:.3f}" if entry["hits"] and entry["limit"] is not None else "-"
        limit = f"{entry['limit']:.3f}" if entry["limit"] is not None else "-"
        skew = skew_limit = "-"

        # successive codes of a Gray pointer leave the source one source period apart, and the
        # receiver must see each within one of its own periods, so the bits may differ by less than the
        # smaller period. The row's bound limits each bit alone and is often the larger period.
        if entry["method"] == "gray" and "latest" in entry:
            for clock in (entry["source"], entry["destination"]):
                if clock not in periods:
                    raise CheckError(f"{entry['name']}: report has no period for clock {clock}")
            spread = entry["latest"] - entry["earliest"]
            allowed = min(periods[entry["source"]], periods[entry["destination"]])
            skew, skew_limit = f"{spread:.3f}", f"{allowed:.3f}"
            if spread >= allowed:
                failures.append(f"{entry['name']}: Gray pointer bits arrive {spread:.3f} ns apart "
                                f"({entry['earliest']:.3f} to {entry['latest']:.3f} ns), not below {allowed:.3f} ns")
        rows.append((entry["name"], entry["source"], entry["destination"], entry["method"],
                     str(entry["hits"]), worst, limit, skew, skew_limit))
    return rows, failures


def main():
    parser = argparse.ArgumentParser(
        description="Check every clock crossing of a routed design against the crossing table.",
        formatter_class=argparse.RawDescriptionHelpFormatter,
        epilog="""table lines, with # comments:
  NAME SOURCE_CLOCK DESTINATION_CLOCK SOURCE_CELLS DESTINATION_CELLS MAX_NS METHOD
clocks are the clock net names less $glbnet$ and $TRELLIS_IO_IN. Cells are
fnmatch patterns on the routed cell name or on the RTL source of the cell as
file:line (rtl/host/bf_regs.sv:*), because synthesis renames many registers
after the nets they feed. METHOD is one of sync, gray, handshake, fifo, bram,
reset or related (two outputs of one PLL with a fixed phase, so the path is
bounded by the time from launch to capture edge). sync and gray paths must run
from flop to flop without logic. A gray line covers the bits of one pointer,
and their routed arrivals must differ by less than the smaller of the two
clock periods. A reset or reset-direct line covers paths that end on
asynchronous reset pins, and no other line does. A reset path must end on a
flop of rtl/lib/bf_reset_sync.sv whose first stage it also resets. A
reset-direct path may end on any asynchronous reset pin, for a reset that
only changes while the destination clock is stopped or that comes from a
related clock, with the reason in a comment. A bram line covers a dual-clock
DP16KD and has - for MAX_NS. The delay of a path is the worst routed arrival
at its end pin over every launch clock that reaches the pin, because the
report does not tell the launch clocks apart.""")
    parser.add_argument("routed", help="nextpnr --write JSON of the routed design")
    parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("table", help="crossing table")
    parser.add_argument("--output", help="also write the result to this file")
    args = parser.parse_args()

    try:
        entries = read_table(args.table)
        with open(args.routed) as handle:
            routed = json.load(handle)
        with open(args.report) as handle:
            report = json.load(handle)
        rows, failures = check(routed, report, entries)
    except (OSError, ValueError, KeyError, CheckError) as problem:
        print(f"check_crossings: FAIL, {problem}", file=sys.stderr)
        return 2

    header = ("crossing", "from", "to", "method", "paths", "worst ns", "bound ns", "skew ns", "skew bound ns")
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines += failures
    lines.append(f"check_crossings: {'FAIL' if failures else 'PASS'}, {sum(int(row[4]) for row in rows)} "
                 f"crossing paths in {len(rows)} table lines, {len(failures)} failures")
    text = "\n".join(lines)
    print(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
