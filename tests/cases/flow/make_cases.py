#!/usr/bin/env python3
import json
import os

HERE = os.path.dirname(os.path.abspath(__file__))


def write(path, content):
    full = os.path.join(HERE, path)
    os.makedirs(os.path.dirname(full), exist_ok=True)
    with open(full, "w") as handle:
        handle.write(content if isinstance(content, str) else json.dumps(content, indent=1) + "\n")


def flop(clock, data, output, data_pin="M", bel="X10/Y10/SLICEA.FF0"):
    return {"type": "TRELLIS_FF", "port_directions": {"CLK": "input", data_pin: "input", "Q": "output"},
            "connections": {"CLK": [clock], data_pin: [data], "Q": [output]},
            "parameters": {}, "attributes": {"NEXTPNR_BEL": bel}}


def lut(first, second, output, bel="X10/Y10/SLICEA.K0"):
    return {"type": "TRELLIS_COMB", "port_directions": {"A": "input", "B": "input", "F": "output"},
            "connections": {"A": [first], "B": [second], "F": [output]},
            "parameters": {"MODE": "LOGIC"}, "attributes": {"NEXTPNR_BEL": bel}}


def routed_design(cells, netnames):
    return {"creator": "tests/cases/flow/make_cases.py",
            "modules": {"top": {"settings": {}, "attributes": {}, "ports": {}, "cells": cells, "netnames": netnames}}}


# crossings: a mixed path through a LUT and a direct one
cells = {
    "sender.flag": flop(2, 20, 10),
    "sender.other": flop(2, 21, 11, bel="X10/Y10/SLICEA.FF1"),
    "mixer": lut(10, 11, 12),
    "receiver.meta": flop(3, 12, 13, bel="X40/Y20/SLICEB.FF0"),
    "receiver.out": flop(3, 13, 14, bel="X40/Y20/SLICEB.FF1"),
    "direct.meta": flop(3, 10, 15, bel="X41/Y20/SLICEA.FF0"),
}
netnames = {"$glbnet$clk_a": {"bits": [2]}, "$glbnet$clk_b": {"bits": [3]}, "flag": {"bits": [10]},
            "other": {"bits": [11]}, "mixed": {"bits": [12]}, "meta": {"bits": [13]}, "out": {"bits": [14]},
            "direct_meta": {"bits": [15]}, "flag_next": {"bits": [20]}, "other_next": {"bits": [21]}}
write("crossings/logic_routed.json", routed_design(cells, netnames))

report = {
    "fmax": {"$glbnet$clk_a": {"achieved": 300.0, "constraint": 50},
             "$glbnet$clk_b": {"achieved": 280.0, "constraint": 50}},
    "utilization": {"TRELLIS_COMB": {"used": 1, "available": 83640}, "TRELLIS_FF": {"used": 5, "available": 83640},
                    "DP16KD": {"used": 0, "available": 208}, "MULT18X18D": {"used": 0, "available": 156}},
    "critical_paths": [],
    "detailed_net_timings": [
        {"driver": "mixer", "port": "F", "event": "posedge $glbnet$clk_a", "net": "mixed", "sources": [],
         "endpoints": [{"cell": "receiver.meta", "port": "M", "event": "posedge $glbnet$clk_b", "delay": [0.9, 1.4]}]},
        {"driver": "sender.flag", "port": "Q", "event": "posedge $glbnet$clk_a", "net": "flag", "sources": [],
         "endpoints": [{"cell": "direct.meta", "port": "M", "event": "posedge $glbnet$clk_b", "delay": [0.6, 0.8]}]},
        {"driver": "receiver.meta", "port": "Q", "event": "posedge $glbnet$clk_b", "net": "meta", "sources": [],
         "endpoints": [{"cell": "receiver.out", "port": "M", "event": "posedge $glbnet$clk_b", "delay": [0.5, 0.6]}]},
    ],
}
write("crossings/logic_report.json", report)
write("crossings/logic_report_no_detail.json", {key: value for key, value in report.items()
                                                 if key != "detailed_net_timings"})

header = "# name  from   to     source cells  destination cells  max ns  method\n"
mixed = "mixed   clk_a  clk_b  sender.*      receiver.meta      {bound}     {method}\n"
direct = "direct  clk_a  clk_b  sender.flag   direct.meta        2.0     sync\n"
write("crossings/logic_listed.txt", header + mixed.format(bound="2.0", method="handshake") + direct)
write("crossings/logic_as_sync.txt", header + mixed.format(bound="2.0", method="sync") + direct)
write("crossings/logic_unlisted.txt", header + direct)
write("crossings/logic_tight.txt", header + mixed.format(bound="1.0", method="handshake") + direct)
write("crossings/logic_stale.txt", header + mixed.format(bound="2.0", method="handshake") + direct
      + "gone    clk_b  clk_a  receiver.*    sender.*           2.0     sync\n")
