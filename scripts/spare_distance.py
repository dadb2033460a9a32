#!/usr/bin/env python3
import argparse
import collections
import re
import sys

try:
    import numpy
except ImportError:
    numpy = None


class SpareError(Exception):
    pass


# cells of one island by master, and the tie cells with their output pin and level
ISLAND_CELLS = {
    "sg13g2_inv_2": 2,
    "sg13g2_nand2_1": 2,
    "sg13g2_nor2_1": 2,
    "sg13g2_a21oi_1": 1,
    "sg13g2_mux2_1": 1,
    "sg13g2_xor2_1": 1,
    "sg13g2_buf_2": 1,
    "sg13g2_sdfrbpq_1": 1,
}
TIE_CELLS = {"sg13g2_tielo": ("L_LO", "low"), "sg13g2_tiehi": ("L_HI", "high")}
SPARE_FLOP = "sg13g2_sdfrbpq_1"
FLOP_LEVELS = {"CLK": "low", "RESET_B": "high", "D": None, "SCD": None, "SCE": None}
TIE_FANOUT = 8
SPARE_NAME = re.compile(r"spare_(\d+)_\w+$")


class Macro:
    def __init__(self, name):
        self.name = name
        self.lef_class = None
        self.size = None
        self.pins = {}


def read_lef(path, macros, sites):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SpareError(f"cannot read the LEF file {path}: {error}")
    macro = None
    site = None
    pin = None
    properties = False
    for line in lines:
        words = line.split()
        if not words or properties:
            properties = properties and words != ["END", "PROPERTYDEFINITIONS"]
            continue
        if words[0] == "PROPERTYDEFINITIONS":
            properties = True
        elif words[0] == "MACRO" and len(words) >= 2:
            macro = macros.setdefault(words[1], Macro(words[1]))
            pin = None
        elif words[0] == "SITE" and macro is None and len(words) >= 2:
            site = words[1]
        elif site and words[0] == "SIZE":
            sites[site] = (float(words[1]), float(words[3]))
        elif site and words[:2] == ["END", site]:
            site = None
        elif macro and pin is None and words[0] == "CLASS":
            macro.lef_class = words[1].rstrip(";")
        elif macro and pin is None and words[0] == "SIZE":
            macro.size = (float(words[1]), float(words[3]))
        elif macro and words[0] == "PIN" and len(words) >= 2:
            pin = words[1]
            macro.pins[pin] = {"direction": None, "use": "SIGNAL"}
        elif macro and pin and words[0] == "DIRECTION":
            macro.pins[pin]["direction"] = words[1].rstrip(";")
        elif macro and pin and words[0] == "USE":
            macro.pins[pin]["use"] = words[1].rstrip(";")
        elif macro and pin and words[:2] == ["END", pin]:
            pin = None
        elif macro and words[:2] == ["END", macro.name]:
            macro = None


class Design:
    def __init__(self):
        self.units = None
        self.rows = []
        self.components = {}
        self.placement_blockages = []
        self.nets = {}
        self.declared = {}


SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS",
                    "FILLS", "STYLES", "PINPROPERTIES"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "DIEAREA", "TRACKS", "GCELLGRID",
                     "TECHNOLOGY", "HISTORY"}
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b")
COMPONENT_KEYS = {"PLACED", "FIXED", "FIRM", "COVER", "UNPLACED", "SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "REGION",
                  "PROPERTY", "EEQMASTER"}
