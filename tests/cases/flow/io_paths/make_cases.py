#!/usr/bin/env python3
import copy
import json
import os

HERE = os.path.dirname(os.path.abspath(__file__))
STROBE_NET = "$glbnet$rwds_strobe"


def write(name, content):
    with open(os.path.join(HERE, name), "w") as handle:
        json.dump(content, handle, indent=1)
        handle.write("\n")


def end(cell, port, kind, clock, delay, through=()):
    return {"cell": cell, "port": port, "type": kind, "clock": clock, "ns": delay, "hops": [],
            "through": list(through)}


# the strobe passes its delay cell and a clock buffer; each data bit reaches a rising-edge flop and a LUT RAM
strobe_path = [{"cell": "hram_rwds$tr_io$IOL", "type": "SIOLOGIC", "delay_taps": 100},
               {"cell": "$gbuf$rwds_strobe", "type": "DCCA"}]
strobe = [end("capture_first", "CLK", "TRELLIS_FF", STROBE_NET, 1.2, strobe_path),
          end("capture_store", "WCK", "TRELLIS_COMB", STROBE_NET, 1.25, strobe_path)]
data = {}
for bit in range(8):
    data[f"hram_dq[{bit}]"] = [end("capture_first", "M", "TRELLIS_FF", STROBE_NET, 1.3 + 0.05 * bit),
                               end("capture_store", "WD", "TRELLIS_COMB", STROBE_NET, 1.1,
                                   [{"cell": "capture_store$RAMW_SLICE", "type": "TRELLIS_RAMW"}]),
                               end("dq_out$tr_io$IOL", "CLK", "SIOLOGIC", "$glbnet$clk_hram", 0.9)]
good = {"ports": dict({"hram_rwds": strobe}, **data)}
write("good_paths.json", good)

missing = copy.deepcopy(good)
missing["ports"]["hram_dq[5]"] = None
write("missing_bit_paths.json", missing)

local = copy.deepcopy(good)
for item in local["ports"]["hram_rwds"]:
    item["through"] = item["through"][:1]
write("no_global_paths.json", local)

# a shorter strobe delay that takes back 0.375 ns of routed strobe path
shortened = copy.deepcopy(good)
for item in shortened["ports"]["hram_rwds"]:
    item["through"][0]["delay_taps"] = 85
write("short_setting_paths.json", shortened)

unclocked = copy.deepcopy(good)
unclocked["ports"]["hram_rwds"] = unclocked["ports"]["hram_rwds"][:1]
write("no_clock_arrival_paths.json", unclocked)