write("crossings/malformed.txt", header + "direct  clk_a  clk_b  sender.flag   direct.meta        2.0\n")

unknown = dict(cells)
unknown["mystery"] = {"type": "FOO", "port_directions": {"A": "input"}, "connections": {"A": [10]},
                      "parameters": {}, "attributes": {}}
write("crossings/unknown_routed.json", routed_design(unknown, netnames))

unplaced = dict(cells)
unplaced["receiver.out"] = dict(cells["receiver.out"], attributes={})
write("crossings/unplaced_routed.json", routed_design(unplaced, netnames))


def timing_report(paths):
    nets = [{"driver": driver, "port": "Q", "event": "posedge $glbnet$clk_a", "net": net, "sources": [],
             "endpoints": [{"cell": cell, "port": port, "event": "posedge $glbnet$clk_b", "delay": [0.5, delay]}
                           for cell, port, delay in endpoints]}
            for driver, net, endpoints in paths]
    return dict(report, detailed_net_timings=nets)


# crossings: a reset into a reset synchronizer and into the gearing of an input cell
def input_cell(connections):
    ports = {"CLK": "input", "ECLK": "input", "PADDI": "input", "DI": "input", "LSR": "input", "MOVE": "input",
             "LOADN": "input", "RXDATA0": "output", "INDD": "output"}
    return {"type": "IOLOGIC", "port_directions": ports,
            "connections": dict({port: [] for port in ports}, CLK=[3], ECLK=[4], PADDI=[40], DI=[41], RXDATA0=[42],
                                INDD=[41], **connections),
            "parameters": {"MODE": "IDDRXN", "IDDRXN.MODE": "IDDRX2"}, "attributes": {"NEXTPNR_BEL": "X0/Y20/IOLOGICA"}}


def reset_flop(data, output, reset, bel, synchronizer=True):
    cell = flop(3, data, output, bel=bel)
    cell["port_directions"]["LSR"] = "input"
    cell["connections"]["LSR"] = [reset]
    cell["parameters"] = {"SRMODE": "ASYNC", "REGSET": "RESET"}
    if synchronizer:
        cell["attributes"]["src"] = "rtl/lib/bf_reset_sync.sv:16.3|cells_map_trellis.v:63.157"
    return cell


reset_stage = reset_flop(31, 34, 30, "X40/Y20/SLICEC.FF0")
cells = {"monitor.reset_request": flop(2, 20, 30), "side.reset.stage": reset_stage,
         "lane$tr_io$IOL": input_cell({"LSR": [30]})}
netnames = {"$glbnet$clk_a": {"bits": [2]}, "$glbnet$clk_b": {"bits": [3]}, "edge_clock": {"bits": [4]},
            "reset_request": {"bits": [30]}, "one": {"bits": [31]}, "side_reset": {"bits": [34]},
            "pad": {"bits": [40]}, "pad_in": {"bits": [41]}, "lane_word": {"bits": [42]},
            "reset_next": {"bits": [20]}}
write("crossings/reset_routed.json", routed_design(cells, netnames))
write("crossings/reset_plain_routed.json",
      routed_design(dict(cells, **{"side.reset.stage": reset_flop(31, 34, 30, "X40/Y20/SLICEC.FF0", False)}),
                    netnames))
write("crossings/reset_report.json", timing_report([
    ("monitor.reset_request", "reset_request", [("side.reset.stage", "LSR", 1.6), ("lane$tr_io$IOL", "LSR", 2.1)])]))

header = "# name          from   to     source cells           destination cells  max ns  method\n"
reset_row = "side_reset     clk_a  clk_b  monitor.reset_request  side.reset.stage   2.0     {method}\n"
gearing_row = "gearing_reset  clk_a  clk_b  monitor.reset_request  lane$tr_io$IOL     2.5     {method}\n"
write("crossings/reset_listed.txt",
      header + reset_row.format(method="reset") + gearing_row.format(method="reset-direct"))
