#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import tempfile

DEVICE_FLAGS = ["--85k", "--package", "CABGA756", "--speed", "8"]
STROBE = "hram_rwds"
DATA = [f"hram_dq[{bit}]" for bit in range(8)]
CLOCK_PORTS = {"TRELLIS_FF": "CLK", "TRELLIS_COMB": "WCK", "TRELLIS_RAMW": "WCK", "IOLOGIC": "CLK",
               "SIOLOGIC": "CLK"}
DATA_PORTS = {"DI", "M", "WD", "WD0", "WD1"}

# a quarter clock of strobe delay puts the capture edge in the middle of the byte; a setting below
# it takes back a routed strobe path that is longer than the data paths
QUARTER_CLOCK_TAPS = 100
TAP_NS = 0.025

# the write-data slice of a LUT RAM passes its inputs to the RAM cells without delay
RAM_WRITE_DATA = {"A1": "WDO1", "B1": "WDO3", "C1": "WDO0", "D1": "WDO2"}


class PathError(Exception):
    pass


# run inside nextpnr: follow each pad through input delay cells and clock buffers to its endpoints
def trace(ctx, port):
    try:
        pad = ctx.cells[port + "$tr_io"]
    except (KeyError, IndexError):
        return None
    start = pad.ports["O"].net if "O" in pad.ports else None
    if start is None:
        return None
    endpoints = []
    pending = [(start, 0.0, [], [])]
    while pending:
        net, arrival, hops, through = pending.pop()
        for user in net.users:
            cell, pin = user.cell, str(user.port)
            kind = str(cell.type)
            delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            hop = hops + [{"net": str(net.name), "to": f"{cell.name}.{pin}", "ns": round(delay, 4)}]
            onward = None
            if kind in ("IOLOGIC", "SIOLOGIC") and pin == "PADDI":
                onward = "INDD"
            elif kind == "DCCA" and pin == "CLKI":
                onward = "CLKO"
            elif kind == "TRELLIS_RAMW" and pin in RAM_WRITE_DATA:
                onward = RAM_WRITE_DATA[pin]
            if onward is not None:
                following = cell.ports[onward].net if onward in cell.ports else None
                if following is None:
                    continue
                step = {"cell": str(cell.name), "type": kind}
                if "DELAY.DEL_VALUE" in cell.params:
                    step["delay_taps"] = int(str(cell.params["DELAY.DEL_VALUE"]).strip(), 2)
                pending.append((following, arrival + delay, hop, through + [step]))
                continue
            clock_port = CLOCK_PORTS.get(kind)
            clock = None
            if clock_port and clock_port in cell.ports and cell.ports[clock_port].net is not None:
                clock = str(cell.ports[clock_port].net.name)
            endpoints.append({"cell": str(cell.name), "port": pin, "type": kind, "clock": clock,
                              "ns": round(arrival + delay, 4), "hops": hop, "through": through})
    return endpoints


def dump_from_nextpnr(ctx):
    ports = json.loads(os.environ["IO_PATHS_PORTS"])
    content = {"ports": {port: trace(ctx, port) for port in ports}}
    with open(os.environ["IO_PATHS_DUMP"], "w") as handle:
        json.dump(content, handle, indent=1)


def run_nextpnr(routed, ports, nextpnr, flags):
    with tempfile.TemporaryDirectory() as folder:
        dump = os.path.join(folder, "paths.json")
        environment = dict(os.environ, IO_PATHS_DUMP=dump, IO_PATHS_PORTS=json.dumps(ports))
        command = [nextpnr] + flags + ["-q", "--json", routed, "--run", os.path.abspath(__file__)]
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True)
        if result.returncode != 0 or not os.path.exists(dump):
            tail = "\n".join(result.stdout.splitlines()[-5:])
            raise PathError(f"nextpnr failed with exit code {result.returncode}: {tail}")
        with open(dump) as handle:
            return json.load(handle)


