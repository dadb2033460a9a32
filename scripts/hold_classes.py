#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import size_by_unit as size  # noqa: E402

HOLD_NAME = re.compile(r"hold\d+$")
BUFFER_MASTER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
CLOCK_PASS_MASTER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
GATE_MASTER = "sg13g2_slgcp_1"
ROOT_GATE = re.compile(r"u_clock_(core|tdc|fab)\.u_root_gate\.u_cell$")
UNIT_GATE = re.compile(r"u_gate_")
RELEASE_FLOP = re.compile(r"(u_core_resets\.u_release_\w+|u_clock_\w+\.u_reset_sync\.rst_out_n)")
DOMAINS = ("clk_core", "clk_tdc", "clk_fab")
CLASS_ORDER = ["shift", "removal", "SRAM input", "data", "output port"]
PAIR_ORDER = ["same gate group", "ungated to ungated", "ungated to gated", "gated to ungated", "gate A to gate B",
              "port clock to port clock", "port clock to ungated", "port clock to gated", "ungated to port clock",
              "gated to port clock", "across domains", "several capture branches", "launch through logic",
              "launch from a port", "launch from a macro", "to an output port"]
CONE_LIMIT = 4000


class HoldError(Exception):
    pass


def read_def_components(path):
    try:
        stream = open(path)
    except OSError as error:
        raise HoldError(f"cannot read the DEF {path}: {error}")
    components = []
    with stream:
        declared = None
        for line in stream:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                break
        if declared is None:
            raise HoldError(f"{path}: no COMPONENTS section")
        for line in stream:
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if words[:1] == ["-"]:
                components.append((words[1].replace("\\", ""), words[2]))
        else:
            raise HoldError(f"{path}: the COMPONENTS section has no end")
    if len(components) != declared:
        raise HoldError(f"{path}: {declared} components declared, {len(components)} listed")
    return components


def scan_in_pins(paths):
    found = collections.defaultdict(set)
    for path in paths:
        root = size.parse_liberty_groups(path)
        for library in root[3]:
            for cell in library[3]:
                if cell[0] != "cell":
                    continue
                for test_cell in cell[3]:
                    if test_cell[0] != "test_cell":
                        continue
                    for pin in test_cell[3]:
                        if pin[0] == "pin" and pin[2].get("signal_type") == "test_scan_in":
                            found[cell[1][0]].add(pin[1][0])
    return found


def read_arrivals(path):
    arrivals = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise HoldError(f"cannot read the clock arrivals {path}: {error}")
    if not lines or lines[0].split("\t") != ["pin", "clock", "nominal_ns", "early_ns", "late_ns"]:
        raise HoldError(f"{path}: not a table of clock arrivals")
    if lines[-1] != "end":
        raise HoldError(f"{path}: the table has no end line")
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 5:
                raise ValueError
            arrivals[fields[0]] = tuple(float(value) for value in fields[2:])
        except ValueError:
            raise HoldError(f"{path}:{number}: unparsed line {line!r}")
    return arrivals