write("crossings/reset_as_sync.txt", header + reset_row.format(method="sync") + gearing_row.format(method="sync"))
write("crossings/reset_gearing_as_reset.txt",
      header + reset_row.format(method="reset") + gearing_row.format(method="reset"))
write("crossings/reset_direct_on_data.txt", "# name  from   to     source cells  destination cells  max ns  method\n"
      "mixed   clk_a  clk_b  sender.*      receiver.meta      2.0     handshake\n"
      "direct  clk_a  clk_b  sender.flag   direct.meta        2.0     reset-direct\n")

# crossings: a reset into both stages of a synchronizer, and into its second stage alone
chain = {"monitor.reset_request": flop(2, 20, 30),
         "side.reset.stage_first": reset_flop(31, 35, 30, "X40/Y20/SLICEC.FF0"),
         "side.reset.stage_second": reset_flop(35, 34, 30, "X40/Y20/SLICEC.FF1"),
         "side.local_reset": flop(3, 37, 36, bel="X41/Y20/SLICEA.FF0")}
chain_nets = {"$glbnet$clk_a": {"bits": [2]}, "$glbnet$clk_b": {"bits": [3]}, "reset_request": {"bits": [30]},
              "one": {"bits": [31]}, "side_reset": {"bits": [34]}, "stage_first": {"bits": [35]},
              "local_reset": {"bits": [36]}, "local_next": {"bits": [37]}, "reset_next": {"bits": [20]}}
write("crossings/reset_chain_routed.json", routed_design(chain, chain_nets))
late = dict(chain, **{"side.reset.stage_first": reset_flop(31, 35, 36, "X40/Y20/SLICEC.FF0")})
write("crossings/reset_late_routed.json", routed_design(late, chain_nets))
write("crossings/reset_chain_report.json", timing_report([
    ("monitor.reset_request", "reset_request", [("side.reset.stage_first", "LSR", 1.6),
                                                ("side.reset.stage_second", "LSR", 1.7)])]))
write("crossings/reset_late_report.json", timing_report([
    ("monitor.reset_request", "reset_request", [("side.reset.stage_second", "LSR", 1.7)])]))
write("crossings/reset_chain_listed.txt",
      "side_reset  clk_a  clk_b  monitor.reset_request  side.reset.stage*  2.0  reset\n")
write("crossings/reset_on_data.txt", "# name  from   to     source cells  destination cells  max ns  method\n"
      "mixed   clk_a  clk_b  sender.*      receiver.meta      2.0     handshake\n"
      "direct  clk_a  clk_b  sender.flag   direct.meta        2.0     reset\n")

# crossings: one request into a reset synchronizer and into a data synchronizer, with a table whose
# sync line comes ahead of a reset line and both match both paths
kind = {"monitor.request": flop(2, 20, 30),
        "side.reset.stage": reset_flop(31, 34, 30, "X40/Y20/SLICEC.FF0"),
        "side.request_meta": flop(3, 30, 38, bel="X41/Y20/SLICEA.FF0")}
write("crossings/kind_routed.json", routed_design(kind, {
    "$glbnet$clk_a": {"bits": [2]}, "$glbnet$clk_b": {"bits": [3]}, "request": {"bits": [30]}, "one": {"bits": [31]},
    "side_reset": {"bits": [34]}, "request_meta": {"bits": [38]}, "request_next": {"bits": [20]}}))
write("crossings/kind_report.json", timing_report([
    ("monitor.request", "request", [("side.reset.stage", "LSR", 1.6), ("side.request_meta", "M", 1.2)])]))
kind_header = "# name        from   to     source cells  destination cells  max ns  method\n"
kind_sync = "side_request  clk_a  clk_b  monitor.*     side.*             2.0     sync\n"
kind_reset = "side_reset    clk_a  clk_b  monitor.*     side.*             2.0     reset\n"
write("crossings/kind_listed.txt", kind_header + kind_sync + kind_reset)
write("crossings/kind_without_reset.txt", kind_header + kind_sync)

# crossings: delay-cell controls, which nextpnr times at the clock of the input cell they sit in
cells = {"training.delay_move": flop(2, 21, 32), "training.delay_loadn": flop(2, 22, 33, bel="X10/Y10/SLICEA.FF1"),
         "lane$tr_io$IOL": input_cell({"MOVE": [32], "LOADN": [33]})}
netnames = {"$glbnet$clk_a": {"bits": [2]}, "$glbnet$clk_b": {"bits": [3]}, "edge_clock": {"bits": [4]},
            "delay_move": {"bits": [32]}, "delay_loadn": {"bits": [33]}, "pad": {"bits": [40]},
            "pad_in": {"bits": [41]}, "lane_word": {"bits": [42]}, "move_next": {"bits": [21]},
            "loadn_next": {"bits": [22]}}
