import json
import multiprocessing
import os
import re
import sys
import time

import klayout.db as db

source_gds, def_file, filled_gds = sys.argv[1:4]
shapes_list = sys.argv[4] if len(sys.argv) > 4 else None
threads = int(os.environ.get("FILL_THREADS", "6"))
started = time.time()

layout = db.Layout()
layout.read(source_gds)
top = layout.top_cell()
dbu = layout.dbu


def to_dbu(value):
    return int(round(value / dbu))


def layers(number, datatypes=None):
    return [index for index in layout.layer_indexes() if layout.get_info(index).layer == number
            and (datatypes is None or layout.get_info(index).datatype in datatypes)]


# die and keep-out from the DEF
keepout = db.Region()
with open(def_file) as stream:
    in_blockages = False
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_scale = 1.0 / int(line.split()[3]) / dbu
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = db.Box(*[round(value * def_scale) for value in numbers[:4]])
        elif line.startswith("BLOCKAGES"):
            in_blockages = True
        elif line.startswith("END BLOCKAGES"):
            break
        elif in_blockages:
            match = re.match(r"\s*- LAYER Metal\d .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                keepout.insert(db.Box(*[round(int(value) * def_scale) for value in match.groups()]))
keepout.merge()
if keepout.is_empty():
    sys.exit("metal_fill: the DEF has no routing blockage for the keep-out")
if die != top.bbox():
    sys.exit(f"metal_fill: the DEF's die {die} is not the GDS's extent {top.bbox()}")

# macro outlines
macro_pattern = "RM_IHPSG13_*"
macros = db.Region()
for instance in top.each_inst():
    if re.fullmatch(macro_pattern.replace("*", ".*"), instance.cell.name):
        macros.insert(instance.bbox())
if macros.is_empty():
    sys.exit("metal_fill: no macro in the layout")

kit_rules = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks",
                         "sg13g2_tech_default.json")
with open(kit_rules) as stream:
    rules = json.load(stream)["drc_rules"]

fill_datatype = 22


class Fill:
    def __init__(self, name, number, clearance, gap, edge, below_top, patterns, limits, windows):
        self.name, self.number, self.clearance, self.gap, self.edge = name, number, clearance, gap, edge
        self.below_top, self.patterns, self.limits, self.windows = below_top, patterns, limits, windows
        self.obstacles = [index for index in layers(number) if layout.get_info(index).datatype not in (fill_datatype, 25)]


# patterns are the widths and heights of fill shapes in um, largest first
metal_patterns = [(4.5, 4.5), (4.5, 3.0), (3.0, 4.5), (4.5, 2.0), (2.0, 4.5), (2.0, 2.0), (4.5, 1.0), (1.0, 4.5), (2.0, 1.0),
                  (1.0, 2.0), (1.0, 1.0)]
metal_windows = (rules["MFil_h"], rules["MFil_k"])
metals = [Fill("Metal1", 8, 0.5, 0.5, 1.0, True, metal_patterns, (rules["M1_j"], rules["M1_k"]), metal_windows)]
for number, level in ((10, 2), (30, 3), (50, 4)):
    metals.append(Fill(f"Metal{level}", number, 0.5, 0.5, 1.0, True, metal_patterns,
                       (rules["Mn_j"], rules["Mn_k"]), metal_windows))

# Metal5 fill keeps only the kit's 0.42 um. The SRAMs have no Metal5 of their own, and the window over the two
# east count macros stays too close to its 25% minimum otherwise.
metals.append(Fill("Metal5", 67, 0.42, 0.42, 1.0, True, metal_patterns, (rules["Mn_j"], rules["Mn_k"]), metal_windows))

# Three columns of 7.8 um fit between TopMetal1 straps 37.8 um apart at 3 um from each.
metals.append(Fill("TopMetal1", 126, 3.0, 3.0, 1.5, False, [(7.8, 10.0), (5.0, 5.0)],
                   (rules["TM1_c"], rules["TM1_d"]), None))
metals.append(Fill("TopMetal2", 134, 3.0, 3.0, 1.5, False, [(10.0, 10.0), (5.0, 5.0)],
                   (rules["TM2_c"], rules["TM2_d"]), None))

# Activ and GatPoly fill keep out of every cell outline and keep the kit's distances to the cells' own layers.
# The first pass places pairs of Activ squares with a GatPoly bar between them, so that GatPoly fill never
# crosses Activ fill. Activ alone then fills what is left.
activ = Fill("Activ", 1, 0.0, 0.6, 1.5, True, metal_patterns, (rules["AFil_g"], rules["AFil_g1"]),
             (rules["AFil_g2"], rules["AFil_g3"]))
