#!/usr/bin/env python3
import argparse
import re
import sys


class LefError(Exception):
    pass


# pin statements that the chip top does not place by, and so are read but not compared
PIN_IGNORED = re.compile(r"ANTENNA\w+$")
MACRO_IGNORED = {"FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "ORIGIN"}


# line number and words of each statement, without its semicolon and comments
def statements(path):
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            if text.endswith(";"):
                text = text[:-1]
            elif ";" in text:
                raise LefError(f"{path}:{number}: more than one statement on a line: {line.strip()}")
            yield number, text.split()


def to_units(value, scale, where):
    try:
        return round(float(value) * scale)
    except ValueError:
        raise LefError(f"{where}: {value} is not a coordinate")


def read_lef(path, macro_name):
    scale = None
    macro = None
    pins = {}
    obstructions = {}
    size = None
    context = []
    pin = None
    shapes = None
    layer = None
    for number, words in statements(path):
        where = f"{path}:{number}"
        keyword = words[0]
        section = context[-1] if context else "file"
        if section == "file":
            if keyword == "UNITS":
                context.append("units")
            elif keyword == "MACRO":
                if macro is not None:
                    raise LefError(f"{where}: a second MACRO {words[1]}")
                macro = words[1]
                context.append("macro")
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                pass
            elif words == ["END", "LIBRARY"]:
                context.append("done")
            else:
                raise LefError(f"{where}: unparsed line: {' '.join(words)}")
        elif section == "units":
            if words[:2] == ["DATABASE", "MICRONS"]:
                scale = int(words[2])
            elif words == ["END", "UNITS"]:
                context.pop()
            else:
                raise LefError(f"{where}: unparsed line in UNITS: {' '.join(words)}")
        elif section == "macro":
            if scale is None:
                raise LefError(f"{where}: MACRO before the database units")
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (to_units(words[1], scale, where), to_units(words[3], scale, where))
            elif keyword == "CLASS":
                pass
            elif keyword in MACRO_IGNORED:
                pass
            elif keyword == "PIN":
                pin = words[1]
                if pin in pins:
                    raise LefError(f"{where}: pin {pin} twice")
                pins[pin] = {"DIRECTION": None, "USE": None, "ports": []}
                context.append("pin")
            elif keyword == "OBS":
                shapes = obstructions
                layer = None
                context.append("obs")
            elif words == ["END", macro]:
                context.pop()
            else:
                raise LefError(f"{where}: unparsed line in MACRO: {' '.join(words)}")
        elif section == "pin":
            if keyword in ("DIRECTION", "USE", "SHAPE"):
                pins[pin][keyword] = words[1]
            elif PIN_IGNORED.match(keyword):
                pass
            elif keyword == "PORT":
                shapes = {}
                pins[pin]["ports"].append(shapes)
                layer = None
                context.append("port")
            elif words == ["END", pin]:
                context.pop()
            else:
                raise LefError(f"{where}: unparsed line in PIN {pin}: {' '.join(words)}")
        elif section in ("port", "obs"):
            if keyword == "LAYER":
                layer = words[1]
                shapes.setdefault(layer, [])
            elif keyword == "RECT" and len(words) == 5 and layer is not None:
                x0, y0, x1, y1 = (to_units(value, scale, where) for value in words[1:])
                shapes[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif words == ["END"]:
                context.pop()
            else:
                raise LefError(f"{where}: unparsed line in {section.upper()}: {' '.join(words)}")
        else:
            raise LefError(f"{where}: text after END LIBRARY")
    if context != ["done"]:
        raise LefError(f"{path}: ends inside {context[-1] if context else 'the file, before END LIBRARY'}")
    if macro != macro_name:
        raise LefError(f"{path}: holds macro {macro}, not {macro_name}")
    if size is None:
        raise LefError(f"{path}: no SIZE")
    return {"scale": scale, "size": size, "pins": pins, "obstructions": obstructions}


def covers(rects, x, y):
    return any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in rects)


# grid cells that one list of rectangles covers and the other does not
def region_difference(first, second):
    xs = sorted({value for rect in first + second for value in (rect[0], rect[2])})
    ys = sorted({value for rect in first + second for value in (rect[1], rect[3])})
    cells = []
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if covers(first, left, bottom) != covers(second, left, bottom):
                cells.append((left, bottom, right, top))
    return cells


def microns(rect, scale):
    return "(" + " ".join(f"{value / scale:g}" for value in rect) + ")"


# the edge that a pin's shapes touch, and its place along that edge
def pin_place(pin, size):
    rects = [rect for port in pin["ports"] for rects in port.values() for rect in rects]
    if not rects:
        return None, None
    x0 = min(rect[0] for rect in rects)
    y0 = min(rect[1] for rect in rects)
    x1 = max(rect[2] for rect in rects)
    y1 = max(rect[3] for rect in rects)
    width, height = size
    if y1 >= height:
        return "north", (x0 + x1) / 2
    if y0 <= 0:
        return "south", (x0 + x1) / 2
    if x1 >= width:
        return "east", (y0 + y1) / 2
    if x0 <= 0:
        return "west", (y0 + y1) / 2
    return "inside", None


# shapes of a pin as layer and size, wherever they lie
def pin_shapes(pin):
    return sorted((layer, rect[2] - rect[0], rect[3] - rect[1])
                  for port in pin["ports"] for layer, rects in port.items() for rect in rects)


def compare_order(reference, candidate, scale, args, result, counts):
    old_width, old_height = reference["size"]
    new_width, new_height = candidate["size"]
    result(new_width <= old_width and new_height <= old_height,
           "SIZE {:g} BY {:g} um, no larger than the reference's {:g} BY {:g} um".format(
               new_width / scale, new_height / scale, old_width / scale, old_height / scale))

    missing = sorted(set(reference["pins"]) - set(candidate["pins"]))
    extra = sorted(set(candidate["pins"]) - set(reference["pins"]))
    result(not missing and not extra,
           f"{len(candidate['pins'])} pins, reference {len(reference['pins'])}; "
           f"missing {' '.join(missing[:5]) or 'none'}, extra {' '.join(extra[:5]) or 'none'}")
    compared = sorted(set(reference["pins"]) & set(candidate["pins"]))
    matched = 0
    edges = {}
    for name in compared:
        old = reference["pins"][name]
        new = candidate["pins"][name]
        faults = []
        for item in ("DIRECTION", "USE"):
            if old[item] != new[item]:
                faults.append(f"{item} {new[item]}, reference {old[item]}")
        if old["USE"] in ("POWER", "GROUND"):
            if sorted(layer for port in old["ports"] for layer in port) != \
                    sorted(layer for port in new["ports"] for layer in port):
                faults.append("supply shapes on other layers")
        else:
            old_edge, old_along = pin_place(old, reference["size"])
            new_edge, new_along = pin_place(new, candidate["size"])
            if old_edge is None:
                faults.append("no shape in the reference")
            elif old_edge != new_edge:
                faults.append(f"on the {new_edge} edge, reference {old_edge}")
            else:
                edges.setdefault(old_edge, []).append((name, old_along, new_along))
            if pin_shapes(old) != pin_shapes(new):
                faults.append("shapes differ in layer or size")
        if faults:
            result(False, f"pin {name}: {'; '.join(faults)}")
        else:
            matched += 1
    result(matched == len(compared) and compared,
           f"{matched} of {len(compared)} pins match in direction, use, edge, layers and shape sizes")
    for edge in sorted(edges):
        old_order = [name for name, old, new in sorted(edges[edge], key=lambda entry: entry[1])]
        new_order = [name for name, old, new in sorted(edges[edge], key=lambda entry: entry[2])]
        moved = [name for name, other in zip(new_order, old_order) if name != other]
        result(not moved, f"{edge} edge: {len(new_order)} signal pins in the reference's order"
               + (f"; first out of order {' '.join(moved[:5])}" if moved else ""))

    # the keep-out: each keep-out layer obstructed over the whole outline but its north-east corner, which the
    # chip top keeps for its own use
    side = round(args.keepout * scale)
    layers = args.keepout_layers.split()
    for label, lef in (("reference", reference), ("candidate", candidate)):
        width, height = lef["size"]
        outside = [(0, 0, width, height - side), (0, height - side, width - side, height)]
        faults = [layer for layer in layers
                  if not lef["obstructions"].get(layer) or region_difference(outside, lef["obstructions"][layer])]
        result(not faults, f"{label}: {' '.join(layers)} obstructed over the outline but the keep-out of "
               f"{args.keepout:g} um in the north-east corner" + (f"; not so on {' '.join(faults)}" if faults else ""))

    passes, failures = counts()
    print(f"lef_match: {args.candidate} against {args.reference} (order): {passes} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="the abstract that the chip top holds")
    parser.add_argument("candidate", help="the abstract that must match it")
    parser.add_argument("--macro", default="badile_mtc")
    parser.add_argument("--order", action="store_true",
                        help="an abstract in an outline of its own: no larger, with the same pins in the same order "
                        "along each edge and the same keep-out in its north-east corner")
    parser.add_argument("--keepout", type=float, default=300.0, help="side of the keep-out, um")
    parser.add_argument("--keepout-layers", default="Metal1 Metal2 Metal3 Metal4 Metal5")
    args = parser.parse_args()

    failures = 0
    passes = 0

    def result(ok, text):
        nonlocal failures, passes
        if ok:
            passes += 1
            print(f"pass: {text}")
        else:
            failures += 1
            print(f"FAIL: {text}")

    try:
        reference = read_lef(args.reference, args.macro)
        candidate = read_lef(args.candidate, args.macro)
    except (LefError, OSError) as error:
        print(f"FAIL: lef_match: {error}")
        return 1
    if reference["scale"] != candidate["scale"]:
        print(f"FAIL: lef_match: database units {reference['scale']} and {candidate['scale']} per micron")
        return 1
    scale = reference["scale"]

    if args.order:
        return compare_order(reference, candidate, scale, args, result, lambda: (passes, failures))

    # outline
    result(reference["size"] == candidate["size"],
           "SIZE {:g} BY {:g} um, reference {:g} BY {:g} um".format(
               *(value / scale for value in candidate["size"] + reference["size"])))

    # pins: names, direction, use and every shape by layer
    missing = sorted(set(reference["pins"]) - set(candidate["pins"]))
    extra = sorted(set(candidate["pins"]) - set(reference["pins"]))
    result(not missing and not extra,
           f"{len(candidate['pins'])} pins, reference {len(reference['pins'])}; "
           f"missing {' '.join(missing[:5]) or 'none'}, extra {' '.join(extra[:5]) or 'none'}")
    matched = 0
    compared = sorted(set(reference["pins"]) & set(candidate["pins"]))
    for name in compared:
        old = reference["pins"][name]
        new = candidate["pins"][name]
        faults = []
        for item in ("DIRECTION", "USE"):
            if old[item] != new[item]:
                faults.append(f"{item} {new[item]}, reference {old[item]}")
        old_shapes = sorted(sorted((layer, tuple(sorted(rects))) for layer, rects in port.items()) for port in old["ports"])
        new_shapes = sorted(sorted((layer, tuple(sorted(rects))) for layer, rects in port.items()) for port in new["ports"])
        if not old_shapes:
            faults.append("no shape in the reference")
        if old_shapes != new_shapes:
            old_flat = {(layer, rect) for port in old_shapes for layer, rects in port for rect in rects}
            new_flat = {(layer, rect) for port in new_shapes for layer, rects in port for rect in rects}
            for layer, rect in sorted(new_flat - old_flat)[:3]:
                faults.append(f"{layer} {microns(rect, scale)} not in the reference")
            for layer, rect in sorted(old_flat - new_flat)[:3]:
                faults.append(f"{layer} {microns(rect, scale)} of the reference missing")
            if old_flat == new_flat:
                faults.append("same shapes, grouped into other ports")
        if faults:
            result(False, f"pin {name}: {'; '.join(faults)}")
        else:
            matched += 1
    result(matched == len(compared) and compared,
           f"{matched} of {len(compared)} pins match in direction, use, layers and shape positions")

    # obstructions, compared as the area that each layer covers
    layers = sorted(set(reference["obstructions"]) | set(candidate["obstructions"]))
    result(bool(reference["obstructions"]), f"reference obstructions on {' '.join(layers) or 'no layer'}")
    for layer in layers:
        old = reference["obstructions"].get(layer, [])
        new = candidate["obstructions"].get(layer, [])
        difference = region_difference(old, new)
        result(not difference,
               f"OBS {layer}: {len(new)} rectangles, reference {len(old)}, "
               f"{'same area' if not difference else 'differ at ' + ' '.join(microns(cell, scale) for cell in difference[:3])}")

    print(f"lef_match: {args.candidate} against {args.reference}: {passes} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