write("crossings/delay_routed.json", routed_design(cells, netnames))
write("crossings/delay_report.json", timing_report([
    ("training.delay_move", "delay_move", [("lane$tr_io$IOL", "MOVE", 1.2)]),
    ("training.delay_loadn", "delay_loadn", [("lane$tr_io$IOL", "LOADN", 1.3)])]))
write("crossings/delay_listed.txt", "delay_controls  clk_a  clk_b  training.delay_*  lane$tr_io$IOL  2.0  sync\n")
write("crossings/delay_unlisted.txt", "# no crossing listed\n")

# crossings: a register that synthesis named after a net it feeds, listed by its RTL source
renamed = {
    "counters.read_data_LUT4_Z_A_TRELLIS_FF_Q": flop(2, 20, 10),
    "receiver.meta": flop(3, 10, 13, bel="X40/Y20/SLICEB.FF0"),
}
renamed["counters.read_data_LUT4_Z_A_TRELLIS_FF_Q"]["attributes"]["src"] = \
    "rtl/host/held.sv:35.3|/usr/local/share/yosys/lattice/cells_map_trellis.v:73.163-73.222"
write("crossings/renamed_routed.json", routed_design(renamed, {"$glbnet$clk_a": {"bits": [2]},
                                                              "$glbnet$clk_b": {"bits": [3]},
                                                              "counters.read_data_LUT4_Z_A": {"bits": [10]},
                                                              "meta": {"bits": [13]}, "next": {"bits": [20]}}))
write("crossings/renamed_report.json", timing_report([
    ("counters.read_data_LUT4_Z_A_TRELLIS_FF_Q", "counters.read_data_LUT4_Z_A", [("receiver.meta", "M", 0.9)])]))
write("crossings/renamed_listed.txt",
      "held_request  clk_a  clk_b  rtl/host/held.sv:*  receiver.meta  2.0  sync\n")

# crossings: a two-bit Gray pointer from a 200 MHz clock into a 50 MHz one, so the source period
# and not the row's bound limits the skew between its bits
gray = {"sender.gray[0]": flop(2, 62, 60), "sender.gray[1]": flop(2, 63, 61, bel="X10/Y10/SLICEA.FF1"),
        "receiver.sync.stage[0]": flop(3, 60, 64, bel="X40/Y20/SLICEB.FF0"),
        "receiver.sync.stage[1]": flop(3, 61, 65, bel="X40/Y20/SLICEB.FF1")}
write("crossings/gray_routed.json", routed_design(gray, {
    "$glbnet$clk_a": {"bits": [2]}, "$glbnet$clk_b": {"bits": [3]}, "gray[0]": {"bits": [60]},
    "gray[1]": {"bits": [61]}, "gray_next[0]": {"bits": [62]}, "gray_next[1]": {"bits": [63]},
    "synced[0]": {"bits": [64]}, "synced[1]": {"bits": [65]}}))
fast_source = {"$glbnet$clk_a": {"achieved": 300.0, "constraint": 200}, "$glbnet$clk_b": {"achieved": 280.0,
                                                                                           "constraint": 50}}


def gray_report(second, fmax=fast_source):
    return dict(timing_report([("sender.gray[0]", "gray[0]", [("receiver.sync.stage[0]", "M", 0.8)]),
                               ("sender.gray[1]", "gray[1]", [("receiver.sync.stage[1]", "M", second)])]),
                fmax=fmax)


write("crossings/gray_report.json", gray_report(1.3))
write("crossings/gray_skewed_report.json", gray_report(6.2))
write("crossings/gray_no_period_report.json", gray_report(1.3, {"$glbnet$clk_b": fast_source["$glbnet$clk_b"]}))
write("crossings/gray_listed.txt", "pointer  clk_a  clk_b  sender.gray*  receiver.sync.stage*  20.0  gray\n")

# crossings: the HyperRAM read capture enable into the strobe domain, for the rows of
# constraints/crossings.txt, and another controller register beside it that those rows must refuse
def strobe_flop(data, output, bel):
    cell = flop(3, data, output, data_pin="CE", bel=bel)
    cell["attributes"]["src"] = "rtl/host/bf_hram_ctrl.sv:102.3|cells_map_trellis.v:63.157"
    return cell


