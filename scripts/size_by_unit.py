#!/usr/bin/env python3
import argparse
import collections
import re
import sys


class SizeError(Exception):
    pass


# rtl units by instance name prefix, the first match wins
UNIT_PREFIXES = [
    ("u_ingress.u_registers.", "host side"),
    ("u_ingress.", "ingress"),
    ("u_tag_fifo.u_write_side.", "FIFO write side"),
    ("u_tag_fifo.u_read_side.", "FIFO read side"),
    ("u_engine.u_scheduler.", "scheduler and level state"),
    ("u_engine.u_window_stage.g_lane[", "lanes"),
    ("u_engine.u_window_stage.", "window stage"),
    ("u_engine.u_window_", "window stage"),
    ("u_engine.u_count_", "count stages"),
    ("u_engine.", "engine control"),
    ("u_ahb_slave.", "host side"),
    ("u_link_tdc.", "host side"),
    ("u_link_core.", "host side"),
    ("u_clock_tdc.", "clocking and resets"),
    ("u_clock_core.", "clocking and resets"),
    ("u_clock_fab.", "clocking and resets"),
    ("u_core_resets.", "clocking and resets"),
]

# the tag FIFO macros have a write port (A) and a read port (B)
MACRO_PORT_UNITS = [
    ("u_tag_fifo.u_fifo_", "A_", "FIFO write side"),
    ("u_tag_fifo.u_fifo_", "B_", "FIFO read side"),
]

PORT_UNITS = [
    ("tag_", "ingress"),
    ("ahb_", "host side"),
    ("stat_", "engine control"),
    ("scan_", "scan"),
    ("clk_", "clocking and resets"),
    ("rst_", "clocking and resets"),
]

# cells that the layout flow inserts, by the name it gives them
INSERTED_NAMES = [
    (re.compile(r"clkbuf_|clkload"), "clock tree buffers"),
    (re.compile(r"hold\d+$"), "repair buffers, hold"),
    (re.compile(r"(rebuffer|split)\d+(_\d+)?$"), "repair buffers, timing"),
    (re.compile(r"(fanout|load_slew|max_length|max_cap|wire)\d+$"), "repair buffers, design rules"),
    (re.compile(r"(input|output)\d+$"), "port buffers"),
]

# Spare cells for metal-only changes are placed by the layout flow in islands, each cell named
# spare_<island>_<kind>, and are counted as their own class, tie cells and flop included.
SPARE_NAME = re.compile(r"spare_\d+_\w+$")
SPARE_MASTERS = {"sg13g2_inv_2", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_a21oi_1", "sg13g2_mux2_1", "sg13g2_xor2_1",
                 "sg13g2_buf_2", "sg13g2_sdfrbpq_1", "sg13g2_tielo", "sg13g2_tiehi"}
SPARE_ROW = "spare cells"

DESIGN_ROWS = [
    "ingress",
    "FIFO write side",
    "FIFO read side",
    "scheduler and level state",
    "window stage",
    "lanes",
    "count stages",
    "engine control",
    "host side",
    "clocking and resets",
    "other",
]
ADDED_ROWS = [
    "scan",
    "clock tree buffers",
    "tie cells",
    "tie buffers",
    "repair buffers, hold",
    "repair buffers, timing",
    "repair buffers, design rules",
    "port buffers",
    SPARE_ROW,
    "antenna diodes",
    "SRAM macros",
]
FILL_ROW = "fill, decap and tap cells"
REPAIR_ROWS = ("repair buffers, hold", "repair buffers, timing", "repair buffers, design rules", "port buffers")


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.pins = {}
        self.register = False
        self.memory = False
        self.filler = False
        self.clock_pins = set()
        self.reset_pins = set()
        self.scan_pins = set()
        self.scan_cell = False
        self.constant_output = False


# liberty
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text):
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group()
        if token.startswith("/*") or token == "\\\n":
            continue
        if token[0].isspace():
            if "\n" in token:
                yield "\n"
            continue
        yield token