gatpoly = Fill("GatPoly", 5, 0.0, 0.6, 1.5, True, [], (rules["GFil_g"], 1.0), None)
pair_square, pair_gap, bar_width, bar_inset = 4.5, 0.4, 0.8, 0.15
pair = Fill("Activ pair", 1, 0.0, activ.gap, activ.edge, True, [(2 * pair_square + 2 * pair_gap + bar_width, pair_square)],
            None, None)
activ_keepoff = {(1, 0): 0.42, (6, 0): 1.1, (5, 0): 1.1, (31, 0): 1.0, (32, 0): 1.0, (26, 0): 1.0, (46, 21): 1.5}
gatpoly_keepoff = {(1, 0): 1.1, (5, 0): 1.1, (6, 0): 1.1, (14, 0): 1.1, (7, 21): 1.1, (28, 0): 1.1,
                   (31, 0): 1.1, (32, 0): 1.1, (26, 0): 1.1}
outline_layers = layers(189, (4,))
fills = [activ, gatpoly] + metals

# material as the kit's density rules count it, and what they take away
density_layers = {activ.name: ([(1, 0), (1, 20), (1, 22)], []), gatpoly.name: ([(5, 0), (5, 22)], [])}
for metal in metals:
    density_layers[metal.name] = ([(metal.number, 0), (metal.number, fill_datatype)], [(metal.number, 24)])

# density windows as the kit's deck steps them, with an extra row and column flush with the top and right edges
window_size, window_step = to_dbu(rules["MFil_h_w"]), to_dbu(rules["MFil_h_w"] / 2)


