#!/usr/bin/env python3
import argparse
import json
import re
import sys

RESOURCES = [("LUT4", "TRELLIS_COMB"), ("TRELLIS_FF", "TRELLIS_FF"),
             ("DP16KD", "DP16KD"), ("MULT18X18D", "MULT18X18D")]

FMAX_LINE = re.compile(r"^(Info|ERROR): Max frequency for clock\s+'(?P<clock>[^']+)':\s+(?P<achieved>[0-9.]+) MHz"
                       r" \((?P<status>PASS|FAIL) at (?P<constraint>[0-9.]+) MHz\)\s*$")


class ReportError(Exception):
    pass


def clock_name(net):
    name = net
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    for suffix in ("$TRELLIS_IO_IN",):
        if name.endswith(suffix):
            name = name[:-len(suffix)]
    return name


def event_clock(event):
    if event == "<async>":
        return None
    edge, _, net = event.partition(" ")
    if edge not in ("posedge", "negedge") or not net:
        raise ReportError(f"unparsed clock event {event!r}")
    return clock_name(net)


def final_fmax_block(log_text):
    # nextpnr prints the summary after placement and again after routing, the last one is the routed result
    blocks = []
    current = None
    for line in log_text.splitlines():
        # a failing clock is printed as an error line within the same summary
        if line.startswith(("Info: Max frequency for clock", "ERROR: Max frequency for clock")):
            match = FMAX_LINE.match(line)
            if not match:
                raise ReportError(f"unparsed log line: {line}")
            if current is None:
                current = {}
                blocks.append(current)
            current[match["clock"]] = match
        elif current is not None and line.strip() != "Info:":
            current = None
    if not blocks:
        raise ReportError("log has no 'Max frequency' summary")
    return blocks[-1]


def shortest_arrivals(report):
    shortest = {}
    for net in report["detailed_net_timings"]:
        launch = event_clock(net["event"])
        for endpoint in net["endpoints"]:
            capture = event_clock(endpoint["event"])
            if capture is None or capture != launch:
                continue
            low, _ = endpoint["delay"]
            if capture not in shortest or low < shortest[capture]:
                shortest[capture] = low
    return shortest


def build(report, log_text, estimates):
    for section in ("fmax", "utilization"):
        if section not in report:
            raise ReportError(f"report has no '{section}' section")
    if not report["fmax"]:
        raise ReportError("report lists no clock")

    logged = None
    if log_text is not None:
        # a run whose only errors are missed clocks ends with its error count instead
        errors = [line for line in log_text.splitlines() if line.startswith("ERROR:")]
        missed_only = errors and all(line.startswith("ERROR: Max frequency for clock") for line in errors)
        if "Program finished normally" not in log_text and not missed_only:
            raise ReportError("log does not end with 'Program finished normally' and has errors other than missed clocks")
        logged = final_fmax_block(log_text)
        if set(logged) != set(report["fmax"]):
            raise ReportError(f"clocks differ between log {sorted(logged)} and report {sorted(report['fmax'])}")

    shortest = shortest_arrivals(report) if "detailed_net_timings" in report else {}

    rows = []
    for net, figures in sorted(report["fmax"].items(), key=lambda item: clock_name(item[0])):
        try:
            constraint = float(figures["constraint"])
            achieved = float(figures["achieved"])
        except (KeyError, TypeError, ValueError):
            raise ReportError(f"fmax entry of {net} is not understood: {figures}")
        slack = 1000.0 / constraint - 1000.0 / achieved
        status = "PASS" if achieved >= constraint else "FAIL"
        if logged is not None and logged[net]["status"] != status:
            raise ReportError(f"log says {logged[net]['status']} for {net}, report figures say {status}")
        name = clock_name(net)
        arrival = f"{shortest[name]:.2f}" if name in shortest else "-"
        rows.append((name, f"{constraint:.2f}", f"{achieved:.2f}", f"{slack:.3f}", arrival, status))

    utilisation = []
    for label, bucket in RESOURCES:
        entry = report["utilization"].get(bucket)
        if entry is None or "used" not in entry or "available" not in entry:
            raise ReportError(f"utilization has no {bucket} entry")
        used, available = int(entry["used"]), int(entry["available"])
        estimate = estimates.get(label)
        ratio = f"{100.0 * used / estimate:.0f}%" if estimate else "-"
        utilisation.append((label, str(used), str(available), f"{100.0 * used / available:.1f}%",
                            str(estimate) if estimate else "-", ratio))
    return rows, utilisation


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) if i else str(cell).ljust(width)
                       for i, (cell, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def parse_estimates(items):
    estimates = {}
    for item in items:
        label, _, value = item.partition("=")
        if label not in dict(RESOURCES) or not value.isdigit():
            raise ReportError(f"estimate {item!r} is not RESOURCE=COUNT with RESOURCE in {list(dict(RESOURCES))}")
        estimates[label] = int(value)
    return estimates


def main():
    parser = argparse.ArgumentParser(description="Summarise a nextpnr-ecp5 report per clock and resource.")
    parser.add_argument("report", help="nextpnr --report JSON")
    parser.add_argument("--log", help="nextpnr --log file, cross-checked against the report")
    parser.add_argument("--estimate", action="append", default=[], metavar="RESOURCE=COUNT")
    parser.add_argument("--output", help="also write the table to this file")
    parser.add_argument("--limit", action="append", default=[], metavar="RESOURCE=COUNT",
                        help="fail when more than COUNT of RESOURCE are used")
    args = parser.parse_args()

    try:
        estimates = parse_estimates(args.estimate)
        limits = parse_estimates(args.limit)
        with open(args.report) as handle:
            report = json.load(handle)
        log_text = None
        if args.log:
            with open(args.log, errors="replace") as handle:
                log_text = handle.read()
        rows, utilisation = build(report, log_text, estimates)
    except (OSError, ValueError, ReportError) as problem:
        print(f"timing_report: FAIL, {problem}", file=sys.stderr)
        return 2

    text = "\n".join([
        table(("clock", "target MHz", "Fmax MHz", "setup slack ns", "min arrival ns", "setup"), rows),
        "",
        "Hold: checked by tools/check_hold.py (make hold). The min arrival column is the shortest data "
        "arrival at a register of that clock, without clock skew or hold time.",
        "",
        table(("resource", "used", "device", "of device", "estimate", "of estimate"), utilisation),
    ])
    print(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text + "\n")
    failed = [row[0] for row in rows if row[5] != "PASS"]
    if failed:
        print("timing_report: FAIL, setup not met on " + ", ".join(failed))
        return 1
    used = {row[0]: int(row[1]) for row in utilisation}
    for resource, limit in limits.items():
        if resource not in used:
            print(f"timing_report: FAIL, no figure for {resource}")
            return 1
        if used[resource] > limit:
            print(f"timing_report: FAIL, {used[resource]} {resource} above the limit of {limit}")
            return 1
        print(f"timing_report: {used[resource]} {resource}, limit {limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
