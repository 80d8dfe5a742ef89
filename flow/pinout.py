#!/usr/bin/env python3
"""Pad ring of the final layout, written to doc/pinout.rst and checked against it and the floorplan's pinout."""
import argparse
import math
import os
import re
import struct
import sys
import textwrap

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402

DIRECTIONS = {"PAD INPUT": "input", "PAD OUTPUT": "output", "PAD INOUT": "inout", "PAD POWER": "supply"}
DOMAINS = {"VDD": "core", "VSS": "core", "IOVDD": "I/O", "IOVSS": "I/O"}
SIGNAL_DOMAIN = "I/O (core side VDD)"
RUNS = {"west": "south to north", "north": "west to east", "east": "south to north", "south": "west to east"}
UPRIGHT = {"N", "S", "FN", "FS"}
PAD_COLUMNS = ["No.", "Pad", "Direction", "Cell", "Domain", "x (um)", "y (um)"]
OUTLINE_COLUMNS = ["Outline", "x0 (um)", "y0 (um)", "x1 (um)", "y1 (um)", "Size (um)"]
SEAL_ROWS = ("Seal ring, outer edge", "Seal ring, inner edge")
WIDTH = 105

# EdgeSeal.boundary in the kit's layer table, the die box that the seal ring generator draws
SEAL_BOUNDARY = (39, 4)


class PinoutError(Exception):
    pass


# LEF

def read_lefs(paths):
    sites = {}
    macros = {}
    for path in paths:
        block = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if block is None:
                if words[0] == "PROPERTYDEFINITIONS":
                    block = ("PROPERTYDEFINITIONS", "PROPERTYDEFINITIONS")
                elif words[0] in ("SITE", "MACRO") and len(words) > 1:
                    block = (words[0], words[1])
                    if words[0] == "MACRO":
                        macros[words[1]] = {"class": "", "size": None, "pins": set()}
                continue
            kind, name = block
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                block = None
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if kind == "SITE":
                    sites[name] = size
                elif macros[name]["size"] is None:
                    macros[name]["size"] = size
            elif kind == "MACRO" and words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:])
            elif kind == "MACRO" and words[0] == "PIN" and len(words) > 1:
                macros[name]["pins"].add(words[1])
    return sites, macros


# DEF

