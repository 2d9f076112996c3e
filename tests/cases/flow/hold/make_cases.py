#!/usr/bin/env python3
import json
import os

HERE = os.path.dirname(os.path.abspath(__file__))


def write(name, content):
    with open(os.path.join(HERE, name), "w") as handle:
        json.dump(content, handle, indent=1)
        handle.write("\n")


def flop(data_pin, data, output, bel):
    return {"type": "TRELLIS_FF", "port_directions": {"CLK": "input", data_pin: "input", "Q": "output"},
            "connections": {"CLK": [2], data_pin: [data], "Q": [output]}, "parameters": {},
            "attributes": {"NEXTPNR_BEL": bel}}


# launch and capture in one tile unless the capture is placed elsewhere
def routed(capture_type="TRELLIS_FF", capture_pin="M", capture_bel="X10/Y10/SLICEA.FF1", clock_global=True):
    capture = flop(capture_pin, 3, 4, capture_bel)
    capture["type"] = capture_type
    clock = {"bits": [2], "attributes": {"ECP5_IS_GLOBAL": "00000000000000000000000000000001"} if clock_global else {}}
    return {"creator": "tests/cases/flow/hold/make_cases.py",
            "modules": {"top": {"ports": {}, "netnames": {"clk": clock, "q": {"bits": [3]}},
                                "cells": {"launch": flop("M", 5, 3, "X10/Y10/SLICEA.FF0"), "capture": capture}}}}


def report(arrival, launch_edge="posedge", detail=True):
    endpoint = {"cell": "capture", "port": "M", "delay": [arrival, arrival + 0.1], "event": "posedge clk"}
    net = {"driver": "launch", "port": "Q", "net": "q", "event": f"{launch_edge} clk", "endpoints": [endpoint],
           "sources": []}
    content = {"fmax": {"clk": {"achieved": 300.0, "constraint": 100.0}}, "critical_paths": [], "utilization": {}}
    if detail:
        content["detailed_net_timings"] = [net]
    return content


# hold figures in ps, as the timing database gives them for min, typical and max
write("cells.json", {"SLOGICB": [
    {"clock": ["posedge", "CLK"], "hold": [150, 180, 200], "pin": "M0", "setup": [0, 0, 0], "type": "SetupHold"},
    {"clock": ["posedge", "CLK"], "hold": [100, 110, 120], "pin": "CE", "setup": [0, 0, 0], "type": "SetupHold"}]})
# the M port of a slice may be either M0 or M1, so the larger hold time counts
write("cells_pair.json", {"SLOGICB": [
    {"clock": ["posedge", "CLK"], "hold": [150, 150, 150], "pin": "M0", "setup": [0, 0, 0], "type": "SetupHold"},
    {"clock": ["posedge", "CLK"], "hold": [300, 300, 300], "pin": "M1", "setup": [0, 0, 0], "type": "SetupHold"}]})
write("routed.json", routed())
write("routed_unknown_pin.json", routed("DP16KD", "M"))
write("routed_apart.json", routed(capture_bel="X40/Y30/SLICEB.FF0"))
write("routed_local_clock.json", routed(clock_global=False))
write("met_report.json", report(0.45))
write("between_pair_report.json", report(0.25))
write("short_report.json", report(0.15))
write("half_period_report.json", report(0.05, "negedge"))
write("no_detail_report.json", report(0.45, detail=False))