class Reading:
    def __init__(self, netlist, design, cells, scan_in):
        self.netlist = netlist
        self.design = design
        self.cells = cells
        self.scan_in = scan_in
        self.names = design.names
        self.masters = design.masters
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pins = []
        for index, (master, _, connections) in enumerate(netlist.instances):
            cell = design.masters[index]
            own = collections.defaultdict(list)
            for pin, bits in connections:
                for bit in bits:
                    if bit is None:
                        continue
                    own[pin].append(bit)
                    if cell.pins.get(pin) == "output":
                        self.driver[bit] = (index, pin)
                    else:
                        self.loads[bit].append((index, pin))
            self.pins.append(own)
        for port, direction in netlist.ports.items():
            bits = [f"{port}[{bit}]" for bit in size.span(*netlist.ranges[port])] if port in netlist.ranges else [port]
            for bit in bits:
                if direction == "input":
                    self.driver[bit] = (None, port)
                else:
                    self.loads[bit].append((None, bit))
        self.reset_cell = {}
        self.path_of = {}

    def master(self, index):
        return self.masters[index].name

    def is_buffer(self, index):
        return index is not None and bool(BUFFER_MASTER.match(self.master(index)))

    def output_nets(self, index):
        cell = self.masters[index]
        return [bit for pin, bits in self.pins[index].items() if cell.pins.get(pin) == "output" for bit in bits]

    def input_nets(self, index):
        cell = self.masters[index]
        return [bit for pin, bits in self.pins[index].items()
                if cell.pins.get(pin) == "input" and pin not in cell.clock_pins for bit in bits]

    # ends of a buffer chain, past every buffer in series
    def ends(self, index):
        found, waiting, seen = [], [index], set()
        while waiting:
            current = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            for net in self.output_nets(current):
                for load, pin in self.loads.get(net, []):
                    if self.is_buffer(load):
                        waiting.append(load)
                    else:
                        found.append((load, pin))
        return found

    # first cell before a buffer chain, and its output pin or the input port
    def source(self, index):
        pin = None
        while self.is_buffer(index):
            net = self.pins[index]["A"][0]
            if net not in self.driver:
                raise HoldError(f"{self.names[index]}: input net {net} has no driver")
            index, pin = self.driver[net]
            if index is None:
                break
        return index, pin

    # A reset select or inverter: past buffers and other such cells, at least half of its loads are
    # asynchronous reset pins. The core band resets also feed a few gate enables.
    def feeds_resets(self, index):
        if index in self.reset_cell:
            return self.reset_cell[index]
        self.reset_cell[index] = False
        if self.masters[index].register or self.masters[index].memory:
            return False
        ends = self.ends(index)
        resets = sum(1 for load, pin in ends
                     if load is not None and (pin in self.masters[load].reset_pins if self.masters[load].register
                                              else self.feeds_resets(load)))
        self.reset_cell[index] = resets > 0 and 2 * resets >= len(ends)
        return self.reset_cell[index]

    def end_class(self, load, pin):
        if load is None:
            return ("shift", "scan_out") if pin.startswith("scan_out") else ("output port", pin)
        cell = self.masters[load]
        if cell.memory:
            return "SRAM input", re.sub(r"\[\d+\]$", "", pin)
        if cell.register:
            if pin in cell.reset_pins:
                return "removal", "flop " + pin
            if pin in self.scan_in.get(cell.name, ()):
                return "shift", "flop " + pin
            if pin in cell.clock_pins:
                return None, f"clock pin {pin} of {self.names[load]}"
            if pin in cell.scan_pins:
                return None, f"scan enable pin {pin} of {self.names[load]}"
            return "data", ("clock gate " if cell.name == GATE_MASTER else "flop ") + pin
        if not any(direction == "output" for direction in cell.pins.values()):
            return None, f"pin {pin} of {self.names[load]}, which drives nothing"
        if self.feeds_resets(load):
            return "removal", "reset tree"
        return "data", "logic"

    # tree outputs from the port down to a clock pin
    def clock_path(self, index, pin):
        key = (index, pin)
        if key in self.path_of:
            return self.path_of[key]
        nodes = []
        net = self.pins[index][pin][0] if self.pins[index].get(pin) else None
        while True:
            if net is None or net not in self.driver:
                raise HoldError(f"the clock of {self.names[index]}/{pin} has no driver")
            driver, driver_pin = self.driver[net]
            if driver is None:
                if driver_pin not in DOMAINS:
                    raise HoldError(f"the clock of {self.names[index]}/{pin} comes from port {driver_pin}")
                nodes.append(driver_pin)
                break
            master = self.master(driver)
            if master == GATE_MASTER:
                upstream = "CLK"
            elif CLOCK_PASS_MASTER.match(master):
                upstream = "A"
            else:
                raise HoldError(f"the clock of {self.names[index]}/{pin} passes {self.names[driver]} ({master})")
            nodes.append((driver, driver_pin))
            net = self.pins[driver][upstream][0]
            if len(nodes) > 200:
                raise HoldError(f"the clock of {self.names[index]}/{pin} loops")
        nodes.reverse()
        self.path_of[key] = nodes
        return nodes

    # clock branch of a clock pin: nearest unit gate, else the root gate, else the port clock
    def branch(self, index, pin):
        nodes = self.clock_path(index, pin)
        for node in reversed(nodes[1:]):
            driver = node[0]
            if self.master(driver) != GATE_MASTER:
                continue
            name = self.names[driver]
            if ROOT_GATE.search(name):
                return (nodes[0], "ungated", None)
            if UNIT_GATE.search(name):
                return (nodes[0], "gated", re.sub(r"\.u_cell$", "", name))
            raise HoldError(f"clock gate {name} is neither a root nor a unit gate")
        return (nodes[0], "port clock", None)

    def node_name(self, node):
        return node if isinstance(node, str) else f"{self.names[node[0]]}/{node[1]}"

    # last tree output shared by two clock paths, where pessimism removal starts
    def common_node(self, first, second):
        shared = None
        for one, other in zip(first, second):
            if one != other:
                break
            shared = one
        return shared

    def clock_pin(self, index, data_pin=None):
        cell = self.masters[index]
        if cell.memory:
            side = (data_pin or "A")[0]
            return f"{side}_CLK"
        clocks = sorted(cell.clock_pins)
        if len(clocks) != 1:
            raise HoldError(f"{self.names[index]} ({cell.name}) has clock pins {clocks}")
        return clocks[0]

    # first registers, macros or ports through the logic before a cell, or after it
    def cone(self, index, forward):
        found, waiting, seen = set(), [index], {index}
        while waiting:
            current = waiting.pop()
            nets = self.output_nets(current) if forward else self.input_nets(current)
            for net in nets:
                if forward:
                    neighbours = self.loads.get(net, [])
                else:
                    neighbours = [self.driver[net]] if net in self.driver else []
                for other, pin in neighbours:
                    if other is None:
                        found.add((None, pin))
                    elif self.masters[other].register or self.masters[other].memory:
                        found.add((other, pin))
                    elif self.masters[other].constant_output:
                        continue
                    elif other not in seen:
                        seen.add(other)
                        waiting.append(other)
            if len(seen) > CONE_LIMIT:
                return None
        return found