ROW = re.compile(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (N|S|FN|FS) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$")
RECT = re.compile(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def read_def(path):
    design = Design()
    try:
        stream = open(path)
    except OSError as error:
        raise SpareError(f"cannot read the DEF {path}: {error}")
    with stream:
        lines = enumerate(stream, 1)
        ended = False
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            where = f"{path}:{number}"
            if ended:
                raise SpareError(f"{where}: text after END DESIGN")
            if keyword == "END" and words[1:2] == ["DESIGN"]:
                ended = True
            elif keyword == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) < 5 or not words[3].isdigit():
                    raise SpareError(f"{where}: unparsed UNITS line")
                design.units = int(words[3])
            elif keyword == "ROW":
                match = ROW.match(" ".join(words))
                if not match or match.group(7) != "1" or match.group(9) != "0":
                    raise SpareError(f"{where}: unparsed ROW line: {line.strip()}")
                name, site, x, y, orient, count, _, step, _ = match.groups()
                design.rows.append((name, site, int(x), int(y), int(count), int(step)))
            elif keyword in HEADER_STATEMENTS:
                continue
            elif keyword in SKIPPED_SECTIONS:
                skip_section(path, lines, keyword)
            elif keyword == "COMPONENTS":
                design.declared[keyword] = section_count(where, words)
                read_components(path, lines, design)
            elif keyword == "BLOCKAGES":
                design.declared[keyword] = section_count(where, words)
                read_blockages(path, lines, design)
            elif keyword == "NETS":
                design.declared[keyword] = section_count(where, words)
                read_nets(path, lines, design)
            else:
                raise SpareError(f"{where}: unparsed line: {line.strip()[:80]}")
    if not ended:
        raise SpareError(f"{path}: no END DESIGN, the DEF is cut")
    for section in ("COMPONENTS", "BLOCKAGES", "NETS"):
        if section not in design.declared:
            raise SpareError(f"{path}: no {section} section")
    if design.units is None:
        raise SpareError(f"{path}: no UNITS")
    if not design.rows:
        raise SpareError(f"{path}: no ROW")
    return design


def section_count(where, words):
    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
        raise SpareError(f"{where}: unparsed section head: {' '.join(words)}")
    return int(words[1])


def skip_section(path, lines, keyword):
    for _, line in lines:
        if line.split()[:2] == ["END", keyword]:
            return
    raise SpareError(f"{path}: the {keyword} section has no end, the DEF is cut")


# statements of a section as (line number, text), up to its END line
def statements(path, lines, section):
    text = []
    start = None
    for number, line in lines:
        stripped = line.strip()
        if not text and stripped.split()[:2] == ["END", section]:
            return
        if not stripped:
            continue
        if not text:
            if not stripped.startswith("- "):
                raise SpareError(f"{path}:{number}: unparsed line in {section}: {stripped[:80]}")
            start = number
        text.append(stripped)
        if stripped.endswith(";"):
            yield start, " ".join(text)
            text = []
    raise SpareError(f"{path}: the {section} section has no end, the DEF is cut")


def read_components(path, lines, design):
    for number, text in statements(path, lines, "COMPONENTS"):
        words = text.split()
        if len(words) < 4 or words[-1] != ";":
            raise SpareError(f"{path}:{number}: unparsed component: {text[:80]}")
        keys = [words[index + 1] for index, word in enumerate(words[:-1]) if word == "+"]
        unknown = [key for key in keys if key not in COMPONENT_KEYS]
        if unknown:
            raise SpareError(f"{path}:{number}: unparsed component property {unknown[0]}")
        match = PLACEMENT.search(text)
        if match is None and "UNPLACED" not in keys:
            raise SpareError(f"{path}:{number}: component {words[1]} without a placement")
        place = None
        if match:
            place = (match.group(1), int(match.group(2)), int(match.group(3)), match.group(4))
        design.components[words[1]] = (words[2], place)
    check_count(path, "COMPONENTS", design.declared["COMPONENTS"], len(design.components))


def read_blockages(path, lines, design):
    listed = 0
    for number, text in statements(path, lines, "BLOCKAGES"):
        listed += 1
        words = text.split()
        if words[1] == "LAYER":
            continue
        if words[1] != "PLACEMENT" or "POLYGON" in words:
            raise SpareError(f"{path}:{number}: unparsed blockage: {text[:80]}")
        boxes = [tuple(int(value) for value in match.groups()) for match in RECT.finditer(text)]
        if not boxes:
            raise SpareError(f"{path}:{number}: blockage without a rectangle")
        # soft and partial blockages still take cells, so their sites stay in the bands
        if "SOFT" in words or "PARTIAL" in words:
            continue
        design.placement_blockages.extend(boxes)
    check_count(path, "BLOCKAGES", design.declared["BLOCKAGES"], listed)


def read_nets(path, lines, design):
    for number, text in net_heads(path, lines):
        words = text.split()
        if len(words) < 2 or words[0] != "-":
            raise SpareError(f"{path}:{number}: unparsed net: {text[:80]}")
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] not in ("+", ";"):
            if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                raise SpareError(f"{path}:{number}: unparsed connection in net {name}")
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design.nets[name] = connections
    check_count(path, "NETS", design.declared["NETS"], len(design.nets))