def controller_flop(data, output, bel):
    cell = flop(2, data, output, bel=bel)
    cell["attributes"]["src"] = "rtl/host/bf_hram_ctrl.sv:124.3|cells_map_trellis.v:63.157"
    return cell


armed = "host.hram_ctrl.capture_armed_TRELLIS_FF_Q"
other = "host.hram_ctrl.capture_armed_TRELLIS_FF_Q_CE_LUT4_Z_B_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI"
store = {"type": "TRELLIS_COMB", "port_directions": {"WCK": "input", "WRE": "input", "F": "output"},
         "connections": {"WCK": [3], "WRE": [10], "F": [73]}, "parameters": {"MODE": "DPRAM"},
         "attributes": {"NEXTPNR_BEL": "X40/Y20/SLICEA.K0", "src": "rtl/host/bf_hram_ctrl.sv:99.5"}}
arm = {armed: controller_flop(20, 10, "X10/Y10/SLICEA.FF0"),
       "host.hram_ctrl.capture_store.0.0$DPRAM0": store,
       "host.hram_ctrl.capture_binary_TRELLIS_FF_Q": strobe_flop(10, 71, "X40/Y20/SLICEB.FF0"),
       "host.hram_ctrl.capture_gray_TRELLIS_FF_Q": strobe_flop(10, 72, "X40/Y20/SLICEB.FF1")}
arm_nets = {"$glbnet$clk_hram": {"bits": [2]}, "$glbnet$host.hram_ctrl.rwds_strobe": {"bits": [3]},
            "host.hram_ctrl.capture_armed": {"bits": [10]}, "armed_next": {"bits": [20]},
            "binary": {"bits": [71]}, "gray": {"bits": [72]}, "stored": {"bits": [73]}}
arm_fmax = {"$glbnet$clk_hram": {"achieved": 150.0, "constraint": 100},
            "$glbnet$host.hram_ctrl.rwds_strobe": {"achieved": 250.0, "constraint": 100}}


def arm_report(paths):
    nets = [{"driver": driver, "port": "Q" if driver != "gate" else "F", "event": "posedge $glbnet$clk_hram",
             "net": net, "sources": [],
             "endpoints": [{"cell": cell, "port": port, "event": "posedge $glbnet$host.hram_ctrl.rwds_strobe",
                            "delay": [0.5, 2.0]} for cell, port in endpoints]}
            for driver, net, endpoints in paths]
    return dict(report, fmax=arm_fmax, detailed_net_timings=nets)


enable_ends = [("host.hram_ctrl.capture_store.0.0$DPRAM0", "WRE"), ("host.hram_ctrl.capture_binary_TRELLIS_FF_Q", "CE")]
write("crossings/arm_routed.json", routed_design(arm, arm_nets))
write("crossings/arm_report.json", arm_report([
    (armed, "host.hram_ctrl.capture_armed", enable_ends + [("host.hram_ctrl.capture_gray_TRELLIS_FF_Q", "CE")])]))
arm_other = dict(arm, **{other: controller_flop(21, 11, "X10/Y10/SLICEA.FF1"), "gate": lut(10, 11, 12),
                         "host.hram_ctrl.capture_gray_TRELLIS_FF_Q": strobe_flop(12, 72, "X40/Y20/SLICEB.FF1")})
write("crossings/arm_other_routed.json", routed_design(arm_other, dict(arm_nets, **{
    "state": {"bits": [11]}, "state_next": {"bits": [21]}, "gray_enable": {"bits": [12]}})))
write("crossings/arm_other_report.json", arm_report([
    (armed, "host.hram_ctrl.capture_armed", enable_ends),
    ("gate", "gray_enable", [("host.hram_ctrl.capture_gray_TRELLIS_FF_Q", "CE")])]))
write("crossings/arm_any_register.txt",
      "read_capture_arm  clk_hram  host.hram_ctrl.rwds_strobe  rtl/host/bf_hram_ctrl.sv:*  *  10.0  handshake\n")


# clocks: Yosys netlists after synth_ecp5
def yosys_design(cells, ports):
    return {"creator": "tests/cases/flow/make_cases.py",
            "modules": {"top": {"attributes": {"top": "00000000000000000000000000000001"}, "ports": ports,
                                "cells": cells, "netnames": {"clk": {"hide_name": 0, "bits": [2]},
                                                             "gated": {"hide_name": 0, "bits": [5]},
                                                             "pll_clk": {"hide_name": 0, "bits": [6]},
                                                             "locked": {"hide_name": 0, "bits": [7]}}}}}