def pair_of(launch, captures):
    kinds = set()
    for capture in captures:
        if launch[0] != capture[0]:
            kinds.add("across domains")
        elif launch[1] == "gated" and capture[1] == "gated":
            kinds.add("same gate group" if launch[2] == capture[2] else "gate A to gate B")
        else:
            kinds.add(f"{launch[1]} to {capture[1]}")
    if len(kinds) == 1:
        return kinds.pop()
    return "several capture branches"


def branch_text(branch):
    domain, kind, gate = branch
    return f"{domain} {gate}" if kind == "gated" else f"{domain} {kind}"


def main():
    parser = argparse.ArgumentParser(description="hold buffers of a layout by class and clock branches")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--arrivals")
    parser.add_argument("--out")
    parser.add_argument("--table")
    args = parser.parse_args()
    try:
        cells = {}
        for path in args.liberty:
            size.read_liberty(path, cells)
        for path in args.lef:
            size.read_lef(path, cells)
        scan_in = scan_in_pins(args.liberty)
        components = read_def_components(args.def_file)
        unknown = sorted({master for _, master in components if master not in cells or cells[master].area is None})
        if unknown:
            raise HoldError(f"{args.def_file}: no area for master(s) {', '.join(unknown[:5])}")
        netlist = size.VerilogParser(args.netlist).parse()
        design = size.classify(netlist, cells)
        placed = [(name, master) for name, master in components if not cells[master].filler]
        if len(placed) != len(design.names):
            raise HoldError(f"the DEF places {len(placed)} cells, the netlist has {len(design.names)}")
        def_holds = sorted(name for name, _ in placed if HOLD_NAME.match(name))
        reading = Reading(netlist, design, cells, scan_in)
        holds = [index for index, name in enumerate(design.names) if HOLD_NAME.match(name)]
        if sorted(design.names[index] for index in holds) != def_holds:
            raise HoldError(f"the DEF has {len(def_holds)} hold cells, the netlist {len(holds)}, not the same")
        if not holds:
            raise HoldError("no hold cells (named hold<number>) in the layout")
        arrivals = read_arrivals(args.arrivals) if args.arrivals else None
        rows = classify_holds(reading, holds, arrivals)
        if len(rows) != len(def_holds):
            raise HoldError(f"{len(rows)} of {len(def_holds)} hold cells classified")
        shifts = shift_paths(reading, arrivals)
        releases = release_loads(reading, arrivals)
    except (HoldError, size.SizeError) as error:
        print(f"hold_classes: FAIL: {error}", file=sys.stderr)
        return 1

    text = report(args, rows, shifts, releases, len(def_holds), arrivals is not None)
    if args.table:
        write_table(args.table, rows)
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text)
    sys.stdout.write(text)
    return 0