# groups as (kind, arguments, attributes, children)
def parse_liberty_groups(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise SizeError(f"cannot read the Liberty file {path}: {error}")
    root = ("root", [], {}, [])
    stack = [root]
    statement = []
    for token in liberty_tokens(text):
        if token == "{":
            if len(statement) < 3 or statement[1] != "(" or statement[-1] != ")":
                raise SizeError(f"{path}: group without a name near {' '.join(statement[:6])}")
            arguments = [item.strip('"') for item in statement[2:-1] if item != ","]
            group = (statement[0], arguments, {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            statement = []
        elif token == "}":
            if statement or len(stack) == 1:
                raise SizeError(f"{path}: unbalanced braces")
            stack.pop()
        elif token == "\n":
            # some attributes in the kit's SRAM views end at the line, without a semicolon
            if len(statement) >= 3 and statement[1] == ":":
                stack[-1][2][statement[0]] = " ".join(statement[2:]).strip('"')
                statement = []
        elif token == ";":
            if len(statement) >= 3 and statement[1] == ":":
                stack[-1][2][statement[0]] = " ".join(statement[2:]).strip('"')
            statement = []
        else:
            statement.append(token)
    if len(stack) != 1:
        raise SizeError(f"{path}: the file ends inside a group")
    return root


def expression_names(expression):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression))


def read_liberty(path, cells):
    root = parse_liberty_groups(path)
    libraries = [group for group in root[3] if group[0] == "library"]
    if not libraries:
        raise SizeError(f"{path}: no library group")
    for group in libraries[0][3]:
        if group[0] != "cell":
            continue
        cell = cells.setdefault(group[1][0], Cell(group[1][0]))
        attributes = group[2]
        if "area" in attributes:
            cell.area = float(attributes["area"])
        cell.filler = attributes.get("is_filler_cell") == "true" or attributes.get("is_decap_cell") == "true"
        for child in group[3]:
            kind, arguments, child_attributes, grandchildren = child
            if kind in ("pin", "bus"):
                direction = child_attributes.get("direction", "")
                cell.pins[arguments[0]] = direction
                if child_attributes.get("clock") == "true":
                    cell.clock_pins.add(arguments[0])
                if direction == "output" and child_attributes.get("function") in ("0", "1"):
                    cell.constant_output = True
            elif kind in ("ff", "latch"):
                cell.register = True
                for key in ("clear", "preset"):
                    cell.reset_pins |= expression_names(child_attributes.get(key, ""))
            elif kind == "memory":
                cell.memory = True
            elif kind == "test_cell":
                cell.scan_cell = True
                for test_pin in grandchildren:
                    if test_pin[0] == "pin" and test_pin[2].get("signal_type") in ("test_scan_in", "test_scan_enable"):
                        cell.scan_pins.add(test_pin[1][0])


def read_lef(path, cells):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SizeError(f"cannot read the LEF file {path}: {error}")
    macro = None
    for line in lines:
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = cells.setdefault(words[1], Cell(words[1]))
        elif macro and words[:1] == ["CLASS"]:
            lef_class = " ".join(words[1:]).rstrip(" ;")
            if lef_class in ("CORE SPACER", "CORE WELLTAP"):
                macro.filler = True
            elif lef_class == "BLOCK":
                macro.memory = True
        elif macro and words[:1] == ["SIZE"] and macro.area is None:
            macro.area = float(words[1]) * float(words[3])
        elif macro and words[:1] == ["END"] and words[1:] == [macro.name]:
            macro = None


# verilog
VERILOG_TOKEN = re.compile(
    r"(?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<symbol>[()\[\]{},;.:=#])"
    r"|(?P<error>.)",
    re.S,
)
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = []


class VerilogParser:
    def __init__(self, path):
        self.path = path
        try:
            text = open(path).read()
        except OSError as error:
            raise SizeError(f"cannot read the netlist {path}: {error}")
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "skip":
                continue
            if kind == "error":
                line = text.count("\n", 0, match.start()) + 1
                raise SizeError(f"{path}:{line}: unexpected character {match.group()!r}")
            self.tokens.append(match.group())
        self.position = 0

    def fail(self, message):
        raise SizeError(f"{self.path}: {message} at token {self.position} ({' '.join(self.tokens[self.position:self.position + 8])})")

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail("the netlist ends early")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            self.fail(f"expected {expected!r}")
        self.position += 1
        return token

    def identifier(self):
        token = self.take()
        if token.startswith("\\"):
            plain = token[1:]
            return plain if PLAIN_NAME.match(plain) else token
        if not PLAIN_NAME.match(token):
            self.fail("expected a name")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.position -= 1
            self.fail("expected a bit number")
        return int(token)

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def parse(self):
        netlist = Netlist()
        self.take("module")
        netlist.module = self.identifier()
        self.take("(")
        while self.peek() != ")":
            if self.peek() in DECLARATIONS:
                self.fail("ANSI port declarations are not read")
            self.identifier()
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in DECLARATIONS:
                self.declaration(netlist)
            elif keyword in ("assign", "module", "parameter", "localparam", "always", "initial", "generate"):
                self.fail(f"'{keyword}' is not read in a flat gate netlist")
            else:
                self.instance(netlist)
        self.take("endmodule")
        if self.position != len(self.tokens):
            self.fail("more than one module: the netlist is not flat")
        return netlist

    def declaration(self, netlist):
        keyword = self.take()
        bits = None
        if self.peek() == "[":
            bits = self.range()
        while True:
            name = self.identifier()
            if bits is not None:
                netlist.ranges[name] = bits
            if keyword in ("input", "output", "inout"):
                netlist.ports[name] = keyword
            if self.take() == ";":
                break

    def instance(self, netlist):
        master = self.identifier()
        if self.peek() == "#":
            self.fail(f"parameters on instance of {master}")
        name = self.identifier()
        self.take("(")
        connections = []
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"positional connection on {name}")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = self.expression(netlist) if self.peek() != ")" else []
            self.take(")")
            connections.append((pin, bits))
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        netlist.instances.append((master, name, connections))

    def expression(self, netlist):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            if self.peek().isdigit() and self.tokens[self.position + 1:self.position + 2] == ["{"]:
                count = self.number()
                inner = self.expression(netlist)
                self.take("}")
                return inner * count
            while True:
                bits.extend(self.expression(netlist))
                if self.take() == "}":
                    return bits
        if token[0].isdigit():
            self.take()
            width = int(token.split("'")[0]) if "'" in token else 32
            return [None] * width
        name = self.identifier()
        if self.peek() == "[":
            self.take()
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take()
                low = self.number()
            self.take("]")
            return [f"{name}[{bit}]" for bit in span(high, low)]
        if name in netlist.ranges:
            return [f"{name}[{bit}]" for bit in span(*netlist.ranges[name])]
        return [name]


