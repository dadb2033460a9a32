#!/usr/bin/env python3
import argparse
import collections
import re
import sys


class CouplingError(Exception):
    pass


# kept nets by the name that the tree scripts give them
NET_CLASSES = [
    ("core reset tree", re.compile(r"(fifo|engine|count)_reset_")),
    ("scan enable tree", re.compile(r"scan_en")),
]


def read_nets(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CouplingError(f"cannot read the net list {path}: {error}")
    header = "net\tkept\tsignal_type\tdriver\tloads\tload_pins"
    if not lines or lines[0] != header:
        raise CouplingError(f"{path}: the header is not '{header}'")
    nets = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise CouplingError(f"{path}:{number}: {len(fields)} fields, expected 6")
        nets[fields[0].replace("\\", "")] = {"kept": fields[1] == "1", "type": fields[2], "driver": fields[3],
                           "loads": int(fields[4]), "pins": fields[5]}
    if not nets:
        raise CouplingError(f"{path}: no nets")
    return nets


def node_name(names, node):
    prefix, _, pin = node.partition(":")
    prefix = names.get(prefix, prefix)
    return f"{prefix}:{pin}" if pin else prefix


def read_spef(path):
    names = {}
    total = {}
    ground = collections.Counter()
    coupling = collections.defaultdict(collections.Counter)
    try:
        stream = open(path)
    except OSError as error:
        raise CouplingError(f"cannot read the parasitics {path}: {error}")
    section = None
    net = None
    ended = True
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*NAME_MAP":
                section = "map"
                continue
            if head == "*D_NET":
                if not ended:
                    raise CouplingError(f"{path}:{number}: a net starts before the last one ended")
                net = names.get(words[1], words[1])
                total[net] = float(words[2])
                section, ended = "net", False
                continue
            if head == "*END":
                ended = True
                section = None
                continue
            if head in ("*CONN", "*RES"):
                section = head
                continue
            if head == "*CAP":
                section = "cap"
                continue
            if section == "map" and head.startswith("*") and len(words) == 2:
                names[head] = words[1].replace("\\", "")
            elif section == "cap":
                if len(words) == 3:
                    ground[net] += float(words[2])
                elif len(words) == 4:
                    nodes = [node_name(names, word) for word in words[1:3]]
                    other = nodes[1] if nodes[0].split(":")[0] == net else nodes[0]
                    coupling[net][other] += float(words[3])
                else:
                    raise CouplingError(f"{path}:{number}: capacitance line not read: {line.strip()}")
    if not total:
        raise CouplingError(f"{path}: no *D_NET")
    if not ended:
        raise CouplingError(f"{path}: the file ends inside net {net}")
    return total, ground, coupling


def net_class(name, entry):
    for label, pattern in NET_CLASSES:
        if pattern.search(name) or pattern.match(entry["driver"]):
            return label
    if entry["type"] == "CLOCK" or "CLK" in entry["pins"].split(","):
        return "clock"
    if "RESET_B" in entry["pins"].split(","):
        return "reset pins (other)"
    if any(pin.startswith(("A_", "B_")) for pin in entry["pins"].split(",")):
        return "macro inputs"
    if "SCE" in entry["pins"].split(","):
        return "scan enable (other)"
    return "other kept"


def main():
    parser = argparse.ArgumentParser(description="coupling of kept, clock, reset and scan enable nets")
    parser.add_argument("--nets", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--named", action="append", default=[], help="a net that a log names")
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        nets = read_nets(args.nets)
        total, ground, coupling = read_spef(args.spef)
        for name in args.named:
            if name not in nets:
                if name not in total:
                    raise CouplingError(f"the named net {name} is not in {args.spef}")
                nets[name] = {"kept": False, "type": "SIGNAL", "driver": "", "loads": 0, "pins": ""}
        rows = []
        for name, entry in nets.items():
            if name not in total:
                raise CouplingError(f"net {name} is not in {args.spef}")
            couple = sum(coupling[name].values())
            cap = total[name]
            aggressor, largest = max(coupling[name].items(), key=lambda item: item[1], default=("", 0.0))
            rows.append({"net": name, "class": net_class(name, entry), "kept": entry["kept"], "cap": cap,
                         "couple": couple, "ratio": couple / cap if cap > 0 else 0.0, "aggressor": aggressor,
                         "largest": largest, "loads": entry["loads"], "driver": entry["driver"]})
        by_name = {row["net"]: row for row in rows}
        for name in args.named:
            if name not in by_name:
                raise CouplingError(f"the named net {name} is not among the watched nets")
    except CouplingError as error:
        print(f"net_coupling: FAIL: {error}", file=sys.stderr)
        return 1

    lines = [f"nets {args.nets}, parasitics {args.spef}"]

    def row_text(row):
        return (f"{row['net']:28} {row['class']:20} {'kept' if row['kept'] else '':5} {row['loads']:>5} "
                f"{1e3 * row['cap']:>9.2f} {1e3 * row['couple']:>9.2f} {100 * row['ratio']:>6.1f} "
                f"{1e3 * row['largest']:>8.2f}  {row['aggressor']}")

    header = (f"{'net':28} {'class':20} {'':5} {'loads':>5} {'total fF':>9} {'coupl. fF':>9} {'ratio%':>6} "
              f"{'worst fF':>8}  worst aggressor")
    if args.named:
        lines += ["", "nets that the router's logs name", header]
        lines += [row_text(by_name[name]) for name in args.named]
    classes = collections.defaultdict(list)
    for row in rows:
        classes[row["class"]].append(row)
    lines += ["", f"{'class':20} {'nets':>6} {'kept':>6} {'mean ratio%':>11} {'max ratio%':>10} {'over 30%':>8}"]
    for label, members in sorted(classes.items()):
        ratios = [row["ratio"] for row in members]
        lines.append(f"{label:20} {len(members):>6} {sum(row['kept'] for row in members):>6} "
                     f"{100 * sum(ratios) / len(ratios):>11.1f} {100 * max(ratios):>10.1f} "
                     f"{sum(ratio > 0.3 for ratio in ratios):>8}")
    for label, members in sorted(classes.items()):
        lines += ["", f"{label}: highest coupling ratio", header]
        lines += [row_text(row) for row in sorted(members, key=lambda row: -row["ratio"])[:args.top]]
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