def classify_holds(reading, holds, arrivals):
    names = reading.names
    rows = []

    for index in holds:
        ends = reading.ends(index)
        if not ends:
            raise HoldError(f"hold cell {names[index]} drives no pin")
        classes = collections.defaultdict(set)
        for load, pin in ends:
            kind, detail = reading.end_class(load, pin)
            if kind is None:
                raise HoldError(f"hold cell {names[index]}: load {detail} has no class")
            classes[kind].add(detail)
        # a chain that reaches several classes takes the first in this order
        kind = next(label for label in CLASS_ORDER if label in classes)
        group = ", ".join(sorted(classes[kind]))

        # launch
        source, source_pin = reading.source(index)
        launch_registers = None
        if source is None:
            driver_kind = "port " + source_pin.split("[")[0]
            launch_registers = []
            direct = "port"
        else:
            cell = reading.masters[source]
            if cell.memory:
                driver_kind = "macro " + cell.name
                direct = "macro"
                launch_registers = [(source, source_pin)]
            elif cell.register:
                release = RELEASE_FLOP.search(names[source])
                driver_kind = ("reset release flop " if release else "flop ") + cell.name.replace("sg13g2_", "")
                direct = "release" if release else "flop"
                launch_registers = [(source, source_pin)]
            else:
                driver_kind = "logic " + cell.name.replace("sg13g2_", "")
                direct = "logic"
                cone = reading.cone(source, forward=False)
                launch_registers = sorted(cone, key=str) if cone is not None else None

        # capture
        capture_registers = set()
        for load, pin in ends:
            if load is None or reading.end_class(load, pin)[0] != kind:
                continue
            cell = reading.masters[load]
            if cell.register or cell.memory:
                capture_registers.add((load, pin))
            else:
                cone = reading.cone(load, forward=True)
                if cone is None:
                    capture_registers = None
                    break
                capture_registers |= {(other, other_pin) for other, other_pin in cone if other is not None}
        capture_clocks = sorted({(load, reading.clock_pin(load, pin)) for load, pin in capture_registers or ()})
        launch_clocks = sorted({(register, reading.clock_pin(register, pin))
                                for register, pin in launch_registers or () if register is not None})
        launch_ports = [pin for register, pin in launch_registers or () if register is None]
        capture_branches = {reading.branch(*clock) for clock in capture_clocks}
        launch_branches = {reading.branch(*clock) for clock in launch_clocks}

        if direct == "port" or (launch_ports and not launch_branches):
            pair = "launch from a port"
        elif direct == "macro":
            pair = "launch from a macro"
        elif launch_registers is None or len(launch_branches) != 1:
            pair = "launch through logic"
        elif not capture_branches:
            pair = "to an output port"
        else:
            pair = pair_of(next(iter(launch_branches)), capture_branches)
        if pair not in PAIR_ORDER:
            PAIR_ORDER.append(pair)

        difference, hold_view = skews(reading, arrivals, launch_clocks, capture_clocks)
        launch_names = [names[register] for register, _ in launch_clocks] + launch_ports
        capture_names = [names[load] for load, _ in capture_clocks]
        rows.append({
            "cell": names[index],
            "master": reading.master(index),
            "area": reading.masters[index].area,
            "class": kind,
            "group": group,
            "also": ",".join(label for label in CLASS_ORDER if label in classes and label != kind),
            "driver": driver_kind,
            "direct": direct,
            "launch": ";".join(sorted(set(launch_names)))[:200] if launch_registers is not None else "(cone too large)",
            "launch_branch": ";".join(sorted(branch_text(branch) for branch in launch_branches)),
            "capture": ";".join(sorted(set(capture_names)))[:200],
            "capture_branch": ";".join(sorted(branch_text(branch) for branch in capture_branches)),
            "pair": pair,
            "difference": difference,
            "hold_view": hold_view,
        })
    return rows


def arrival_of(reading, arrivals, node):
    if isinstance(node, str):
        return 0.0, 0.0, 0.0
    name = reading.node_name(node)
    if name not in arrivals:
        raise HoldError(f"clock pin {name} has no arrival in the table")
    return arrivals[name]