# the name and connections of each net, without its wiring
def net_heads(path, lines):
    head = None
    start = None
    wiring = False
    for number, line in lines:
        stripped = line.strip()
        if head is None and not wiring:
            if stripped.split()[:2] == ["END", "NETS"]:
                return
            if not stripped:
                continue
            if not stripped.startswith("- "):
                raise SpareError(f"{path}:{number}: unparsed line in NETS: {stripped[:80]}")
            head = []
            start = number
        if wiring:
            if stripped.endswith(";"):
                wiring = False
            continue
        plus = stripped.find(" +") if not stripped.startswith("+") else 0
        if plus >= 0:
            head.append(stripped[:plus])
            yield start, " ".join(head) + " ;"
            head = None
            wiring = not stripped.endswith(";")
        else:
            head.append(stripped.rstrip(";"))
            if stripped.endswith(";"):
                yield start, " ".join(head) + " ;"
                head = None
    raise SpareError(f"{path}: the NETS section has no end, the DEF is cut")


def check_count(path, section, declared, listed):
    if declared != listed:
        raise SpareError(f"{path}: {section} declares {declared} and lists {listed}, the DEF is cut or edited")


def component_box(design, macros, name):
    master, place = design.components[name]
    if place is None:
        raise SpareError(f"{name} is not placed")
    if master not in macros or macros[master].size is None:
        raise SpareError(f"no LEF size for {master} ({name})")
    width, height = (round(value * design.units) for value in macros[master].size)
    _, x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


# band sites: the rows less hard placement blockages and macros, as site centres by row
def band_sites(design, macros, sites):
    blocked = list(design.placement_blockages)
    for name, (master, place) in design.components.items():
        if master in macros and (macros[master].lef_class or "").startswith("BLOCK"):
            blocked.append(component_box(design, macros, name))
    rows = []
    for name, site, x, y, count, step in design.rows:
        if site not in sites:
            raise SpareError(f"no LEF size for site {site} of row {name}")
        height = round(sites[site][1] * design.units)
        starts = x + step * numpy.arange(count)
        free = numpy.ones(count, dtype=bool)
        for x0, y0, x1, y1 in blocked:
            if y0 < y + height and y1 > y:
                free &= (starts + step <= x0) | (starts >= x1)
        if free.any():
            rows.append((y + height / 2.0, starts[free] + step / 2.0))
    return rows


# Manhattan distance from site centres on one row to the nearest of the boxes
def row_distance(centres, centre_y, boxes):
    x0, y0, x1, y1 = boxes
    dy = numpy.maximum(0.0, numpy.maximum(y0 - centre_y, centre_y - y1))
    best = numpy.full(len(centres), numpy.inf)

    order = numpy.argsort(x0)
    suffix = numpy.append(numpy.minimum.accumulate((x0[order] + dy[order])[::-1])[::-1], numpy.inf)
    best = numpy.minimum(best, suffix[numpy.searchsorted(x0[order], centres, side="right")] - centres)

    order = numpy.argsort(x1)
    prefix = numpy.insert(numpy.minimum.accumulate(dy[order] - x1[order]), 0, numpy.inf)
    best = numpy.minimum(best, prefix[numpy.searchsorted(x1[order], centres, side="left")] + centres)

    low = numpy.searchsorted(centres, x0, side="left")
    high = numpy.searchsorted(centres, x1, side="right")
    for first, last, value in zip(low, high, dy):
        if first < last:
            best[first:last] = numpy.minimum(best[first:last], value)
    return best


