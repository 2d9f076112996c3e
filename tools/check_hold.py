#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

import check_crossings


class CheckError(Exception):
    pass


# routed cell type and port to the timing database's cell and pins; a routed port that may sit
# on either of a pair of database pins takes the larger of their hold times
SLICE_PINS = {"DI": ("DI0", "DI1"), "M": ("M0", "M1"), "CE": ("CE",), "LSR": ("LSR",)}
RAM_PINS = {"WD": ("WD0", "WD1"), "WRE": ("WRE",), "WAD0": ("WAD0",), "WAD1": ("WAD1",), "WAD2": ("WAD2",),
            "WAD3": ("WAD3",)}

# Pins whose hold time the Trellis timing database does not give. They are taken as 0 ns and
# listed in the report, because nextpnr has no other figure for them either.
ASSUMED_ZERO = {("IOLOGIC", "LOADN"), ("IOLOGIC", "MOVE"), ("SIOLOGIC", "LOADN"), ("SIOLOGIC", "MOVE")}

# nextpnr 0.11 gives every arc from a DCC to the sinks of its global a delay of 0 ns, so the
# routed clock net has no skew to offer. The spread of arrival between two sinks of one global in
# different tiles is bounded by this assumed figure instead. Sinks in one tile share one clock wire.
GLOBAL_SPREAD = 0.3


def read_database(path):
    with open(path) as handle:
        cells = json.load(handle)
    holds = defaultdict(float)
    for name, entries in cells.items():
        base = name.split(":", 1)[0]
        for entry in entries:
            if entry.get("type") != "SetupHold" or not isinstance(entry.get("pin"), str):
                continue
            key = (base, entry["pin"])
            holds[key] = max(holds[key], max(entry["hold"]) / 1000.0)
    if not holds:
        raise CheckError(f"{path}: no SetupHold entries")
    return holds


def database_pins(cell_type, port):
    if cell_type == "TRELLIS_FF":
        return [("SLOGICB", pin) for pin in SLICE_PINS.get(port, ())]
    if cell_type == "TRELLIS_COMB":
        return [("SDPRAME", pin) for pin in RAM_PINS.get(port, ())]
    if cell_type in ("IOLOGIC", "SIOLOGIC"):
        return [("IOLOGIC", port)]
    return [(cell_type, port)]


def parse_event(event):
    if event == "<async>":
        return None
    match = re.fullmatch(r"(posedge|negedge) (\S+)", event)
    if not match:
        raise CheckError(f"unparsed clock event {event!r}")
    return match.group(1), match.group(2)


def tile(cells, name):
    bel = cells[name].get("attributes", {}).get("NEXTPNR_BEL")
    if not bel:
        raise CheckError(f"cell {name} is not placed")
    return tuple(bel.split("/")[:2])


def is_global(netnames, clock):
    if clock not in netnames:
        raise CheckError(f"clock {clock} is not a net of the routed design")
    flag = str(netnames[clock].get("attributes", {}).get("ECP5_IS_GLOBAL", "0"))
    return set(flag) <= {"0", "1"} and "1" in flag