# Nominal: latest capture less earliest launch. With the derates: late capture less early launch, less
# the pessimism on their shared tree, worst over the pairs.
def skews(reading, arrivals, launch_clocks, capture_clocks):
    if arrivals is None or not launch_clocks or not capture_clocks:
        return None, None
    capture_times = [arrival_of(reading, arrivals, clock) for clock in capture_clocks]
    launch_times = [arrival_of(reading, arrivals, clock) for clock in launch_clocks]
    difference = max(times[0] for times in capture_times) - min(times[0] for times in launch_times)
    hold_view = None
    for capture, capture_time in zip(capture_clocks, capture_times):
        capture_path = reading.clock_path(*capture)
        for launch, launch_time in zip(launch_clocks, launch_times):
            common = reading.common_node(reading.clock_path(*launch), capture_path)
            if common is None:
                continue
            common_time = arrival_of(reading, arrivals, common)
            skew = capture_time[2] - launch_time[1] - (common_time[2] - common_time[1])
            hold_view = skew if hold_view is None else max(hold_view, skew)
    return difference, hold_view


# every shift path from flop to flop, with or without a hold cell
def shift_paths(reading, arrivals):
    paths = []
    for index, cell in enumerate(reading.masters):
        pins = reading.scan_in.get(cell.name, ())
        for pin in pins:
            for net in reading.pins[index].get(pin, []):
                if net not in reading.driver:
                    continue
                driver, driver_pin = reading.driver[net]
                held = False
                while reading.is_buffer(driver):
                    held = held or bool(HOLD_NAME.match(reading.names[driver]))
                    driver, driver_pin = reading.driver[reading.pins[driver]["A"][0]]
                if driver is None or not reading.masters[driver].register:
                    continue
                launch = (driver, reading.clock_pin(driver))
                capture = (index, reading.clock_pin(index))
                pair = pair_of(reading.branch(*launch), [reading.branch(*capture)])
                difference, hold_view = skews(reading, arrivals, [launch], [capture])
                paths.append((pair, held, difference, hold_view))
    return paths


# reset pins that each release flop reaches through buffers and the reset selects
def release_loads(reading, arrivals):
    found = []
    for index, name in enumerate(reading.names):
        if not reading.masters[index].register or not RELEASE_FLOP.search(name):
            continue
        pins, waiting, seen = [], [index], set()
        while waiting:
            current = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            for load, pin in reading.ends(current):
                if load is None or reading.masters[load].memory:
                    continue
                if reading.masters[load].register:
                    if pin in reading.masters[load].reset_pins:
                        pins.append(load)
                elif reading.feeds_resets(load):
                    waiting.append(load)
        launch = (index, reading.clock_pin(index))
        branch = branch_text(reading.branch(*launch))
        captures = [(load, reading.clock_pin(load)) for load in sorted(set(pins))]
        times = None
        if arrivals is not None and captures:
            own = arrival_of(reading, arrivals, launch)[0]
            loads = sorted(arrival_of(reading, arrivals, clock)[0] for clock in captures)
            times = (own, mean(loads), loads[0], loads[-1])
        found.append((name, branch, len(captures), times))
    return found


def mean(values):
    return sum(values) / len(values) if values else None


def write_table(path, rows):
    keys = ["cell", "master", "area", "class", "group", "also", "driver", "launch", "launch_branch", "capture",
            "capture_branch", "pair", "difference", "hold_view"]
    with open(path, "w") as stream:
        stream.write("\t".join(keys) + "\n")
        for row in rows:
            values = []
            for key in keys:
                value = row[key]
                if isinstance(value, float):
                    value = f"{value:.4f}"
                values.append("" if value is None else str(value))
            stream.write("\t".join(values) + "\n")