def read_def(path, masters):
    units = None
    die = None
    rows = []
    components = {}
    nets = {}
    section = None
    net = None
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    placement = re.compile(r"^- (\S+) (\S+) .*\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    for line in open(path):
        text = line.strip()
        if section is None:
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", text)]
                if len(numbers) != 4:
                    raise PinoutError(f"{path}: the die is not a rectangle")
                die = tuple(numbers)
            elif text.startswith("ROW "):
                words = text.split()
                rows.append({"site": words[2], "x": int(words[3]), "y": int(words[4]), "columns": int(words[7]),
                             "rows": int(words[9]), "step_x": int(words[11]), "step_y": int(words[12])})
            elif text.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif text.startswith("NETS ") or text.startswith("SPECIALNETS "):
                section = "NETS"
            continue
        if text.startswith("END "):
            section = None
            net = None
        elif section == "COMPONENTS":
            found = placement.match(text)
            if found and found.group(2) in masters:
                name, master, x, y, orient = found.groups()
                components[name] = {"name": name, "master": master, "x": int(x), "y": int(y), "orient": orient}
        elif text.startswith("- "):
            net = text.split()[1]
            nets[net] = connection.findall(text)
        elif net and text.startswith("("):
            nets[net] += connection.findall(text)
        else:
            net = None
    if units is None or die is None:
        raise PinoutError(f"{path}: no UNITS or DIEAREA")
    return units, die, rows, components, nets


def box(component, masters, units):
    width, height = (round(v * units) for v in masters[component["master"]]["size"])
    if component["orient"] not in UPRIGHT:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def nearest_side(cell, die):
    x = (cell[0] + cell[2]) / 2
    y = (cell[1] + cell[3]) / 2
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


# GDS, enough of it for the seal ring

def gds_real(data):
    mantissa = int.from_bytes(data[1:8], "big") / 2 ** 56
    value = mantissa * 16.0 ** ((data[0] & 0x7F) - 64)
    return -value if data[0] & 0x80 else value


def read_gds(path):
    data = open(path, "rb").read()
    cells = {}
    meters_per_unit = None
    cell = None
    element = None
    position = 0
    while position + 4 <= len(data):
        length, record, _ = struct.unpack(">HBB", data[position:position + 4])
        if length < 4:
            break
        body = data[position + 4:position + length]
        position += length
        if record == 0x03:
            meters_per_unit = gds_real(body[8:16])
        elif record == 0x06:
            cell = cells.setdefault(body.rstrip(b"\0").decode(), {"shapes": [], "references": []})
        elif record in (0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x2D):
            element = {"record": record, "layer": 0, "datatype": 0, "width": 0, "reflect": False, "angle": 0.0,
                       "magnification": 1.0}
        elif element is None:
            continue
        elif record == 0x0D:
            element["layer"] = struct.unpack(">h", body)[0]
        elif record in (0x0E, 0x2E):
            element["datatype"] = struct.unpack(">h", body)[0]
        elif record == 0x0F:
            element["width"] = abs(struct.unpack(">i", body)[0])
        elif record == 0x10:
            element["xy"] = struct.unpack(f">{len(body) // 4}i", body)
        elif record == 0x12:
            element["cell"] = body.rstrip(b"\0").decode()
        elif record == 0x1A:
            element["reflect"] = bool(body[0] & 0x80)
        elif record == 0x1B:
            element["magnification"] = gds_real(body)
        elif record == 0x1C:
            element["angle"] = gds_real(body)
        elif record == 0x11:
            kind = element["record"]
            xs = element["xy"][0::2]
            ys = element["xy"][1::2]
            grow = element["width"] / 2
            if kind in (0x08, 0x09, 0x2D):
                cell["shapes"].append(((element["layer"], element["datatype"]),
                                       (min(xs) - grow, min(ys) - grow, max(xs) + grow, max(ys) + grow)))
            elif kind == 0x0A:
                cell["references"].append(element)
            elif kind == 0x0B:
                raise PinoutError(f"{path}: array references are not read")
            element = None
    if meters_per_unit is None:
        raise PinoutError(f"{path}: no UNITS record")
    return cells, meters_per_unit


def flat_shapes(cells, name, place=lambda x, y: (x, y)):
    shapes = []
    for layer, (x0, y0, x1, y1) in cells[name]["shapes"]:
        corners = [place(x, y) for x, y in ((x0, y0), (x1, y1))]
        xs = [c[0] for c in corners]
        ys = [c[1] for c in corners]
        shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    for reference in cells[name]["references"]:
        turn = math.radians(reference["angle"])
        cos, sin = round(math.cos(turn)), round(math.sin(turn))
        scale = reference["magnification"]
        dx, dy = reference["xy"][:2]
        flip = -1 if reference["reflect"] else 1

        def inner(x, y, cos=cos, sin=sin, scale=scale, dx=dx, dy=dy, flip=flip):
            y = flip * y
            return place(scale * (cos * x - sin * y) + dx, scale * (sin * x + cos * y) + dy)
        shapes += flat_shapes(cells, reference["cell"], inner)
    return shapes


def seal_ring(path, die, units):
    cells, meters_per_unit = read_gds(path)
    referenced = {r["cell"] for c in cells.values() for r in c["references"]}
    tops = [name for name in cells if name not in referenced]
    if len(tops) != 1:
        raise PinoutError(f"{path}: expected one top cell, found {len(tops)}")
    scale = meters_per_unit * 1e6 * units
    shapes = [(layer, tuple(round(v * scale) for v in bounds)) for layer, bounds in flat_shapes(cells, tops[0])]

    boundary = [bounds for layer, bounds in shapes if layer == SEAL_BOUNDARY]
    if boundary != [tuple(die)]:
        raise PinoutError(f"{path}: the seal ring's die box {boundary} is not the die {tuple(die)}")
    ring = [bounds for layer, bounds in shapes if layer != SEAL_BOUNDARY]
    outer = (min(b[0] for b in ring), min(b[1] for b in ring), max(b[2] for b in ring), max(b[3] for b in ring))

    # The ring's corners are chamfered inwards, so the inner edge is read from the long straight pieces only.
    middle_x = (outer[0] + outer[2]) / 2
    middle_y = (outer[1] + outer[3]) / 2
    upright = [b for b in ring if b[3] - b[1] > (outer[3] - outer[1]) / 2]
    level = [b for b in ring if b[2] - b[0] > (outer[2] - outer[0]) / 2]
    west = [b[2] for b in upright if b[2] < middle_x]
    east = [b[0] for b in upright if b[0] > middle_x]
    south = [b[3] for b in level if b[3] < middle_y]
    north = [b[1] for b in level if b[1] > middle_y]
    if not (west and east and south and north):
        raise PinoutError(f"{path}: no straight side on every edge of the seal ring")
    inner = (max(west), max(south), min(east), min(north))
    return outer, inner


# RTL

def port_directions(path, module):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    header = re.search(rf"\bmodule\s+{module}\b[^(]*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise PinoutError(f"{path}: no module {module}")
    directions = {}
    direction = None
    for item in header.group(1).split(","):
        found = re.fullmatch(r"\s*(input|output|inout)?\s*(?:wire|logic|reg|tri)?\s*(?:signed)?\s*(?:\[[^\]]*\])?"
                             r"\s*(\w+)\s*", item)
        if not found:
            raise PinoutError(f"{path}: cannot read port '{item.strip()}'")
        direction = found.group(1) or direction
        directions[found.group(2)] = direction
    return directions


# pad ring from the layout

def read_layout(def_path, lef_paths, rtl_path, seal_path=None):
    sites, masters = read_lefs(lef_paths)
    pad_masters = {m for m, v in masters.items() if v["class"] in DIRECTIONS}
    bond_masters = {m for m, v in masters.items() if v["class"] == "COVER" and "pad" in v["pins"]}
    units, die, rows, components, nets = read_def(def_path, pad_masters | bond_masters)
    ports = port_directions(rtl_path, os.environ.get("DESIGN", "spearmint_chip"))

    # core outline from the rows
    if not rows:
        raise PinoutError(f"{def_path}: no rows")
    site_width, site_height = (round(v * units) for v in sites[rows[0]["site"]])
    core = (min(r["x"] for r in rows), min(r["y"] for r in rows),
            max(r["x"] + (r["columns"] - 1) * r["step_x"] + site_width for r in rows),
            max(r["y"] + (r["rows"] - 1) * r["step_y"] + site_height for r in rows))

    pads = [c for c in components.values() if c["master"] in pad_masters]
    bonds = [c for c in components.values() if c["master"] in bond_masters]
    net_of = {}
    port_of = {}
    for name, connections in nets.items():
        pins = [pin for instance, pin in connections if instance == "PIN"]
        for instance, pin in connections:
            if instance != "PIN" and pin == "pad":
                net_of[instance] = name
                if pins:
                    port_of[instance] = pins[0]

    # each pad cell and the bond pad in front of it
    bond_boxes = {b["name"]: box(b, masters, units) for b in bonds}
    ring = []
    for pad in pads:
        cell = box(pad, masters, units)
        side = nearest_side(cell, die)
        along = 1 if side in ("west", "east") else 0
        front = []
        for name, bounds in bond_boxes.items():
            centre = (bounds[along] + bounds[along + 2]) / 2
            if not cell[along] <= centre <= cell[along + 2]:
                continue
            if (side == "west" and bounds[2] <= cell[0]) or (side == "east" and bounds[0] >= cell[2]) or \
               (side == "south" and bounds[3] <= cell[1]) or (side == "north" and bounds[1] >= cell[3]):
                front.append(name)
        if len(front) != 1:
            raise PinoutError(f"{def_path}: pad {pad['name']} has {len(front)} bond pads in front of it")
        bond = bond_boxes.pop(front[0])
        centre = ((bond[0] + bond[2]) / 2, (bond[1] + bond[3]) / 2)

        direction = DIRECTIONS[masters[pad["master"]]["class"]]
        if direction == "supply":
            net = net_of.get(front[0])
            if floorplan.SUPPLY_MASTERS.get(net) != pad["master"]:
                raise PinoutError(f"{def_path}: supply pad {pad['name']} ({pad['master']}) is bonded to net {net}")
            label = net
            domain = DOMAINS[net]
        else:
            label = port_of.get(pad["name"])
            if label is None:
                raise PinoutError(f"{def_path}: pad {pad['name']} reaches no port of the chip")
            if net_of.get(front[0]) != net_of[pad["name"]]:
                raise PinoutError(f"{def_path}: pad {pad['name']} and its bond pad {front[0]} are on different nets")
            wanted = ports.get(re.sub(r"\[\d+\]$", "", label))
            if wanted != direction:
                raise PinoutError(f"{rtl_path}: port {label} is {wanted}, but its pad {pad['master']} is {direction}")
            if not {"iovdd", "vdd"} <= masters[pad["master"]]["pins"]:
                raise PinoutError(f"{pad['master']} has no iovdd and vdd pins")
            domain = SIGNAL_DOMAIN
        ring.append({"side": side, "key": centre[along], "pad": label, "direction": direction,
                     "cell": pad["master"], "domain": domain, "x": centre[0], "y": centre[1]})
    if bond_boxes:
        raise PinoutError(f"{def_path}: bond pads in front of no pad: {' '.join(sorted(bond_boxes))}")

    sizes = {"{:g} x {:g} um".format(*masters[b["master"]]["size"]) for b in bonds}
    if len(sizes) != 1:
        raise PinoutError(f"{def_path}: bond pads of {len(sizes)} sizes")
    layout = {"units": units, "die": die, "core": core, "seal": None, "sides": {}, "bond_size": sizes.pop()}
    for side in RUNS:
        layout["sides"][side] = sorted((p for p in ring if p["side"] == side), key=lambda p: p["key"])
    if seal_path:
        layout["seal"] = seal_ring(seal_path, die, units)
    return layout


# document

def simple_table(columns, rows):
    widths = [max(len(str(v)) for v in [title] + [row[i] for row in rows]) for i, title in enumerate(columns)]
    border = "  ".join("=" * w for w in widths)

    def line(values):
        return "  ".join(str(v).ljust(w) for v, w in zip(values, widths)).rstrip()
    return [border, line(columns), border] + [line(row) for row in rows] + [border]


def heading(text):
    return [text, "=" * len(text)]


def render(layout):
    digits = max(0, math.ceil(math.log10(layout["units"])))

    def um(value):
        return f"{value / layout['units']:.{digits}f}"

    def outline(name, bounds):
        size = f"{um(bounds[2] - bounds[0])} x {um(bounds[3] - bounds[1])}"
        return [name] + [um(v) for v in bounds] + [size]

    sides = layout["sides"]
    pads = [p for side in sides.values() for p in side]
    signal = sum(p["direction"] != "supply" for p in pads)
    core_supply = sum(p["domain"] == "core" for p in pads)
    io_supply = sum(p["domain"] == "I/O" for p in pads)
    counts = [f"{len(sides[s])} on the {s}" for s in RUNS]
    counts = ", ".join(counts[:-1]) + " and " + counts[-1]
    seal_source = " and the seal ring's GDS" if layout["seal"] else ""

    title = "Spearmint-TSA pinout"
    text = ["=" * len(title), title, "=" * len(title), ""]
    paragraphs = [
        f"Generated by ``flow/pinout.py`` from the final DEF{seal_source} with ``make pinout``, and checked "
        "by ``make check-pinout``.",
        f"Spearmint-TSA has {len(pads)} pads: {signal} signal pads, {core_supply} core supply pads (VDD, VSS) "
        f"and {io_supply} I/O supply pads (IOVDD, IOVSS), with {counts}. Every signal pad runs on the I/O "
        "supply, and its core side on VDD.",
        "The chip is seen from above with north up, and the pads of each side are numbered from its first "
        "corner: west and east from south to north, north and south from west to east. Coordinates are in um "
        "from the die origin at the south-west corner of the die, and a pad's coordinates are the centre of "
        f"its {layout['bond_size']} bond pad.",
    ]
    for paragraph in paragraphs:
        text += textwrap.wrap(paragraph, WIDTH) + [""]

    rows = [outline("Die", layout["die"]), outline("Core (standard-cell rows)", layout["core"])]
    if layout["seal"]:
        rows += [outline(name, bounds) for name, bounds in zip(SEAL_ROWS, layout["seal"])]
    text += heading("Outline") + [""]
    text += textwrap.wrap("The seal ring is drawn by the kit's generator for the die size, and its inner edge is "
                          "given along the straight sides, since its corners are chamfered inwards.", WIDTH) + [""]
    text += simple_table(OUTLINE_COLUMNS, rows) + [""]

    for side, run in RUNS.items():
        rows = [[str(i + 1), p["pad"], p["direction"], p["cell"], p["domain"], um(p["x"]), um(p["y"])]
                for i, p in enumerate(sides[side])]
        text += heading(f"{side.capitalize()} side, {run}") + [""]
        text += simple_table(PAD_COLUMNS, rows) + [""]
    return "\n".join(text)


def read_document(text):
    """Tables of the document by the heading above them, each a list of rows of stripped cells."""
    tables = {}
    lines = text.splitlines()
    title = None
    index = 0
    while index < len(lines):
        line = lines[index]
        if re.fullmatch(r"=+", line) and index > 0 and lines[index - 1].strip() and \
                not re.fullmatch(r"=+", lines[index - 1]):
            title = lines[index - 1].strip()
        elif re.fullmatch(r"=+( +=+)+", line) and title:
            spans = [m.span() for m in re.finditer(r"=+", line)]
            rows = []
            borders = 1
            index += 1
            while index < len(lines) and borders < 3:
                if lines[index] == line:
                    borders += 1
                elif lines[index].strip():
                    cells = [lines[index][start:spans[i + 1][0] if i + 1 < len(spans) else None].strip()
                             for i, (start, _) in enumerate(spans)]
                    rows.append(cells)
                index += 1
            tables[title] = rows[1:]
            continue
        index += 1
    return tables


def side_title(side):
    return f"{side.capitalize()} side, {RUNS[side]}"


# checks

def check_pinout(tables):
    problems = []
    for side in floorplan.PINOUT:
        title = side_title(side)
        if title not in tables:
            problems.append(f"no table '{title}'")
            continue
        rows = tables[title]
        expected = floorplan.expand(side)
        for position in range(max(len(rows), len(expected))):
            row = rows[position] if position < len(rows) else None
            want = expected[position] if position < len(expected) else None
            where = f"{side} side, pad {position + 1}"
            if row is None:
                problems.append(f"{where}: missing, the floorplan's pinout has {want}")
                continue
            if want is None:
                problems.append(f"{where}: {row[1]}, beyond the {len(expected)} pads of the floorplan's pinout")
                continue
            if row[0] != str(position + 1):
                problems.append(f"{where}: numbered {row[0]}")
            if row[1] != want:
                problems.append(f"{where}: {row[1]}, but the floorplan's pinout has {want}")
            elif want in floorplan.SUPPLY_MASTERS and (row[2], row[3]) != ("supply", floorplan.SUPPLY_MASTERS[want]):
                problems.append(f"{where}: {want} is a {row[2]} pad {row[3]}, not a supply pad "
                                f"{floorplan.SUPPLY_MASTERS[want]}")
    return problems


def check_layout(tables, fresh, seal_checked):
    problems = []
    for title, rows in fresh.items():
        mine = tables.get(title)
        if mine is None:
            problems.append(f"no table '{title}'")
            continue
        if not seal_checked and title == "Outline":
            mine = [row for row in mine if row[0] not in SEAL_ROWS]
        for position in range(max(len(mine), len(rows))):
            have = "  ".join(mine[position]) if position < len(mine) else "nothing"
            want = "  ".join(rows[position]) if position < len(rows) else "nothing"
            if have != want:
                problems.append(f"{title}, row {position + 1}: the document has '{have}', the layout '{want}'")
    return problems


def listed(problems, limit=12):
    shown = problems[:limit] + ([f"and {len(problems) - limit} more"] if len(problems) > limit else [])
    return "".join(f"\n  {line}" for line in shown)


def check(document, def_path=None, seal=None, rtl=None, lefs=()):
    """Failures of the document against the floorplan's pinout and, given a final DEF, a fresh generation."""
    tables = read_document(open(document).read())
    failures = []
    compared = "the floorplan's pinout"
    problems = check_pinout(tables)
    if problems:
        failures.append(f"{document} does not follow the floorplan's pinout (flow/floorplan.py):{listed(problems)}")
    if def_path and os.path.exists(def_path):
        seal = seal if seal and os.path.exists(seal) else None
        fresh = read_document(render(read_layout(def_path, lefs, rtl, seal)))
        problems = check_layout(tables, fresh, seal is not None)
        if problems:
            failures.append(f"{document} differs from the final layout ({def_path}), so run make pinout:"
                            f"{listed(problems)}")
        compared += f" and the final layout ({def_path}, " + (seal if seal else "seal ring unchecked") + ")"
    else:
        compared += ", with no final layout to compare"
    return failures, compared


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["write", "check"])
    parser.add_argument("document")
    parser.add_argument("--def", dest="def_path", help="final DEF")
    parser.add_argument("--seal", help="seal ring GDS")
    parser.add_argument("--rtl", help="top module's source")
    parser.add_argument("--lef", nargs="+", default=[], help="technology, cell, pad and bond pad LEFs")
    args = parser.parse_args()

    try:
        if args.mode == "write":
            for path in (args.def_path, args.seal, args.rtl, *args.lef):
                if not path or not os.path.exists(path):
                    raise PinoutError(f"missing input {path}")
            text = render(read_layout(args.def_path, args.lef, args.rtl, args.seal))
            problems = check_pinout(read_document(text))
            if problems:
                raise PinoutError(f"the layout's pad ring is not the floorplan's pinout:{listed(problems)}")
            with open(args.document, "w") as out:
                out.write(text)
            print(f"pinout: wrote {args.document}")
            return

        failures, compared = check(args.document, args.def_path, args.seal, args.rtl, args.lef)
        if failures:
            raise PinoutError("\ncheck-pinout: ".join(failures))
        pads = sum(len(floorplan.expand(side)) for side in floorplan.PINOUT)
        print(f"check-pinout: {args.document} matches {compared}, {pads} pads")
    except PinoutError as error:
        sys.exit(f"{'check-pinout' if args.mode == 'check' else 'pinout'}: {error}")


if __name__ == "__main__":
    main()