def check(routed_path, report_path, database_path, spread=GLOBAL_SPREAD):
    holds = read_database(database_path)
    with open(routed_path) as handle:
        routed = json.load(handle)
    modules = list(routed.get("modules", {}).values())
    if len(modules) != 1:
        raise CheckError(f"{routed_path}: expected one module, found {len(modules)}")
    cells = modules[0]["cells"]
    netnames = modules[0].get("netnames", {})
    try:
        netlist = check_crossings.Netlist(routed)
    except check_crossings.CheckError as problem:
        raise CheckError(str(problem))
    globals_checked = {}
    with open(report_path) as handle:
        report = json.load(handle)
    for section in ("detailed_net_timings", "fmax"):
        if section not in report:
            raise CheckError(f"{report_path}: no {section} section (run nextpnr with --detailed-timing-report)")
    periods = {clock: 1000.0 / figures["constraint"] for clock, figures in report["fmax"].items()}

    worst = {}
    unskewed = {}
    tolerated = {}
    counts = defaultdict(int)
    assumed = defaultdict(int)
    unknown = set()
    other = 0
    from_pins = defaultdict(int)
    for net in report["detailed_net_timings"]:
        launch = parse_event(net["event"])
        for endpoint in net["endpoints"]:
            capture = parse_event(endpoint["event"])
            if launch is None or capture is None or launch[1] != capture[1]:
                other += 1
                continue
            clock = capture[1]
            if endpoint["cell"] not in cells:
                raise CheckError(f"endpoint cell {endpoint['cell']} is not in the routed netlist")
            cell_type = cells[endpoint["cell"]]["type"]
            known = [holds[key] for key in database_pins(cell_type, endpoint["port"]) if key in holds]
            if known:
                hold = max(known)
            elif (cell_type, endpoint["port"]) in ASSUMED_ZERO:
                hold = 0.0
                assumed[(cell_type, endpoint["port"])] += 1
            else:
                unknown.add((cell_type, endpoint["port"]))
                continue
            arrival = float(endpoint["delay"][0])

            # a launch on the other edge is held by half a period
            if launch[0] != capture[0]:
                if clock not in periods:
                    raise CheckError(f"no period for clock {clock}")
                arrival += periods[clock] / 2

            # launch clock later than capture clock by up to the spread, unless every launching
            # register shares the capture register's tile. A path with no launching register starts
            # at a pin (an input cell's own delay line), where the interface budget holds the skew.
            if clock not in globals_checked:
                globals_checked[clock] = is_global(netnames, clock)
            if not globals_checked[clock]:
                raise CheckError(f"clock {clock} is not on a global network, so its skew has no bound here")
            try:
                bit = netlist.net_of(endpoint["cell"], endpoint["port"])
                if bit is None:
                    raise CheckError(f"{endpoint['cell']}.{endpoint['port']} is not connected in the routed design")
                launchers = {source for source, source_clock, _ in netlist.sources(bit)
                             if source_clock == check_crossings.clock_name(clock)}
            except check_crossings.CheckError as problem:
                raise CheckError(str(problem))
            here = tile(cells, endpoint["cell"])
            local = all(tile(cells, source) == here for source in launchers)
            skew = 0.0 if local else spread
            if not launchers:
                from_pins[clock] += 1

            slack = arrival - hold - skew
            counts[clock] += 1
            if clock not in worst or slack < worst[clock][0]:
                worst[clock] = (slack, endpoint["cell"], endpoint["port"], hold, skew)
            if clock not in unskewed or arrival - hold < unskewed[clock]:
                unskewed[clock] = arrival - hold
            if not local and (clock not in tolerated or arrival - hold < tolerated[clock]):
                tolerated[clock] = arrival - hold

    if unknown:
        pins = ", ".join(f"{cell_type}.{port}" for cell_type, port in sorted(unknown))
        raise CheckError(f"no hold time for {pins}")
    if not counts:
        raise CheckError("no same-clock endpoint found")
    return worst, unskewed, tolerated, counts, assumed, other, from_pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("report")
    parser.add_argument("--database", required=True, help="Trellis timing cells.json of the speed grade")
    parser.add_argument("--global-spread", type=float, default=GLOBAL_SPREAD,
                        help="assumed spread of clock arrival between tiles on one global, ns")
    parser.add_argument("--output")
    args = parser.parse_args()

    try:
        worst, unskewed, tolerated, counts, assumed, other, from_pins = check(args.routed, args.report, args.database,
                                                                   args.global_spread)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"check_hold: {error}", file=sys.stderr)
        return 2

    lines = [f"clock skew: {args.global_spread:.3f} ns between tiles on one global (assumed), 0 ns within a tile",
             "no skew: worst slack with the skew taken as 0 ns, tolerated: largest skew between tiles that holds",
             f"{'clock':44} {'endpoints':>9} {'no skew':>9} {'tolerated':>9} {'worst ns':>9}  "
             "endpoint (hold ns, skew ns)"]
    failed = False
    for clock in sorted(worst):
        slack, cell, port, hold, skew = worst[clock]
        verdict = "" if slack >= 0 else "  FAIL"
        failed |= slack < 0
        spare = f"{tolerated[clock]:9.3f}" if clock in tolerated else f"{'-':>9}"
        lines.append(f"{clock:44} {counts[clock]:9d} {unskewed[clock]:9.3f} {spare} {slack:9.3f}  "
                     f"{cell}.{port} ({hold:.3f}, {skew:.3f}){verdict}")
    for clock, number in sorted(from_pins.items()):
        lines.append(f"no launching register, taken without skew: {number} endpoints on {clock}")
    for (cell_type, port), number in sorted(assumed.items()):
        lines.append(f"assumed hold 0 ns: {cell_type}.{port} on {number} endpoints")
    lines.append(f"crossing or asynchronous endpoints left to the crossing check: {other}")
    lines.append("hold FAIL" if failed else "hold met")
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
