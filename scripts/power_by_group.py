#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import size_by_unit as size  # noqa: E402


class PowerError(Exception):
    pass


# register groups by flop name, the first match wins
SCHEDULER = r"u_engine\.u_scheduler\."
COUNT_STAGE = r"u_engine\.u_count_bank\.g_stage\[\d+\]\.u_stage\."
GROUPS = [
    ("level state, newest bins", SCHEDULER + r"g_level\[\d+\]\.newest\["),
    ("level state, pending weights", SCHEDULER + r"g_level\[\d+\]\.g_pending\.weight\["),
    ("level state, final bins", SCHEDULER + r"final_bin_view\["),
    ("level state, final weights", SCHEDULER + r"final_weight_view\["),
    ("level state, pending flags", SCHEDULER + r"g_level\[\d+\]\.g_pending\.flag\["),
    ("level state, final flags", SCHEDULER + r"g_level\[\d+\]\.g_final\.g_channel\[\d+\]\.flag"),
    ("level state, window flags", SCHEDULER + r"g_level\[\d+\]\.window_flag\["),
    ("scheduler pipeline", SCHEDULER),
    ("count-stage queue entries", COUNT_STAGE + r"queue_(product|level|half|sign)\["),
    ("count-stage queue valid bits", COUNT_STAGE + r"queue_valid\["),
    ("count-stage pipelines", r"u_engine\.u_count_bank\."),
    ("window stage and lanes", r"u_engine\.u_window_stage\."),
    ("engine control and counters", r"u_engine\."),
    ("ingress capture", r"u_ingress\.capture_"),
    ("ingress offset", r"u_ingress\.adjusted_"),
    ("ingress queues", r"u_ingress\.u_queue_\d\."),
    ("ingress merge", r"u_ingress\.u_merge\."),
    ("TDC-side settings and counters", r"u_ingress\.u_registers\."),
    ("tag FIFO write and read sides", r"u_tag_fifo\."),
    ("host registers", r"u_ahb_slave\."),
    ("command links", r"u_link_(tdc|core)\."),
    ("clocking and resets", r"u_(clock_(core|tdc|fab)|core_resets)\."),
]
GROUP_PATTERNS = [(label, re.compile(pattern)) for label, pattern in GROUPS]
GROUP_ORDER = [label for label, _ in GROUPS]

