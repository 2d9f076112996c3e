# nextpnr pre-place script: each HyperRAM DQ pin's two read byte registers go into the two
# slice rows behind the pin, so that the routed DQ paths are short and the same on every seed.
# nextpnr takes one clock polarity per tile, so the falling-edge registers sit one row further in.

import re

DATA = "hram_dq"
ROWS_FOR_CLOCK = {0: {"CLK": 2, "INV": 3}}
FF_FOR_PIO = {"PIOA": "FF0", "PIOB": "FF1"}


def entries(mapping):
    iterator = mapping.__iter__()
    while True:
        try:
            item = iterator.__next__()
        except StopIteration:
            return
        yield item.first, item.second


def net_name(cell, port):
    for name, info in entries(cell.ports):
        if name == port and info.net is not None:
            return str(info.net.name)
    return None


def attribute(cell, key):
    for name, value in entries(cell.attrs):
        if name == key:
            return str(value)
    return None


def parameter(cell, key):
    for name, value in entries(cell.params):
        if name == key:
            return str(value).strip()
    return None


pads = {}
flops = []
for name, cell in entries(ctx.cells):
    match = re.fullmatch(re.escape(DATA) + r"\[(\d+)\]\$tr_io", name)
    if match and str(cell.type) == "TRELLIS_IO":
        pads[net_name(cell, "O")] = (name, attribute(cell, "BEL"))
    elif str(cell.type) == "TRELLIS_FF":
        flops.append((name, cell))

if len(pads) != 8:
    raise RuntimeError(f"place_capture: found {len(pads)} {DATA} pads, expected 8")

placed = {}
for name, cell in flops:
    data = net_name(cell, "M") or net_name(cell, "DI")
    if data not in pads:
        continue
    pad, pad_bel = pads[data]
    location = re.fullmatch(r"X(\d+)/Y(\d+)/(PIO[A-D])", pad_bel or "")
    if not location or int(location.group(2)) not in ROWS_FOR_CLOCK or location.group(3) not in FF_FOR_PIO:
        raise RuntimeError(f"place_capture: pad {pad} at {pad_bel} is not on the top edge")
    clock = parameter(cell, "CLKMUX")
    rows = ROWS_FOR_CLOCK[int(location.group(2))]
    if clock not in rows:
        raise RuntimeError(f"place_capture: register {name} has clock mode {clock}")
    bel = f"X{location.group(1)}/Y{rows[clock]}/SLICEA.{FF_FOR_PIO[location.group(3)]}"
    if (pad, clock) in placed:
        raise RuntimeError(f"place_capture: pad {pad} feeds more than one register on clock mode {clock}")
    placed[(pad, clock)] = (name, bel)
    cell.setAttr("BEL", bel)

missing = sorted({pad for pad, _ in pads.values()} - {pad for pad, _ in placed if (pad, "CLK") in placed
                                                       and (pad, "INV") in placed})
if missing:
    raise RuntimeError(f"place_capture: no rising and falling register pair for {', '.join(missing)}")
for (pad, clock), (name, bel) in sorted(placed.items()):
    print(f"place_capture: {name} ({pad}, {clock}) at {bel}")