def report(args, rows, shifts, releases, def_count, timed):
    lines = [f"layout {args.def_file}, netlist {args.netlist}" + (f", arrivals {args.arrivals}" if timed else "")]
    lines.append(f"hold cells: {def_count:,} in the DEF, {len(rows):,} classified")

    # by class
    lines += ["", f"{'class':12} {'cells':>7} {'area um2':>10}  masters"]
    by_class = collections.defaultdict(list)
    for row in rows:
        by_class[row["class"]].append(row)
    for kind in CLASS_ORDER:
        group = by_class.get(kind, [])
        masters = collections.Counter(row["master"].replace("sg13g2_", "") for row in group)
        lines.append(f"{kind:12} {len(group):>7,} {sum(row['area'] for row in group):>10,.1f}  " +
                     ", ".join(f"{master} {count}" for master, count in masters.most_common()))
    lines.append(f"{'total':12} {len(rows):>7,} {sum(row['area'] for row in rows):>10,.1f}")

    # by branch pair
    lines += ["", "mean capture less launch clock arrival at the fast corner (ns): nominal, and with the derates less",
              "the pessimism on the shared tree; later counts the cells whose capture clock is later, nominally",
              f"{'class':12} {'branch pair':26} {'cells':>7} {'timed':>6} {'nominal':>8} {'derated':>8} {'later':>6}"]
    for kind in CLASS_ORDER:
        pairs = collections.defaultdict(list)
        for row in by_class.get(kind, []):
            pairs[row["pair"]].append(row)
        for pair in PAIR_ORDER + sorted(set(pairs) - set(PAIR_ORDER)):
            group = pairs.get(pair)
            if not group:
                continue
            timed_rows = [row for row in group if row["difference"] is not None]
            nominal = mean([row["difference"] for row in timed_rows])
            derated = mean([row["hold_view"] for row in timed_rows])
            later = sum(1 for row in timed_rows if row["difference"] > 0)
            lines.append(f"{kind:12} {pair:26} {len(group):>7,} {len(timed_rows):>6,} " +
                         (f"{nominal:>8.3f} {derated:>8.3f} {later:>6,}" if timed_rows else f"{'-':>8} {'-':>8} {'-':>6}"))

    # every shift path, so that the rate of hold cells per branch pair can be read
    lines += ["", "shift paths from flop to flop, all of them, and those with a hold cell",
              f"{'branch pair':26} {'paths':>7} {'held':>6} {'rate':>6} {'nominal':>8} {'derated':>8}"]
    by_pair = collections.defaultdict(list)
    for path in shifts:
        by_pair[path[0]].append(path)
    for pair in PAIR_ORDER:
        group = by_pair.get(pair)
        if not group:
            continue
        held = sum(1 for path in group if path[1])
        timed_paths = [path for path in group if path[2] is not None]
        figures = (f"{mean([path[2] for path in timed_paths]):>8.3f} {mean([path[3] for path in timed_paths]):>8.3f}"
                   if timed_paths else f"{'-':>8} {'-':>8}")
        lines.append(f"{pair:26} {len(group):>7,} {held:>6,} {held / len(group):>6.1%} {figures}")
    lines.append(f"{'total':26} {len(shifts):>7,} {sum(1 for path in shifts if path[1]):>6,}")

    # release flops against the clock pins of the flops whose reset pins they drive
    lines += ["", "reset release flops: own nominal clock arrival, and that of the flops on their reset pins (ns)",
              f"{'flop':58} {'branch':20} {'reset pins':>10} {'own':>6} {'mean':>6} {'first':>6} {'last':>6}"]
    for name, branch, count, times in releases:
        figures = " ".join(f"{value:>6.3f}" for value in times) if times else f"{'-':>6} {'-':>6} {'-':>6} {'-':>6}"
        lines.append(f"{name[:58]:58} {branch:20} {count:>10,} {figures}")

    # details by class
    for kind in CLASS_ORDER:
        group = by_class.get(kind, [])
        if not group:
            continue
        lines += ["", f"{kind}: {len(group):,} hold cells"]
        for title, key in (("load pins", "group"), ("also reaching", "also"), ("captures", "capture"), ("drivers", "driver"), ("launch branches", "launch_branch"),
                           ("capture branches", "capture_branch")):
            counts = collections.Counter(row[key] or "-" for row in group)
            lines.append(f"  {title}: " + ", ".join(f"{label} {count:,}" for label, count in counts.most_common(12)) +
                         (f", {len(counts) - 12:,} more" if len(counts) > 12 else ""))
        if kind == "removal":
            lines.append("  by launching flop:")
            launches = collections.defaultdict(list)
            for row in group:
                launches[row["launch"] or row["driver"]].append(row)
            for launch, members in sorted(launches.items(), key=lambda item: -len(item[1])):
                timed_rows = [row for row in members if row["difference"] is not None]
                figure = (f"mean {mean([row['difference'] for row in timed_rows]):.3f} ns nominal, "
                          f"{mean([row['hold_view'] for row in timed_rows]):.3f} ns with the derates"
                          if timed_rows else "not timed")
                branches = ", ".join(sorted({row["launch_branch"] for row in members}))
                lines.append(f"    {launch[:70]:70} {len(members):>5,}  {branches}; {figure}")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.exit(main())