def span(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


INSTANCE_LINE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)


def count_instance_lines(path, masters):
    text = open(path).read()
    return sum(1 for match in INSTANCE_LINE.finditer(text) if match.group(1) in masters)


def count_def_components(path):
    try:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    break
            else:
                raise SizeError(f"{path}: no COMPONENTS section")
            listed = 0
            for line in stream:
                if line.startswith("END COMPONENTS"):
                    return declared, listed
                if line.lstrip().startswith("- "):
                    listed += 1
    except OSError as error:
        raise SizeError(f"cannot read the DEF {path}: {error}")
    raise SizeError(f"{path}: the COMPONENTS section has no end")


# attribution
def prefix_unit(name):
    for prefix, unit in UNIT_PREFIXES:
        if name.startswith(prefix):
            return unit
    return None


def port_unit(name):
    for prefix, unit in PORT_UNITS:
        if name.startswith(prefix):
            return unit
    return None


def plain_flop(scan_master, cells):
    # sg13g2_sdfrbpq_1 and sg13g2_dfrbpq_1: the scan flop is the plain one with an s before the d
    name = scan_master.replace("_sdf", "_df", 1)
    if name == scan_master or name not in cells or cells[name].area is None:
        raise SizeError(f"no plain flop with an area for the scan flop {scan_master}")
    return cells[name]