# a flop that holds its value through an a22oi and an inverter, the kit having no enable flop
HOLD_GATE = "sg13g2_a22oi_1"
HOLD_PAIRS = {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"}
BUFFER_MASTER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER_MASTER = re.compile(r"sg13g2_inv_\d+$")
DOMAIN_GATE = re.compile(r"u_clock_(core|tdc|fab)\.u_root_gate\.")

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CATEGORIES = ["clock", "sequential", "combinational", "macro", "pad"]


def group_of(name):
    for label, pattern in GROUP_PATTERNS:
        if pattern.match(name):
            return label
    return "other registers"


def read_report(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise PowerError(f"cannot read the sign-off report {path}: {error}")
    figures = report.get("figures", {})
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns"]
    needed += [f"{category}_power_mw" for category in CATEGORIES]
    needed += [f"period_clk_{domain}_ns" for domain in ("core", "tdc", "fab")]
    missing = [key for key in needed if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise PowerError(f"{path}: figures missing: {', '.join(missing)}")
    if report.get("checks", {}).get("power", {}).get("status") != "pass":
        raise PowerError(f"{path}: the power check did not pass")
    return figures


def read_instances(path):
    rows = {}
    try:
        stream = open(path)
    except OSError as error:
        raise PowerError(f"cannot read the instance power table {path}: {error}")
    with stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != TSV_HEADER:
            raise PowerError(f"{path}: header is {header}, expected {TSV_HEADER}")
        number = 1
        for line in stream:
            number += 1
            if not line.endswith("\n"):
                raise PowerError(f"{path}:{number}: the last line is cut off")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise PowerError(f"{path}:{number}: {len(fields)} fields, expected 6")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise PowerError(f"{path}:{number}: a power field is not a number")
            if any(math.isnan(value) for value in values):
                raise PowerError(f"{path}:{number}: a power field is NaN")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise PowerError(f"{path}:{number}: internal, switching and leakage don't add up to the total")
            if fields[0] in rows:
                raise PowerError(f"{path}:{number}: instance {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise PowerError(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    try:
        stream = open(path)
    except OSError as error:
        raise PowerError(f"cannot read the activity file {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("foreach"):
                break
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                raise PowerError(f"{path}:{number}: line not read: {line[:80]!r}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        else:
            raise PowerError(f"{path}: the file ends before the block that applies the activity")
    if not activity:
        raise PowerError(f"{path}: no activity entries")
    return activity


class Activity:
    def __init__(self, table):
        self.table = table
        self.missing = set()

    def pin(self, instance, pin):
        key = f"{instance}.{pin}"
        if key not in self.table:
            self.missing.add(key)
            return None
        return self.table[key]


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.names = [name.lstrip("\\").replace("/", ".") for _, name, _ in netlist.instances]
        self.masters = [cells[master] for master, _, _ in netlist.instances]
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pins = []
        for index, (master, name, connections) in enumerate(netlist.instances):
            cell = self.masters[index]
            pins = {}
            for pin, bits in connections:
                if len(bits) != 1 or bits[0] is None:
                    continue
                pins[pin] = bits[0]
                if cell.pins.get(pin) == "output":
                    self.driver[bits[0]] = (index, pin)
                else:
                    self.loads[bits[0]].append((index, pin))
            self.pins.append(pins)

    def single_input(self, index):
        inputs = [pin for pin, direction in self.masters[index].pins.items() if direction == "input"]
        return inputs[0] if len(inputs) == 1 else None

    def source(self, net, through_inverters=False):
        # follow a net up through buffers (and inverters if asked) to the cell that makes it
        inversions = 0
        path = []
        while net in self.driver:
            index, _ = self.driver[net]
            master = self.masters[index].name
            is_buffer = bool(BUFFER_MASTER.match(master))
            is_inverter = bool(INVERTER_MASTER.match(master))
            if not (is_buffer or through_inverters and is_inverter):
                return index, inversions, path
            inversions += is_inverter
            path.append(index)
            net = self.pins[index].get(self.single_input(index))
            if net is None:
                return None, inversions, path
        return None, inversions, path


def hold_structure(design, index):
    # returns (a22oi index, hold select pin, load select pin) when the flop holds through the pair
    pins = design.pins[index]
    q_net, d_net = pins.get("Q"), pins.get("D")
    if q_net is None or d_net is None:
        return None
    driver, inversions, _ = design.source(d_net, through_inverters=True)
    if driver is None or inversions != 1 or design.masters[driver].name != HOLD_GATE:
        return None
    gate_pins = design.pins[driver]
    for pin, partner in HOLD_PAIRS.items():
        net = gate_pins.get(pin)
        if net is None:
            continue
        origin, origin_inversions, _ = design.source(net)
        if origin == index and origin_inversions == 0:
            other = [name for name in HOLD_PAIRS if name not in (pin, partner)]
            data_pin = next((name for name in other if design.source(gate_pins.get(name, ""))[0] is not None), other[0])
            return driver, partner, HOLD_PAIRS[data_pin]
    return None


def feeds_back(design, index, depth=4):
    q_net = design.pins[index].get("Q")
    frontier, seen = [design.pins[index].get("D")], set()
    for _ in range(depth):
        following = []
        for net in frontier:
            if net is None or net in seen or net not in design.driver:
                continue
            seen.add(net)
            driver, _ = design.driver[net]
            if driver == index:
                return True
            if design.masters[driver].register:
                continue
            following.extend(design.pins[driver][pin] for pin, direction in design.masters[driver].pins.items()
                             if direction == "input" and pin in design.pins[driver])
        frontier = following
    return q_net in seen


def trace_clocks(design):
    # sink -> list of clock-tree cells above it, and its domain from the root gate it reaches
    above, domain = {}, {}
    for index, cell in enumerate(design.masters):
        for pin in cell.clock_pins:
            net = design.pins[index].get(pin)
            if net is None:
                continue
            path = []
            while net in design.driver:
                driver, _ = design.driver[net]
                match = DOMAIN_GATE.match(design.names[driver])
                if match:
                    domain[(index, pin)] = match.group(1)
                    break
                single = design.single_input(driver)
                if single is None and "slgcp" in design.masters[driver].name:
                    # a unit clock gate passes its clock on to the group behind it
                    single = "CLK"
                if single is None:
                    break
                path.append(driver)
                net = design.pins[driver].get(single)
            else:
                # run flops and reset synchronizers sit on the ungated port clock
                match = re.match(r"clk_(core|tdc|fab)$", net or "")
                if match:
                    domain[(index, pin)] = match.group(1)
            above[(index, pin)] = path
    return above, domain


def analyse(args):
    figures = read_report(args.report)
    rows = read_instances(args.instances)
    activity = Activity(read_activity(args.activity))

    cells = {}
    for path in args.liberty:
        size.read_liberty(path, cells)
    for path in args.lef:
        size.read_lef(path, cells)
    netlist = size.VerilogParser(args.netlist).parse()
    if not netlist.instances:
        raise PowerError(f"{args.netlist}: no cell instances")
    units = size.classify(netlist, cells)
    design = Design(netlist, cells)

    # every instance of the netlist has a power row and the other way round
    names = design.names
    missing = [name for name in names if name not in rows]
    known = set(names)
    fill_rows = [name for name in rows if name not in known and rows[name][0] in cells and cells[rows[name][0]].filler]
    extra = set(rows) - known - set(fill_rows)
    if missing or extra:
        raise PowerError(f"the power table and the netlist differ: {len(missing)} netlist instances have no row "
                         f"(first {missing[:3]}), {len(extra)} rows name no instance (first {sorted(extra)[:3]})")
    total_w = sum(row[4] for row in rows.values())
    if abs(total_w * 1e3 - figures["power_mw"]) > 0.002 * figures["power_mw"]:
        raise PowerError(f"the power table adds up to {total_w * 1e3:.3f} mW, the report says {figures['power_mw']:.3f} mW")

    power = [rows[name][4] * 1e3 for name in names]
    fill_mw = sum(rows[name][4] for name in fill_rows) * 1e3
    internal = [rows[name][1] * 1e3 for name in names]
    switching = [rows[name][2] * 1e3 for name in names]

    # cell classes
    classes = []
    for index, cell in enumerate(design.masters):
        label = units.row[index]
        if label in size.REPAIR_ROWS and units.constant[index]:
            label = "tie buffers"
        elif label is None:
            if cell.register:
                label = "flops"
            elif "slgcp" in cell.name:
                label = "clock gates"
            else:
                label = "logic"
        classes.append(label)

    # clock tree and domains
    above, domain = trace_clocks(design)
    flops = [index for index, cell in enumerate(design.masters) if cell.register]
    untraced = [names[index] for index in flops if (index, "CLK") not in domain]
    if untraced:
        raise PowerError(f"{len(untraced)} flops reach no root clock gate, first {untraced[:3]}")
    groups = {index: group_of(names[index]) for index in flops}
    sink_group = {}
    for (index, pin) in above:
        if design.masters[index].register:
            sink_group[(index, pin)] = groups[index]
        elif design.masters[index].memory:
            sink_group[(index, pin)] = "SRAM macros"
        else:
            sink_group[(index, pin)] = "clock gates"
    leaves = collections.defaultdict(collections.Counter)
    for sink, path in above.items():
        for cell_index in path:
            leaves[cell_index][sink_group[sink]] += 1
    tree_cells = sorted(leaves)
    direct_drivers = {path[0] for path in above.values() if path}
    tree_by_group = collections.Counter()
    leaf_by_group = collections.Counter()
    for cell_index in tree_cells:
        counts = leaves[cell_index]
        sinks = sum(counts.values())
        direct = cell_index in direct_drivers
        for label, number in counts.items():
            share = power[cell_index] * number / sinks
            tree_by_group[label] += share
            if direct:
                leaf_by_group[label] += share
    tree_classes = collections.Counter(classes[index] for index in tree_cells)

    # load duty per flop
    period = {domain_name: figures[f"period_clk_{domain_name}_ns"] for domain_name in ("core", "tdc", "fab")}
    flop_rows = []
    for index in flops:
        name = names[index]
        clock_domain = domain[(index, "CLK")]
        q = activity.pin(name, "Q")
        d = activity.pin(name, "D")
        clock = activity.pin(name, "CLK")
        if q is None or d is None or clock is None:
            continue
        cycles_per_s = clock[0] / 2
        gated = any("slgcp" in design.masters[cell].name for cell in above.get((index, "CLK"), []))
        if cycles_per_s <= 0 and not gated:
            raise PowerError(f"{name}: the clock pin never toggles in the workload")
        structure = hold_structure(design, index)
        if gated:
            # behind a unit clock gate the register loads at every edge that the gate passes
            domain_cycles = 1e9 / period[clock_domain]
            duty, method, net, load = cycles_per_s / domain_cycles, "clock gate", None, None
            cycles_per_s = domain_cycles
        elif structure:
            gate, hold_pin, load_pin = structure
            hold = activity.pin(names[gate], hold_pin)
            load = activity.pin(names[gate], load_pin)
            if hold is None or load is None:
                continue
            duty, method = 1.0 - hold[1], "hold pair"
            net = design.pins[gate][hold_pin]
        elif feeds_back(design, index):
            duty, method, net, load = None, "other feedback", None, None
        else:
            duty, method, net, load = 1.0, "every cycle", None, None
        flop_rows.append({
            "index": index, "name": name, "group": groups[index], "domain": clock_domain,
            "cycles_per_s": cycles_per_s, "q_per_cycle": q[0] / 2 / cycles_per_s,
            "d_toggles": d[0], "q_toggles": q[0], "q_high": q[1], "duty": duty, "method": method, "hold_net": net,
            "power": power[index], "internal": internal[index], "switching": switching[index],
        })
    if activity.missing:
        raise PowerError(f"{len(activity.missing)} pins have no activity, first {sorted(activity.missing)[:3]}")
    if len(flop_rows) != len(flops):
        raise PowerError("some flops were left out of the duty table")
    clock_hz = {name: 1e9 / value for name, value in period.items()}

    # clock-only power of a flop: flops whose data never moves in the workload
    idle = collections.defaultdict(list)
    for row in flop_rows:
        if row["d_toggles"] == 0 and row["q_toggles"] == 0:
            state = "Q high" if row["q_high"] > 0.5 else "Q low"
            idle[(row["domain"], design.masters[row["index"]].name, state)].append(row["power"])
    if not idle:
        raise PowerError("no flop holds still in the workload, so the clock-only power can't be read")

    # visit duty per level and channel, straight from the visit_slot flops
    visit = {}
    for index in flops:
        match = re.match(r"u_engine\.u_scheduler\.visit_slot\[(\d+)\]\$", names[index])
        if match:
            probability = activity.pin(names[index], "Q")
            visit[int(match.group(1))] = probability[1]
    if len(visit) != 64:
        raise PowerError(f"found {len(visit)} visit_slot flops, expected 64")

    return {
        "figures": figures, "design": design, "units": units, "classes": classes, "power": power,
        "internal": internal, "switching": switching, "flops": flop_rows, "tree_by_group": tree_by_group,
        "leaf_by_group": leaf_by_group, "tree_classes": tree_classes, "tree_cells": tree_cells,
        "idle": idle, "visit": visit, "clock_hz": clock_hz, "fill": (len(fill_rows), fill_mw),
    }


def write(result, out):
    figures, design, units = result["figures"], result["design"], result["units"]
    classes, power = result["classes"], result["power"]
    lines = []

    def table(title, header, body):
        lines.append("")
        lines.append(title)
        widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
        for row in [header] + body:
            cells = [str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                     for column, value in enumerate(row)]
            lines.append("  ".join(cells).rstrip())

    total = figures["power_mw"]
    lines.append(f"workload {figures['workload_ns'] / 1e6:.3f} ms, sign-off power {total:.2f} mW at the typical corner")
    body = [[f"{category}", f"{figures[category + '_power_mw']:.2f}",
             f"{100 * figures[category + '_power_mw'] / total:.1f}"] for category in CATEGORIES]
    body += [[kind, f"{figures[kind + '_power_mw']:.2f}", f"{100 * figures[kind + '_power_mw'] / total:.1f}"]
             for kind in ("internal", "switching", "leakage")]
    table("sign-off categories", ["category", "mW", "%"], body)

    # units
    by_unit = collections.defaultdict(lambda: [0, 0, 0.0])
    for index, cell in enumerate(design.masters):
        label = units.row[index] or units.units[index]
        if classes[index] == "tie buffers":
            label = "tie buffers"
        entry = by_unit[label]
        entry[0] += 1
        entry[1] += cell.register
        entry[2] += power[index]
    order = size.DESIGN_ROWS + size.ADDED_ROWS + [size.FILL_ROW]
    body = [[label, f"{by_unit[label][0]:,}", f"{by_unit[label][1]:,}", f"{by_unit[label][2]:.3f}",
             f"{100 * by_unit[label][2] / total:.1f}"] for label in order if label in by_unit]
    body.append([size.FILL_ROW + " (not in the netlist)", f"{result['fill'][0]:,}", "0", f"{result['fill'][1]:.3f}",
                 f"{100 * result['fill'][1] / total:.1f}"])
    body.append(["total", f"{sum(e[0] for e in by_unit.values()):,}", f"{sum(e[1] for e in by_unit.values()):,}",
                 f"{sum(e[2] for e in by_unit.values()) + result['fill'][1]:.3f}", "100.0"])
    table("by unit (cells that the layout added apart)", ["unit", "cells", "registers", "mW", "%"], body)

    # cell classes
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for index in range(len(classes)):
        entry = by_class[classes[index]]
        entry[0] += 1
        entry[1] += power[index]
        entry[2] += result["internal"][index]
        entry[3] += result["switching"][index]
    body = [[label, f"{entry[0]:,}", f"{entry[2]:.3f}", f"{entry[3]:.3f}", f"{entry[1]:.3f}",
             f"{100 * entry[1] / total:.1f}"] for label, entry in sorted(by_class.items(), key=lambda item: -item[1][1])]
    table("by cell class", ["class", "cells", "internal mW", "switching mW", "total mW", "%"], body)
    tree_power = sum(power[index] for index in result["tree_cells"])
    lines.append(f"cells on the clock paths from the root gates to the sinks: {len(result['tree_cells']):,}, "
                 f"{tree_power:.3f} mW (" + ", ".join(f"{label} {number:,}" for label, number
                                                      in sorted(result["tree_classes"].items())) + ")")
    gates = sum(power[index] for index in range(len(classes)) if classes[index] == "clock gates")
    lines.append(f"clock tree cells and root gates together: {tree_power + gates:.3f} mW, "
                 f"against {figures['clock_power_mw']:.3f} mW in sign-off's clock category")

    # register groups
    flops = result["flops"]
    per_group = collections.defaultdict(list)
    for row in flops:
        per_group[row["group"]].append(row)
    body = []
    sums = [0, 0.0, 0.0, 0.0]
    for label in GROUP_ORDER + ["other registers"]:
        members = per_group.get(label)
        if not members:
            continue
        count = len(members)
        flop_mw = sum(row["power"] for row in members)
        tree_mw = result["tree_by_group"].get(label, 0.0)
        leaf_mw = result["leaf_by_group"].get(label, 0.0)
        known = [row for row in members if row["duty"] is not None]
        duty = sum(row["duty"] for row in known) / len(known) if known else None
        q_rate = sum(row["q_per_cycle"] for row in members) / count
        domains = "/".join(sorted({row["domain"] for row in members}))
        methods = collections.Counter(row["method"] for row in members)
        method = ", ".join(f"{key} {value}" for key, value in sorted(methods.items()))
        body.append([label, domains, f"{count:,}", f"{flop_mw:.3f}", f"{1e3 * flop_mw / count:.2f}",
                     f"{leaf_mw:.3f}", f"{tree_mw:.3f}", "-" if duty is None else f"{duty:.4f}",
                     f"{q_rate:.4f}", method])
        sums[0] += count
        sums[1] += flop_mw
        sums[2] += leaf_mw
        sums[3] += tree_mw
    body.append(["all registers", "", f"{sums[0]:,}", f"{sums[1]:.3f}", f"{1e3 * sums[1] / sums[0]:.2f}",
                 f"{sums[2]:.3f}", f"{sums[3]:.3f}", "", "", ""])
    for label in ("SRAM macros", "clock gates"):
        if label in result["tree_by_group"]:
            body.append([f"({label}, clock pins)", "", "", "", "", f"{result['leaf_by_group'][label]:.3f}",
                         f"{result['tree_by_group'][label]:.3f}", "", "", ""])
    table("by register group (tree: clock-path cells split by the sinks below them; leaf: the share of the cells"
          " that drive sinks directly; duty: mean over the group's registers of the fraction of cycles in which"
          " the hold path is not selected)",
          ["group", "clock", "registers", "flop mW", "uW each", "leaf mW", "tree mW", "load duty", "Q toggles/cycle",
           "duty from"], body)

    # hold select nets shared by groups
    nets = collections.defaultdict(lambda: collections.Counter())
    for row in flops:
        if row["hold_net"]:
            nets[row["group"]][row["hold_net"]] += 1
    body = []
    for label in GROUP_ORDER:
        if label in nets:
            counter = nets[label]
            body.append([label, f"{len(counter):,}", f"{sum(counter.values()) / len(counter):.1f}",
                         f"{sum(1 for value in counter.values() if value >= 8):,}",
                         f"{sum(value for value in counter.values() if value >= 8):,}"])
    table("hold select nets per group (the load condition as synthesized)",
          ["group", "nets", "registers per net", "nets with 8 or more", "registers on them"], body)

    # visit duty per level
    visit = result["visit"]
    body = []
    for level in range(32):
        channel_0, channel_1 = visit[2 * level], visit[2 * level + 1]
        below = visit[2 * level - 2] + visit[2 * level - 1] if level else float("nan")
        body.append([f"{level}", f"{channel_0:.5f}", f"{channel_1:.5f}", f"{channel_0 + channel_1:.5f}",
                     "-" if level == 0 else f"{below:.5f}"])
    table("visit duty per level (probability of one of visit_slot, which loads that level's newest bin and pending"
          " weight of its channel; the final entries load on a visit of the level below)",
          ["level", "channel 0", "channel 1", "both", "level below"], body)
    both = [visit[2 * level] + visit[2 * level + 1] for level in range(32)]
    width = [40 - level for level in range(32)]
    rules = [
        ("level state, newest bins", [(2 * width[k], both[k] / 2) for k in range(32)]),
        ("level state, pending weights", [(24, both[k] / 2) for k in range(31)]),
        ("level state, final bins", [(2 * width[k], both[k - 1]) for k in range(1, 32)]),
        ("level state, final weights", [(24, both[k - 1]) for k in range(1, 32)]),
    ]
    body = []
    for label, terms in rules:
        registers = sum(bits for bits, _ in terms)
        duty = sum(bits * probability for bits, probability in terms) / registers
        members = per_group[label]
        known = [row["duty"] for row in members if row["duty"] is not None]
        body.append([label, f"{registers:,}", f"{len(members):,}", f"{duty:.5f}",
                     f"{sum(known) / len(known):.5f}", f"{len(known):,}"])
    table("level state load duty from visit_slot (newest bin and pending weight: a visit of the level and channel;"
          " final entry: a visit of the level below), against the hold select of each register",
          ["group", "registers by rtl", "registers", "duty from visit_slot", "duty from hold select",
           "registers with a hold select"], body)
    lines.append(f"visits per core cycle, all levels: {sum(both):.4f}; mean duty of a level and channel: "
                 f"{sum(both) / 64:.5f}")

    # clock-only flop power
    body = []
    for (clock_domain, master, state), values in sorted(result["idle"].items()):
        idle_mean = 1e3 * sum(values) / len(values)
        energy = idle_mean * 1e-6 / result["clock_hz"][clock_domain] * 1e15
        body.append([f"clk_{clock_domain}", master, state, f"{len(values):,}", f"{idle_mean:.3f}", f"{energy:.1f}"])
    table("flops whose D and Q never toggle in the workload (clock-only power)",
          ["clock", "cell", "state", "flops", "uW each", "fJ per cycle"], body)

    # least squares of flop power on its output toggles per cycle, per domain
    body = []
    for clock_domain in ("core", "tdc", "fab"):
        members = [row for row in flops if row["domain"] == clock_domain]
        count = len(members)
        mean_x = sum(row["q_per_cycle"] for row in members) / count
        mean_y = sum(row["power"] for row in members) / count
        spread = sum((row["q_per_cycle"] - mean_x) ** 2 for row in members)
        slope = sum((row["q_per_cycle"] - mean_x) * (row["power"] - mean_y) for row in members) / spread
        intercept = mean_y - slope * mean_x
        data_part = slope * mean_x
        switching = sum(row["switching"] for row in members) / count
        body.append([f"clk_{clock_domain}", f"{count:,}", f"{1e3 * mean_y:.3f}", f"{1e3 * intercept:.3f}",
                     f"{1e3 * slope:.2f}", f"{mean_x:.4f}", f"{1e3 * data_part:.4f}", f"{1e3 * switching:.4f}",
                     f"{100 * (1 - data_part / mean_y):.1f}"])
    table("flop power against output toggles per cycle (intercept: the power of a flop whose data never moves;"
          " data part: slope times the mean toggle rate, which stays when the clock stops)",
          ["clock", "flops", "mean uW", "intercept uW", "uW per toggle/cycle", "mean toggles/cycle",
           "data part uW", "Q switching uW", "clock share %"], body)

    text = "\n".join(lines) + "\n"
    if out:
        with open(out, "w") as stream:
            stream.write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description="sign-off power split by unit, cell class and register group")
    parser.add_argument("--report", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", default=[], required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out")
    parser.add_argument("--flops")
    args = parser.parse_args()
    try:
        result = analyse(args)
        text = write(result, args.out)
        if args.flops:
            with open(args.flops, "w") as stream:
                stream.write("flop\tgroup\tclock\tmethod\thold_net\tload_duty\tq_toggles_per_cycle\tpower_uw\n")
                for row in result["flops"]:
                    duty = "" if row["duty"] is None else f"{row['duty']:.6f}"
                    stream.write(f"{row['name']}\t{row['group']}\t{row['domain']}\t{row['method']}\t"
                                 f"{row['hold_net'] or ''}\t{duty}\t{row['q_per_cycle']:.6f}\t"
                                 f"{1e3 * row['power']:.4f}\n")
    except (PowerError, size.SizeError) as error:
        print(f"power_by_group: FAIL: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
