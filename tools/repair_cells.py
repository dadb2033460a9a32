#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))
import size_by_unit as size  # noqa: E402

# inserted cells by the name that each step gives them
PREFIXES = ["rebuffer", "split", "hold", "fanout", "load_slew", "max_length", "max_cap", "wire", "input", "output",
            "clkbuf", "clkload", "delaybuf", "ANTENNA", "FILLER", "TAP"]
BUFFER_MASTER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
REPAIR_LOGS = [
    ("RSZ-0027", re.compile(r"Inserted (\d+) \S+ input buffers")),
    ("RSZ-0028", re.compile(r"Inserted (\d+) \S+ output buffers")),
    ("RSZ-0038", re.compile(r"Inserted (\d+) buffers in \d+ nets")),
    ("RSZ-0040", re.compile(r"Inserted (\d+) buffers\.")),
    ("RSZ-0059", re.compile(r"Removed (\d+) buffers")),
    ("RSZ-0032", re.compile(r"Inserted (\d+) hold buffers")),
    ("RSZ-0042", re.compile(r"Inserted (\d+) tie (\S+) instances")),
    ("GPL-0107", re.compile(r"repair_design delta area: (-?[\d.]+) um\^2")),
]


class RepairError(Exception):
    pass


def read_def_components(path, cells):
    components = []
    try:
        stream = open(path)
    except OSError as error:
        raise RepairError(f"cannot read the DEF {path}: {error}")
    with stream:
        declared = None
        for line in stream:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                break
        if declared is None:
            raise RepairError(f"{path}: no COMPONENTS section")
        for line in stream:
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if words[:1] == ["-"]:
                components.append((words[1].replace("\\", ""), words[2]))
        else:
            raise RepairError(f"{path}: the COMPONENTS section has no end")
    if len(components) != declared:
        raise RepairError(f"{path}: {declared} components declared, {len(components)} listed")
    unknown = sorted({master for _, master in components if master not in cells or cells[master].area is None})
    if unknown:
        raise RepairError(f"{path}: no area for master(s) {', '.join(unknown[:5])}")
    return components


def prefix_of(name):
    for prefix in PREFIXES:
        if re.match(re.escape(prefix) + r"_?\d", name) or name.startswith(prefix + "_"):
            return prefix
    if "." in name or "$" in name:
        return "design (named)"
    if re.match(r"_\d+_$", name):
        return "design (synthesized)"
    if re.match(r"(fifo|engine|count)_reset_", name):
        return "reset tree"
    if name.startswith("scan_enable"):
        return "scan enable tree"
    if re.match(r"count\d_offset", name):
        return "count clock offset"
    return "other"


def read_logs(paths):
    rows = []
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise RepairError(f"cannot read the log {path}: {error}")
        if "generated-by" not in text.splitlines()[0] if text else True:
            raise RepairError(f"{path}: not a log of the router")
        for code, pattern in REPAIR_LOGS:
            for match in pattern.finditer(text):
                detail = match.group(2) if pattern.groups > 1 else ""
                rows.append((os.path.basename(path), code, detail, match.group(1)))
    return rows


def pin_kind(design, index, pin):
    if index is None:
        return "output port"
    cell = design.masters[index]
    if cell.memory:
        return "macro " + re.sub(r"\[\d+\]$", "", pin)
    if cell.register:
        if pin in cell.reset_pins:
            return "flop reset pin"
        if pin in cell.scan_pins:
            return "flop scan pin"
        if pin in cell.clock_pins:
            return "flop clock pin"
        return "flop data pin"
    return "logic input"