Design = collections.namedtuple("Design", "names masters row units method constant tied_resets")


def classify(netlist, cells):
    missing = sorted({master for master, _, _ in netlist.instances if master not in cells or cells[master].area is None})
    if missing:
        raise SizeError(f"no area in the Liberty or LEF for cell master(s): {', '.join(missing)}")

    names = [name.lstrip("\\").replace("/", ".") for _, name, _ in netlist.instances]
    masters = [cells[master] for master, _, _ in netlist.instances]
    count = len(names)

    # physical row and fixed unit of each instance
    row = [None] * count
    fixed = [None] * count
    for index in range(count):
        cell = masters[index]
        if SPARE_NAME.match(names[index]) and cell.name in SPARE_MASTERS:
            row[index] = SPARE_ROW
        elif cell.filler:
            row[index] = FILL_ROW
        elif not any(direction == "output" for direction in cell.pins.values()) and cell.pins:
            row[index] = "antenna diodes"
        elif cell.constant_output and not any(direction == "input" for direction in cell.pins.values()):
            row[index] = "tie cells"
        elif cell.memory:
            row[index] = "SRAM macros"
        else:
            for pattern, label in INSERTED_NAMES:
                if pattern.match(names[index]):
                    row[index] = label
                    break
        if row[index] is None or row[index] == "SRAM macros":
            fixed[index] = prefix_unit(names[index])

    # connectivity
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for port, direction in netlist.ports.items():
        bits = [f"{port}[{bit}]" for bit in span(*netlist.ranges[port])] if port in netlist.ranges else [port]
        for bit in bits:
            (drivers if direction == "input" else loads)[bit].append((None, port))
    for index, (master, name, connections) in enumerate(netlist.instances):
        cell = masters[index]
        for pin, bits in connections:
            if pin not in cell.pins:
                raise SizeError(f"pin {pin} of {name} is not a pin of {master} in the Liberty")
            output = cell.pins[pin] == "output"
            for bit in bits:
                if bit is not None:
                    (drivers if output else loads)[bit].append((index, pin))

    def load_vote(index, pin, units):
        if index is None:
            return port_unit(pin)
        cell = masters[index]
        if pin in cell.scan_pins:
            return "scan"
        if pin in cell.clock_pins or pin in cell.reset_pins:
            return "clocking and resets"
        if cell.memory:
            for prefix, pin_prefix, unit in MACRO_PORT_UNITS:
                if names[index].startswith(prefix) and pin.startswith(pin_prefix):
                    return unit
        return units[index]

    outputs = [[] for _ in range(count)]
    inputs = [[] for _ in range(count)]
    for net, net_drivers in drivers.items():
        for driver, _ in net_drivers:
            if driver is not None:
                outputs[driver].extend(loads.get(net, []))
    for net, net_loads in loads.items():
        for load, _ in net_loads:
            if load is not None:
                inputs[load].extend(drivers.get(net, []))

    # constants: tie outputs and what only they drive
    constant = [row[index] == "tie cells" for index in range(count)]
    pending = [index for index in range(count) if constant[index]]
    while pending:
        index = pending.pop()
        for load, _ in outputs[index]:
            if load is None or constant[load] or row[load] is not None and row[load] not in REPAIR_ROWS:
                continue
            if all(driver is not None and constant[driver] for driver, _ in inputs[load]):
                constant[load] = True
                pending.append(load)

    tied_resets = 0
    for index, (_, _, connections) in enumerate(netlist.instances):
        cell = masters[index]
        reset_bits = [bit for pin, bits in connections if pin in cell.reset_pins for bit in bits]
        if cell.register and reset_bits and row[index] != SPARE_ROW and all(
                driver is not None and constant[driver] for bit in reset_bits for driver, _ in drivers.get(bit, [])):
            tied_resets += 1

    # an unnamed cell belongs to the unit that reads its output, taken from the registers backwards
    units = list(fixed)
    method = ["name" if unit else None for unit in fixed]
    state = [0] * count
    for start in range(count):
        if units[start] is not None or state[start]:
            continue
        stack = [(start, iter(outputs[start]))]
        state[start] = 1
        while stack:
            index, pending = stack[-1]
            advanced = False
            for load, _ in pending:
                if load is not None and units[load] is None and state[load] == 0:
                    state[load] = 1
                    stack.append((load, iter(outputs[load])))
                    advanced = True
                    break
            if advanced:
                continue
            stack.pop()
            state[index] = 2
            votes = collections.Counter(load_vote(load, pin, units) for load, pin in outputs[index])
            votes.pop(None, None)
            if votes:
                units[index] = winner(votes)
                method[index] = "loads" if len(votes) == 1 else "loads, split"

    # what drives nothing known takes the unit of its drivers
    changed = True
    while changed:
        changed = False
        for index in range(count):
            if units[index] is None:
                votes = collections.Counter(
                    port_unit(pin) if driver is None else units[driver] for driver, pin in inputs[index])
                votes.pop(None, None)
                if votes:
                    units[index] = winner(votes)
                    method[index] = "drivers"
                    changed = True
    for index in range(count):
        if units[index] is None:
            units[index] = "other"
            method[index] = "none"
    return Design(names, masters, row, units, method, constant, tied_resets)