def yosys_flop(clock, data, output):
    return {"type": "TRELLIS_FF", "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
            "connections": {"CLK": [clock], "DI": [data], "Q": [output]}, "parameters": {}, "attributes": {}}


ports = {"clk": {"direction": "input", "bits": [2]}, "enable": {"direction": "input", "bits": [3]}}
pll = {"type": "EHXPLLL", "port_directions": {"CLKI": "input", "CLKFB": "input", "CLKOP": "output", "LOCK": "output"},
       "connections": {"CLKI": [2], "CLKFB": [6], "CLKOP": [6], "LOCK": [7]}, "parameters": {}, "attributes": {}}
gate = {"type": "LUT4", "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
        "connections": {"A": [2], "B": [3], "C": ["0"], "D": ["0"], "Z": [5]}, "parameters": {}, "attributes": {}}
write("clocks/pll_clock.json", yosys_design({"pll": pll, "count": yosys_flop(6, 8, 8), "edge": yosys_flop(2, 9, 9)},
                                            ports))
write("clocks/lut_clock.json", yosys_design({"gate": gate, "count": yosys_flop(5, 8, 8)}, ports))
write("clocks/lock_clock.json", yosys_design({"pll": pll, "count": yosys_flop(7, 8, 8)}, ports))
write("clocks/constant_clock.json", yosys_design({"count": yosys_flop("0", 8, 8)}, ports))
write("clocks/unknown_cell.json", yosys_design({"count": yosys_flop(2, 8, 8),
                                                "mystery": {"type": "FOO", "port_directions": {"A": "input"},
                                                            "connections": {"A": [2]}, "parameters": {},
                                                            "attributes": {}}}, ports))

# timing: a small report and log, and their faults
write("timing/small_report.json", report)
summary = ("Info: Max frequency for clock '$glbnet$clk_a': 300.00 MHz (PASS at 50.00 MHz)\n"
           "Info: Max frequency for clock '$glbnet$clk_b': 280.00 MHz (PASS at 50.00 MHz)\n")
write("timing/small.log", "Info: Routing complete.\n\n" + summary + "\nInfo: Program finished normally.\n")
write("timing/garbled.log", "Info: Routing complete.\n\n" + summary.replace("280.00 MHz (PASS", "280.00 MHz(PASS")
      + "\nInfo: Program finished normally.\n")
write("timing/unfinished.log", "Info: Routing complete.\n\n" + summary)
write("timing/no_fmax_report.json", {key: value for key, value in report.items() if key != "fmax"})
failing = json.loads(json.dumps(report))
failing["fmax"]["$glbnet$clk_b"]["achieved"] = 45.0
write("timing/failing_report.json", failing)
write("timing/failing.log", "Info: Routing complete.\n\n"
      + summary.replace("Info: Max frequency for clock '$glbnet$clk_b': 280.00 MHz (PASS",
                        "ERROR: Max frequency for clock '$glbnet$clk_b': 45.00 MHz (FAIL")
      + "\n1 warning, 1 error\n")
no_ram = json.loads(json.dumps(report))
del no_ram["utilization"]["DP16KD"]
write("timing/no_ram_report.json", no_ram)

# placement: units by name, a split carry cell that joins its neighbour's unit, a clock cell
placement = {
    "core.track_array.channel[0].beam[0].tracker.state": flop(2, 50, 51, bel="X10/Y60/SLICEA.FF0"),
    "$nextpnr_CCU2C_1$CCU2_COMB0": lut(51, 52, 50, bel="X10/Y60/SLICEA.K0"),
    "core.backend.gen_decimator[0].decimator.sum": flop(2, 53, 53, bel="X40/Y20/SLICEB.FF0"),
    "left_lane[0]$tr_io": {"type": "TRELLIS_IO", "port_directions": {"O": "output"}, "connections": {"O": [54]},
                           "parameters": {}, "attributes": {"NEXTPNR_BEL": "X0/Y53/PIOA"}},
    "clocks.pll": {"type": "EHXPLLL", "port_directions": {"CLKOP": "output"}, "connections": {"CLKOP": [2]},
                   "parameters": {}, "attributes": {"NEXTPNR_BEL": "X1/Y4/EHXPLL_UL"}},
}
write("placement/units_routed.json", routed_design(placement, {"$glbnet$clk_core": {"bits": [2]}}))
write("placement/empty_routed.json", routed_design({}, {}))