def budget(paths, strobe, data):
    ports = paths.get("ports", {})
    strobe_ends = ports.get(strobe)
    if not strobe_ends:
        raise PathError(f"no routed path from pad {strobe}")
    clock_ends = [end for end in strobe_ends if end["port"] in set(CLOCK_PORTS.values())]
    if not clock_ends:
        raise PathError(f"{strobe} reaches no register clock pin")
    if not any(step["type"] == "DCCA" for end in clock_ends for step in end["through"]):
        raise PathError(f"{strobe} does not reach its registers through a global clock buffer")
    networks = {end["clock"] for end in clock_ends}
    if len(networks) != 1:
        raise PathError(f"{strobe} reaches clock pins on several nets: {sorted(map(str, networks))}")
    network = networks.pop()
    clock_at = {end["cell"]: end["ns"] for end in clock_ends}
    taps = sorted({step["delay_taps"] for end in clock_ends for step in end["through"] if "delay_taps" in step})

    rows = []
    for port in data:
        ends = ports.get(port)
        if not ends:
            raise PathError(f"no routed path from pad {port}")
        captures = [end for end in ends if end["clock"] == network and end["port"] in DATA_PORTS]
        if not captures:
            raise PathError(f"{port} reaches no data pin of a register clocked by {network}")
        differences = []
        for end in captures:
            if end["cell"] not in clock_at:
                raise PathError(f"no routed {strobe} path to the clock pin of {end['cell']}")
            differences.append(clock_at[end["cell"]] - end["ns"])
        rows.append({"port": port, "captures": len(captures),
                     "data": (min(end["ns"] for end in captures), max(end["ns"] for end in captures)),
                     "clock": (min(clock_at[end["cell"]] for end in captures),
                               max(clock_at[end["cell"]] for end in captures)),
                     "difference": (min(differences), max(differences))})
    return network, taps, rows


def main():
    parser = argparse.ArgumentParser(
        description="Routed delays of the HyperRAM read strobe and data inputs to their capture registers.")
    parser.add_argument("routed", nargs="?", help="nextpnr --write JSON of the routed design")
    parser.add_argument("--paths", help="read the traced paths from this file instead of running nextpnr")
    parser.add_argument("--write-paths", help="keep the traced paths in this file")
    parser.add_argument("--nextpnr", default="nextpnr-ecp5")
    parser.add_argument("--limit", type=float,
                        help="fail if the strobe leaves the middle of the byte by more than this many ns")
    parser.add_argument("--output")
    args = parser.parse_args()
    if bool(args.routed) == bool(args.paths):
        parser.error("give either a routed design or --paths")

    try:
        if args.paths:
            with open(args.paths) as handle:
                paths = json.load(handle)
        else:
            paths = run_nextpnr(args.routed, [STROBE] + DATA, args.nextpnr, DEVICE_FLAGS)
        if args.write_paths:
            with open(args.write_paths, "w") as handle:
                json.dump(paths, handle, indent=1)
        network, taps, rows = budget(paths, STROBE, DATA)
    except (OSError, ValueError, KeyError, TypeError, PathError) as problem:
        print(f"io_paths: FAIL, {problem}", file=sys.stderr)
        return 2

    lines = [f"strobe {STROBE} to clock net {network}, DELAYF setting {', '.join(map(str, taps)) or 'none'} taps "
             "(taps, DCC and global tree not in nextpnr's routed delays)",
             f"{'input':12} {'captures':>8} {'data min':>9} {'data max':>9} {'clock min':>9} {'clock max':>9} "
             f"{'diff min':>9} {'diff max':>9}"]
    for row in rows:
        lines.append(f"{row['port']:12} {row['captures']:8d} {row['data'][0]:9.3f} {row['data'][1]:9.3f} "
                     f"{row['clock'][0]:9.3f} {row['clock'][1]:9.3f} {row['difference'][0]:9.3f} "
                     f"{row['difference'][1]:9.3f}")
    low = min(row["difference"][0] for row in rows)
    high = max(row["difference"][1] for row in rows)
    lines.append(f"clock path minus data path: min {low:.3f} ns, max {high:.3f} ns, spread {high - low:.3f} ns")
    if len(taps) > 1:
        print(f"io_paths: FAIL, the strobe passes several delay settings: {taps}", file=sys.stderr)
        return 2
    shift = ((taps[0] if taps else 0) - QUARTER_CLOCK_TAPS) * TAP_NS
    early, late = low + shift, high + shift
    failed = args.limit is not None and (early < -args.limit or late > args.limit)
    lines.append(f"strobe from the middle of the byte, {shift:+.3f} ns of setting: min {early:.3f} ns, "
                 f"max {late:.3f} ns" + (f", limit plus or minus {args.limit:.3f} ns" if args.limit is not None else ""))
    lines.append("io_paths: " + ("FAIL" if failed else "done"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if "ctx" in globals():
    dump_from_nextpnr(ctx)
elif __name__ == "__main__":
    sys.exit(main())