def window_starts(low, high):
    count = max(1 + (high - low - window_size) // window_step, 1)
    starts = [low + index * window_step for index in range(count)]
    if high - low > window_size + (count - 1) * window_step:
        starts.append(high - window_size)
    return starts


windows = [db.Box(x, y, min(x + window_size, die.right), min(y + window_size, die.top))
           for x in window_starts(die.left, die.right) for y in window_starts(die.bottom, die.top)]

# Tiles are cut at every window edge, so each lies wholly inside or outside a window. Fill shapes keep half
# their gap from the tile edges, so that tiles are filled apart.
tile_size = to_dbu(100.0)


def cuts(low, high, edges):
    return sorted(set(range(low, high, tile_size)) | set(edges) | {high})


x_cuts = cuts(die.left, die.right, [edge for window in windows for edge in (window.left, window.right)])
y_cuts = cuts(die.bottom, die.top, [edge for window in windows for edge in (window.bottom, window.top)])
tiles = [db.Box(x_cuts[i], y_cuts[j], x_cuts[i + 1], y_cuts[j + 1])
         for j in range(len(y_cuts) - 1) for i in range(len(x_cuts) - 1)]


def collect(indexes, area, with_macros=False, min_depth=0):
    region = db.Region()
    for index in indexes:
        if isinstance(area, db.Box):
            shapes = top.begin_shapes_rec_touching(index, area)
        else:
            shapes = db.RecursiveShapeIterator(layout, top, index, area, False)
        shapes.min_depth = min_depth
        if not with_macros:
            shapes.unselect_cells(macro_pattern)
        region.insert(shapes)
    return region


# Each shape is placed with a footprint half its gap larger all round, and footprints never overlap, so the
# keep-outs are drawn half a gap smaller. The fill grid is aligned to each free polygon on its own.
def place(fill, free):
    half = to_dbu(fill.gap) // 2
    scratch = db.Layout()
    scratch.dbu = dbu
    target = scratch.create_cell("fill")
    shapes = {}
    for width, height in fill.patterns:
        cell = scratch.create_cell(f"fill_{len(shapes)}")
        shapes[cell.cell_index()] = db.Box(half, half, half + to_dbu(width), half + to_dbu(height))
        footprint = shapes[cell.cell_index()].enlarged(half, half)
        leftovers = db.Region()
        untouched = db.Region()
        target.fill_region(free, cell.cell_index(), footprint, db.Vector(footprint.width(), 0),
                           db.Vector(0, footprint.height()), None, leftovers, db.Vector(0, 0), untouched)
        free = leftovers + untouched
    placed = db.Region()
    for instance in target.each_inst():
        for transformation in instance.cell_inst.each_trans():
            placed.insert(shapes[instance.cell_index].transformed(transformation))
    return placed


def allowed(fill, tile, macro_distance):
    half = to_dbu(fill.gap) // 2
    region = db.Region(tile) & db.Region(die).sized(half - to_dbu(fill.edge))
    region -= macros.sized(to_dbu(macro_distance) - half)
    if fill.below_top:
        region -= keepout.sized(to_dbu(fill.edge) - half)
    return region


def keepoff(fill, distances, area):
    half = to_dbu(fill.gap) // 2
    region = db.Region()
    for (number, datatype), distance in distances.items():
        region += collect(layers(number, (datatype,)), area).sized(to_dbu(distance) - half)
    return region


def fill_tile(tile):
    placed = {}

    # Activ pairs around a GatPoly bar, then Activ alone
    free = allowed(activ, tile, 1.5) - collect(outline_layers, tile, min_depth=1)
    near = free.sized(to_dbu(2.0))
    free -= keepoff(activ, activ_keepoff, near)
    pairs = place(pair, free - keepoff(activ, gatpoly_keepoff, near))
    placed[activ.name] = place(activ, free - pairs.sized(to_dbu(activ.gap) // 2))
    placed[gatpoly.name] = db.Region()
    square, half_bar, inset = to_dbu(pair_square), to_dbu(bar_width) // 2, to_dbu(bar_inset)
    for box in (polygon.bbox() for polygon in pairs.each()):
        placed[activ.name].insert(db.Box(box.left, box.bottom, box.left + square, box.top))
        placed[activ.name].insert(db.Box(box.right - square, box.bottom, box.right, box.top))
        middle = box.center().x
        placed[gatpoly.name].insert(db.Box(middle - half_bar, box.bottom + inset, middle + half_bar, box.top - inset))

    # metals
    for metal in metals:
        clearance = to_dbu(metal.clearance)
        obstacles = collect(metal.obstacles, tile.enlarged(clearance, clearance))
        free = allowed(metal, tile, metal.clearance) - obstacles.sized(clearance - to_dbu(metal.gap) // 2)
        placed[metal.name] = place(metal, free)

    # density material inside the tile
    areas = {}
    for name, (counted, removed) in density_layers.items():
        material = collect([index for number, datatype in counted for index in layers(number, (datatype,))], tile, True)
        material += placed[name]
        for number, datatype in removed:
            material -= collect(layers(number, (datatype,)), tile, True)
        areas[name] = (material & db.Region(tile)).area()
    boxes = {name: [(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in region.each())]
             for name, region in placed.items()}
    return boxes, areas


with multiprocessing.get_context("fork").Pool(threads) as pool:
    results = pool.map(fill_tile, tiles, chunksize=1)

# fill shapes go straight into the top cell, and the metal ones into a list by LEF layer name for the
# extraction that bounds their effect on timing
off_grid = 0
grid = to_dbu(0.005)
listing = open(shapes_list, "w") if shapes_list else None
for fill in fills:
    shapes = top.shapes(layout.layer(fill.number, fill_datatype))
    for boxes, areas in results:
        for box in sorted(boxes[fill.name]):
            shapes.insert(db.Box(*box))
            off_grid += any(value % grid for value in box)
            if listing and fill in metals:
                listing.write(f"{fill.name} {' '.join(f'{value * dbu:.3f}' for value in box)}\n")
if listing:
    listing.close()

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(filled_gds, options)

# global density and the worst 800 um windows against the kit's limits
faults = []
summary = []
for fill in fills:
    count = sum(len(boxes[fill.name]) for boxes, areas in results)
    density = sum(areas[fill.name] for boxes, areas in results) / die.area()
    text = f"{fill.name} {100 * density:.1f}%"
    if not fill.limits[0] <= density <= fill.limits[1]:
        faults.append(f"{fill.name} global {100 * density:.2f}% outside {100 * fill.limits[0]:g} to {100 * fill.limits[1]:g}%")
    if fill.windows:
        ratios = [sum(areas[fill.name] for tile, (boxes, areas) in zip(tiles, results) if window.contains(tile.center()))
                  / window.area() for window in windows]
        text += f" ({100 * min(ratios):.1f} to {100 * max(ratios):.1f})"
        if not fill.windows[0] <= min(ratios) <= max(ratios) <= fill.windows[1]:
            faults.append(f"{fill.name} windows {100 * min(ratios):.2f} to {100 * max(ratios):.2f}% outside "
                          f"{100 * fill.windows[0]:g} to {100 * fill.windows[1]:g}%")
    summary.append(text)
    print(f"metal_fill: {fill.name}: {count} fill shapes")
print(f"metal_fill: density, global (windows): {', '.join(summary)}")
if off_grid:
    faults.append(f"{off_grid} fill shapes off the 5 nm grid")
for fault in faults:
    print(f"metal_fill: FAIL {fault}")
print(f"metal_fill: {len(tiles)} tiles on {threads} processes, {time.time() - started:.0f} s, written to {filled_gds}")
sys.exit(1 if faults else 0)