ROW_ORDER = {label: position for position, label in enumerate(DESIGN_ROWS + ADDED_ROWS)}


def winner(votes):
    return min(votes, key=lambda unit: (-votes[unit], ROW_ORDER.get(unit, len(ROW_ORDER))))


def tabulate(cells, design):
    masters, row, units = design.masters, design.row, design.units
    table = {label: [0, 0, 0.0] for label in DESIGN_ROWS + ADDED_ROWS + [FILL_ROW]}
    notes = []
    swapped = 0
    swapped_area = 0.0
    scan_buffers = collections.Counter()
    for index, cell in enumerate(masters):
        label = row[index] or units[index]
        if label in REPAIR_ROWS and design.constant[index]:
            label = "tie buffers"
        elif label in REPAIR_ROWS and units[index] == "scan":
            scan_buffers[label] += 1
            label = "scan"
        entry = table[label]
        entry[0] += 1
        entry[1] += cell.register
        area = cell.area
        if cell.scan_cell and cell.register and label != SPARE_ROW:
            plain = plain_flop(cell.name, cells)
            swapped += 1
            swapped_area += area - plain.area
            table["scan"][2] += area - plain.area
            area = plain.area
        entry[2] += area
    notes.append(f"scan flops: {swapped:,} swapped, {swapped_area:,.1f} um2 over the plain flops, which stay in their units")
    islands = {design.names[index].split("_")[1] for index in range(len(masters)) if row[index] == SPARE_ROW}
    if islands:
        notes.append(f"spare cells: {table[SPARE_ROW][0]:,} in {len(islands)} islands, {table[SPARE_ROW][1]:,} of them flops, "
                     f"which the count of tied resets below leaves out")
    registers = sum(cell.register for index, cell in enumerate(masters) if row[index] != SPARE_ROW)
    notes.append(f"registers with their reset pin held by a tie cell: {design.tied_resets:,} of {registers:,}")
    if scan_buffers:
        notes.append("scan buffers: " + ", ".join(f"{label} {number:,}" for label, number in sorted(scan_buffers.items())))
    return table, notes