def main():
    parser = argparse.ArgumentParser(description="repair cells of a layout by kind, stage, source and load")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", default=[], required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--log", action="append", default=[])
    parser.add_argument("--top", type=int, default=25)
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        cells = {}
        for path in args.liberty:
            size.read_liberty(path, cells)
        for path in args.lef:
            size.read_lef(path, cells)
        components = read_def_components(args.def_file, cells)
        netlist = size.VerilogParser(args.netlist).parse()
        design = size.classify(netlist, cells)
        placed = [(name, master) for name, master in components if not cells[master].filler]
        if len(placed) != len(design.names):
            raise RepairError(f"the DEF places {len(placed)} cells, the netlist has {len(design.names)}")
        logs = read_logs(args.log)
    except (RepairError, size.SizeError) as error:
        print(f"repair_cells: FAIL: {error}", file=sys.stderr)
        return 1

    lines = [f"layout {args.def_file}, netlist {args.netlist}"]

    # by name prefix and master
    table = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
    for name, master in placed:
        entry = table[prefix_of(name)]
        entry[0] += 1
        entry[1] += cells[master].area
        entry[2][master] += 1
    lines += ["", f"{'prefix':22} {'cells':>8} {'area um2':>12}  masters"]
    for prefix, (count, area, masters) in sorted(table.items(), key=lambda item: -item[1][1]):
        top = ", ".join(f"{master.replace('sg13g2_', '')} {number}" for master, number in masters.most_common(5))
        lines.append(f"{prefix:22} {count:>8,} {area:>12,.1f}  {top}")

    # by class, as the unit table counts them
    rows = collections.defaultdict(lambda: [0, 0.0])
    for index, cell in enumerate(design.masters):
        label = design.row[index]
        if label in size.REPAIR_ROWS and design.constant[index]:
            label = "tie buffers"
        elif label in size.REPAIR_ROWS and design.units[index] == "scan":
            label += " (scan nets)"
        if label:
            rows[label][0] += 1
            rows[label][1] += cell.area
    lines += ["", f"{'class':38} {'cells':>8} {'area um2':>12}"]
    for label, (count, area) in sorted(rows.items()):
        lines.append(f"{label:38} {count:>8,} {area:>12,.1f}")

    # connectivity
    driver = {}
    loads = collections.defaultdict(list)
    pins = []
    for index, (master, name, connections) in enumerate(netlist.instances):
        cell = design.masters[index]
        own = {}
        for pin, bits in connections:
            for bit in bits:
                if bit is None:
                    continue
                own[pin] = bit
                if cell.pins.get(pin) == "output":
                    driver[bit] = index
                else:
                    loads[bit].append((index, pin))
        pins.append(own)
    for port, direction in netlist.ports.items():
        if direction == "output":
            bits = [f"{port}[{bit}]" for bit in size.span(*netlist.ranges[port])] if port in netlist.ranges else [port]
            for bit in bits:
                loads[bit].append((None, port))

    def is_buffer(index):
        return index is not None and bool(BUFFER_MASTER.match(design.masters[index].name))

    def source(index):
        hops = 0
        while is_buffer(index):
            net = pins[index].get("A")
            if net not in driver:
                return None, net, hops
            index = driver[net]
            hops += 1
        return index, None, hops

    def sinks(index):
        found, waiting, seen = [], [index], set()
        while waiting:
            current = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            net = pins[current].get("X")
            for load, pin in loads.get(net, []):
                if is_buffer(load):
                    waiting.append(load)
                else:
                    found.append((load, pin))
        return found

    kinds = ("repair buffers, timing", "repair buffers, hold", "repair buffers, design rules", "tie buffers")
    for kind in kinds:
        members = [index for index in range(len(design.masters))
                   if (design.row[index] in size.REPAIR_ROWS and design.constant[index] and kind == "tie buffers")
                   or (design.row[index] == kind and not design.constant[index])]
        if not members:
            continue
        end_kinds = collections.Counter()
        end_units = collections.Counter()
        roots = collections.defaultdict(list)
        depth = collections.Counter()
        for index in members:
            root, port, hops = source(index)
            root_name = design.names[root] if root is not None else f"port {port}"
            roots[root_name].append(index)
            depth[hops] += 1
            for load, pin in sinks(index):
                end_kinds[pin_kind(design, load, pin)] += 1
                end_units[design.units[load] if load is not None else "port"] += 1
        lines += ["", f"{kind}: {len(members):,} cells, {len(roots):,} source cells"]
        lines.append("  loads at the end of each buffer (counted once per buffer above them): " +
                     ", ".join(f"{label} {number:,}" for label, number in end_kinds.most_common(8)))
        lines.append("  units of those loads: " +
                     ", ".join(f"{label} {number:,}" for label, number in end_units.most_common(8)))
        lines.append("  buffers between the source and the cell: " +
                     ", ".join(f"{hops} {number:,}" for hops, number in sorted(depth.items())[:10]))
        lines.append(f"  {'source cell':62} {'master':18} {'buffers':>7} {'end loads':>9}")
        for root_name, group in sorted(roots.items(), key=lambda item: -len(item[1]))[:args.top]:
            master = ""
            ends = set()
            for index in group:
                ends.update(sinks(index))
            for index in group[:1]:
                root, _, _ = source(index)
                master = design.masters[root].name.replace("sg13g2_", "") if root is not None else "port"
            lines.append(f"  {root_name[:62]:62} {master:18} {len(group):>7,} {len(ends):>9,}")

    if args.log:
        lines += ["", f"{'log':22} {'message':9} {'detail':14} {'count':>12}"]
        for log, code, detail, count in logs:
            lines.append(f"{log:22} {code:9} {detail:14} {count:>12}")

    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
