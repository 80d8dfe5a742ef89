#!/usr/bin/env python3
"""Die, core, pad ring and macro positions of the chip, from the netlist's areas and the pinout."""
import json
import math
import re
import sys

# placement grid of the kit
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# Pad ring. The bond pads sit outside the pad cells and the seal ring outside them, so the pad row
# starts 140 um in from the die edge. 50 um between core and pads hold the core ring and its straps.
PAD_WIDTH = 80.0
CORNER = 180.0
BOND_DEPTH = 70.0
SEAL_SPACE = 70.0
RING_OFFSET = BOND_DEPTH + SEAL_SPACE
CORE_TO_PADS = 50.0
SUPPLY_GAP = 1.0

# core and macros
UTILIZATION = 0.53
HALO = 40.0
CHANNEL = 80.0
MIN_STRIP = 60.0

# pinout, each side from its first corner: west and east south to north, north and south west to east
PINOUT = {
    "west": "IOVSS IOVDD hit0_data[3:0] hit0_valid hit1_data[3:0] hit1_valid clk_rd",
    "north": "hit2_data[3:0] hit2_valid VDD VSS hit3_data[3:0] hit3_valid VDD VSS",
    "east": "VDD VSS out_data[15:8] out_clk out_valid out_data[7:0] IOVDD IOVSS out_pause",
    "south": "clk_core rst_n test_mode scan_en scan_in[2:0] VDD VSS spi_sclk spi_cs_n spi_mosi spi_miso VDD VSS"
             " sync_out flag_lock flag_alarm",
}
SUPPLY_MASTERS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss",
                  "IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}

# Macro roles by master. Slots name the column, the row from the north and the orientation; R0 has its
# pins down and MX up, so each R0 and MX pair faces the channel between them.
ROLES = {
    "RM_IHPSG13_1P_256x48_c2_bm_bist": "edge",
    "RM_IHPSG13_1P_512x64_c2_bm_bist": "lane",
    "RM_IHPSG13_1P_256x64_c2_bm_bist": "bank",
}
SLOTS = {
    ("edge", 0): ("west", 0, "R0"),
    ("edge", 3): ("east", 0, "R0"),
    ("edge", 2): ("west", 1, "MX"),
    ("edge", 1): ("east", 1, "MX"),
    ("lane", 0): ("west", 2, "R0"),
    ("lane", 1): ("east", 2, "R0"),
    ("lane", 2): ("west", 3, "MX"),
    ("lane", 3): ("east", 3, "MX"),
    ("bank", 0): ("west", 4, "R0"),
    ("bank", 1): ("east", 4, "R0"),
}
# shares of the height left by the macros and their back-to-back gaps, from north to south
SHARES = {"north": 0.20, "edge": 0.20, "merge": 0.35, "south": 0.25}


def expand(side):
    names = []
    for token in PINOUT[side].split():
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", token)
        if bus:
            high, low = int(bus.group(2)), int(bus.group(3))
            step = -1 if high >= low else 1
            names += [f"{bus.group(1)}[{bit}]" for bit in range(high, low + step, step)]
        else:
            names.append(token)
    return names


def snap(value, grid, up=False):
    steps = value / grid
    steps = math.ceil(steps - 1e-6) if up else math.floor(steps + 1e-6)
    return round(steps * grid, 3)


def macro_index(name):
    path = re.sub(r"\.g_\d+x\d+\.u_macro$", "", name)
    numbers = re.findall(r"\d+", path)
    return int(numbers[-1]) if numbers else None


def assign_pads(pads):
    """Instance for each pinout slot: signal pads by their port, supply pads by master and side."""
    by_port = {pad["port"]: pad["name"] for pad in pads if pad["port"]}
    supplies = {kind: sorted(p["name"] for p in pads if p["master"] == master)
                for kind, master in SUPPLY_MASTERS.items()}
    rows = {}
    for side in PINOUT:
        rows[side] = []
        for slot in expand(side):
            if slot in SUPPLY_MASTERS:
                free = supplies[slot]
                hinted = [n for n in free if re.search(rf"_{side[0]}({side[1:]})?\d*$", n)]
                if not free:
                    sys.exit(f"floorplan: no {SUPPLY_MASTERS[slot]} left for the {side} side")
                name = (hinted or free)[0]
                free.remove(name)
                rows[side].append((slot, name))
            else:
                if slot not in by_port:
                    sys.exit(f"floorplan: no pad drives or reads port {slot}")
                rows[side].append((slot, by_port.pop(slot)))
    left = list(by_port) + sum(supplies.values(), [])
    if left:
        sys.exit(f"floorplan: pads outside the pinout: {' '.join(left)}")
    return rows


def side_length_needed(row):
    # pads go at an even pitch, so every pad gets the room of a filler
    return len(row) * (PAD_WIDTH + SUPPLY_GAP)