def check_totals(path, cells, masters, table):
    expected_cells = len(masters)
    expected_registers = sum(cell.register for cell in masters)
    expected_area = sum(cell.area for cell in masters)
    rows = table.values()
    counted_cells = sum(entry[0] for entry in rows)
    counted_registers = sum(entry[1] for entry in rows)
    counted_area = sum(entry[2] for entry in rows)
    lines = count_instance_lines(path, cells)
    if counted_cells != expected_cells or lines != expected_cells:
        raise SizeError(f"totals don't add up: {counted_cells} cells in the rows, {expected_cells} instances read, "
                        f"{lines} instance lines in the file")
    if counted_registers != expected_registers:
        raise SizeError(f"totals don't add up: {counted_registers} registers in the rows, {expected_registers} read")
    if abs(counted_area - expected_area) > 1e-6 * max(expected_area, 1.0):
        raise SizeError(f"totals don't add up: {counted_area:.3f} um2 in the rows, {expected_area:.3f} um2 read")


def report(path, netlist, table, notes, design, list_other):
    names, masters, row, units, method = design.names, design.masters, design.row, design.units, design.method
    out = [f"netlist {path}, module {netlist.module}"]
    out.append(f"{'unit':34} {'cells':>8} {'registers':>10} {'area (um2)':>14}")

    def line(label, labels):
        entry = [sum(table[item][column] for item in labels) for column in range(3)]
        out.append(f"{label:34} {entry[0]:>8,} {entry[1]:>10,} {entry[2]:>14,.1f}")

    for label in DESIGN_ROWS:
        line(label, [label])
    line("design units", DESIGN_ROWS)
    for label in ADDED_ROWS:
        line(label, [label])
    line("total", DESIGN_ROWS + ADDED_ROWS)
    line("standard cells", [label for label in DESIGN_ROWS + ADDED_ROWS if label != "SRAM macros"])
    line(FILL_ROW + " (apart)", [FILL_ROW])
    out.extend(notes)

    decided = collections.Counter(method[index] for index in range(len(method)) if row[index] is None)
    out.append("design cells placed by " + ", ".join(
        f"{key} {decided[key]:,}" for key in ("name", "loads", "loads, split", "drivers", "none")))
    other = [index for index in range(len(units)) if row[index] is None and units[index] == "other"]
    for index in other[:list_other]:
        out.append(f"other: {names[index]} ({masters[index].name})")
    if len(other) > list_other:
        out.append(f"other: {len(other) - list_other} more")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="cells, registers and area of a flat gate netlist by rtl unit")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", default=[], required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--out")
    parser.add_argument("--list-other", type=int, default=50)
    parser.add_argument("--other-share", type=float, default=0.01)
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.liberty:
            read_liberty(path, cells)
        for path in args.lef:
            read_lef(path, cells)
        netlist = VerilogParser(args.netlist).parse()
        if not netlist.instances:
            raise SizeError(f"{args.netlist}: no cell instances")
        design = classify(netlist, cells)
        table, notes = tabulate(cells, design)
        check_totals(args.netlist, cells, design.masters, table)
        design_cells = sum(table[label][0] for label in DESIGN_ROWS)
        if table["other"][0] > args.other_share * design_cells:
            raise SizeError(f"{table['other'][0]} cells fall in no unit, more than {args.other_share:.0%} of the design")
        if args.def_file:
            declared, listed = count_def_components(args.def_file)
            if not declared == listed == len(design.masters):
                raise SizeError(f"totals don't add up: the DEF declares {declared} and lists {listed} components, "
                                f"the netlist has {len(design.masters)} instances")
        text = report(args.netlist, netlist, table, notes, design, args.list_other)
    except SizeError as error:
        print(f"size_by_unit: FAIL: {error}", file=sys.stderr)
        return 1

    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