def check_structure(design, macros, spares, failures):
    pin_net = {}
    for net, connections in design.nets.items():
        for connection in connections:
            pin_net[connection] = net

    def tie_of(net):
        drivers = []
        for instance, pin in design.nets[net]:
            if instance == "PIN":
                drivers.append((instance, pin))
                continue
            master = design.components.get(instance, ("", None))[0]
            if master in TIE_CELLS and TIE_CELLS[master][0] == pin:
                drivers.append((instance, pin))
            elif master in macros and macros[master].pins.get(pin, {}).get("direction") in ("OUTPUT", "INOUT"):
                drivers.append((instance, pin))
        return drivers

    for name, island in sorted(spares.items()):
        master = design.components[name][0]
        pins = macros[master].pins
        if master in TIE_CELLS:
            output, _ = TIE_CELLS[master]
            net = pin_net.get((name, output))
            if net is None:
                failures.append(f"structure: {name} {output} ties no pin")
                continue
            loads = [connection for connection in design.nets[net] if connection != (name, output)]
            if len(loads) > TIE_FANOUT:
                failures.append(f"structure: {name} ties {len(loads)} pins, more than {TIE_FANOUT}")
            for instance, pin in loads:
                if spares.get(instance) != island or design.components[instance][0] in TIE_CELLS:
                    failures.append(f"structure: {name} of island {island} ties {instance} {pin}, no spare input of its island")
            continue
        for pin, entry in sorted(pins.items()):
            if entry["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if entry["direction"] == "OUTPUT":
                if net is not None and len(design.nets[net]) > 1:
                    failures.append(f"structure: {name} {pin} drives net {net}")
                continue
            if net is None:
                failures.append(f"structure: {name} {pin} is on no net")
                continue
            drivers = tie_of(net)
            if len(drivers) != 1 or drivers[0][0] == "PIN" or spares.get(drivers[0][0]) != island:
                failures.append(f"structure: {name} {pin} is on net {net}, not held by one tie cell of island {island}")
                continue
            level = TIE_CELLS[design.components[drivers[0][0]][0]][1]
            if master == SPARE_FLOP and FLOP_LEVELS.get(pin) not in (None, level):
                failures.append(f"structure: {name} {pin} is tied {level}, not {FLOP_LEVELS[pin]}")


def main():
    parser = argparse.ArgumentParser(description="distance from every band site to the nearest spare of each kind")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--bound", type=float, default=150.0)
    args = parser.parse_args()

    failures = []
    try:
        if numpy is None:
            raise SpareError("numpy is missing in this Python")
        macros = {}
        sites = {}
        for path in args.lef:
            read_lef(path, macros, sites)
        design = read_def(args.def_file)

        spares = {}
        for name, (master, _) in design.components.items():
            if not name.startswith("spare_"):
                continue
            match = SPARE_NAME.match(name)
            if not match:
                raise SpareError(f"spare name {name} carries no island number")
            if master not in ISLAND_CELLS and master not in TIE_CELLS:
                raise SpareError(f"{name} is a {master}, no spare kind")
            if master not in macros:
                raise SpareError(f"no LEF for {master} ({name})")
            spares[name] = int(match.group(1))
        if not spares:
            raise SpareError(f"{args.def_file}: no spare cells")

        # islands and area
        kinds = collections.Counter(design.components[name][0] for name in spares)
        islands = collections.defaultdict(collections.Counter)
        for name, island in spares.items():
            islands[island][design.components[name][0]] += 1
        area = sum(macros[design.components[name][0]].size[0] * macros[design.components[name][0]].size[1] for name in spares)
        print(f"spare_distance: {args.def_file}: {len(islands)} islands, {len(spares)} cells, {area:,.1f} um2")
        print("spare_distance: cells by kind: " + ", ".join(f"{master} {kinds[master]}" for master in
                                                             list(ISLAND_CELLS) + list(TIE_CELLS)))
        for island, held in sorted(islands.items()):
            logic = {master: held[master] for master in ISLAND_CELLS}
            if logic != ISLAND_CELLS:
                missing = [f"{master} {held[master]} of {count}" for master, count in ISLAND_CELLS.items()
                           if held[master] != count]
                failures.append(f"structure: island {island} holds " + ", ".join(missing))

        check_structure(design, macros, spares, failures)

        # distance by kind
        rows = band_sites(design, macros, sites)
        if not rows:
            raise SpareError(f"{args.def_file}: no band sites")
        site_count = sum(len(centres) for _, centres in rows)
        print(f"spare_distance: {site_count:,} band sites in {len(rows)} rows")
        bound = args.bound * design.units
        for master in ISLAND_CELLS:
            boxes = numpy.array([component_box(design, macros, name) for name in spares
                                 if design.components[name][0] == master], dtype=float).T
            worst = (-1.0, None)
            beyond = 0
            for centre_y, centres in rows:
                distance = row_distance(centres, centre_y, boxes)
                beyond += int((distance > bound).sum())
                index = int(numpy.argmax(distance))
                if distance[index] > worst[0]:
                    worst = (distance[index], (centres[index], centre_y))
            x, y = (value / design.units for value in worst[1])
            distance = worst[0] / design.units
            print(f"spare_distance: {master}: worst site ({x:.2f}, {y:.2f}) um at {distance:.2f} um")
            if beyond:
                failures.append(f"distance: {beyond} band sites beyond {args.bound:g} um from a {master} spare, "
                                f"the worst ({x:.2f}, {y:.2f}) um at {distance:.2f} um")
    except SpareError as error:
        failures.append(str(error))

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"spare_distance: failures {len(failures)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