def main():
    needs = json.load(open(sys.argv[1]))
    macros = needs["macros"]
    macro_area = sum(m["width"] * m["height"] for m in macros)
    cell_area = needs["cell_area"]

    # core: near square at the target utilization, wide enough for two lane buffers and a channel
    widths = {}
    heights = {}
    for m in macros:
        widths[ROLES[m["master"]]] = m["width"]
        heights[ROLES[m["master"]]] = m["height"]
    core_area = (cell_area + macro_area) / UTILIZATION
    side = max(math.sqrt(core_area), 2 * max(widths.values()) + CHANNEL + 2 * HALO)
    width = snap(side, SITE_WIDTH, up=True)
    height = snap(side, ROW_HEIGHT, up=True)
    stack = 2 * heights["edge"] + 2 * heights["lane"] + heights["bank"] + 2 * CHANNEL
    least = stack + 2 * (CHANNEL + 2 * HALO) + 2 * (MIN_STRIP + HALO)
    if height < least:
        height = snap(least, ROW_HEIGHT, up=True)

    # die: the fullest side of the ring, or the core and its ring, whichever is larger
    rows = assign_pads(needs["pads"])
    span = max(max(side_length_needed(r) for r in rows.values()), max(width, height) + 2 * CORE_TO_PADS)
    span = math.ceil(span)
    die = span + 2 * (RING_OFFSET + CORNER)
    inner = RING_OFFSET + CORNER
    core_x = snap(inner + (span - width) / 2, SITE_WIDTH)
    core_y = snap(inner + (span - height) / 2, ROW_HEIGHT)
    core = (core_x, core_y, round(core_x + width, 3), round(core_y + height, 3))

    # pads spread evenly along each side, so every supply pad has a filler on both sides
    pad_rows = {}
    for side, row in rows.items():
        pitch = span / len(row)
        pad_rows[side] = [(slot, name, inner + math.floor(pitch * (i + 0.5) - PAD_WIDTH / 2 + 1e-6))
                          for i, (slot, name) in enumerate(row)]

    # macro rows from the north: strip, edge pair, back to back, lane pair, back to back, bank, strip
    # A band below its least height gets that height, and the others share what is left.
    least_band = {"north": MIN_STRIP + HALO, "edge": CHANNEL + 2 * HALO, "merge": CHANNEL + 2 * HALO,
                  "south": MIN_STRIP + HALO}
    bands = {}
    room = height - stack
    shared = dict(SHARES)
    while True:
        total = sum(shared.values())
        short = [k for k in shared if shared[k] / total * room < least_band[k]]
        if not short:
            break
        for k in short:
            bands[k] = least_band[k]
            room -= least_band[k]
            del shared[k]
    for k, share in shared.items():
        bands[k] = share / sum(shared.values()) * room
    top = core[3] - bands["north"]
    row_bottoms = []
    for role, gap_below in (("edge", bands["edge"]), ("edge", CHANNEL), ("lane", bands["merge"]),
                            ("lane", CHANNEL), ("bank", 0.0)):
        bottom = snap(top - heights[role] - core[1], ROW_HEIGHT) + core[1]
        row_bottoms.append(round(bottom, 3))
        top = bottom - gap_below

    places = []
    for m in macros:
        role = ROLES[m["master"]]
        index = macro_index(m["name"])
        same = sorted(n["name"] for n in macros if ROLES[n["master"]] == role)
        if (role, index) not in SLOTS:
            index = same.index(m["name"])
        column, row, orient = SLOTS[(role, index)]
        y = row_bottoms[row]
        if column == "west":
            x = core[0]
        else:
            x = snap(core[2] - m["width"] - core[0], SITE_WIDTH) + core[0]
        places.append({"name": m["name"], "role": role, "index": index, "x": round(x, 3), "y": round(y, 3),
                       "orient": orient})
    if len({(p["role"], p["index"]) for p in places}) != len(places):
        sys.exit("floorplan: two macros claim one slot")

    plan = {"die": [0, 0, die, die], "core": list(core), "pads": pad_rows, "macros": places,
            "halo": HALO, "cell_area": cell_area, "macro_area": macro_area,
            "utilization": (cell_area + macro_area) / (width * height)}
    json.dump(plan, open(sys.argv[2], "w"), indent=1)

    with open(sys.argv[3], "w") as tcl:
        tcl.write(f"set die_area {{0 0 {die} {die}}}\n")
        tcl.write(f"set core_area {{{' '.join(str(v) for v in core)}}}\n")
        tcl.write(f"set macro_halo {HALO}\n")
        tcl.write(f"set ring_offset {RING_OFFSET}\n")
        for side, row in pad_rows.items():
            tcl.write(f"set pads({side}) {{{' '.join('{%s %s}' % (name, pos) for _, name, pos in row)}}}\n")
        tcl.write("set macro_places {\n")
        for p in places:
            tcl.write(f"  {{{{{p['name']}}} {p['x']} {p['y']} {p['orient']}}}\n")
        tcl.write("}\n")
    print(f"floorplan: die {die:.0f} x {die:.0f} um, core {width:.2f} x {height:.2f} um, "
          f"utilization {100 * plan['utilization']:.1f}%")


if __name__ == "__main__":
    main()
