"""Writes one proof harness per clock-gated register group of a table: a copy of the module of release 1.1
that asserts that its registers keep their value at every clock edge after which the gate's enable was
low. The harnesses and their sby files are generated into the output folder and are not kept in the
repository.

usage: generate.py TABLE RTL_FOLDER OUTPUT_FOLDER [--gated GATED_RTL_FOLDER]

With --gated, every enable of the table must stand as written at its gate in the gated sources, and every
unit gate of the gated sources must have a row."""
import itertools
import pathlib
import re
import sys

DEPENDENCIES = {
    "mtc_ahb_slave": ["mtc_sync", "mtc_reset_sync", "mtc_reset_select", "mtc_link_sender"],
    "mtc_count_bank": ["mtc_count_stage"],
    "mtc_window_stage": ["mtc_lane"],
    "mtc_engine": ["mtc_scheduler", "mtc_window_stage", "mtc_count_bank", "mtc_sram_1p_256x64", "mtc_sram_1p_512x64"],
}

# submodules read with their ports alone: the proof leaves their outputs free, which covers every behaviour
# they could have, and keeps the engine's proof small
PORTS_ONLY = {"mtc_scheduler", "mtc_window_stage", "mtc_count_bank", "mtc_sram_1p_256x64", "mtc_sram_1p_512x64"}

RESETS = {
    "mtc_engine": "rst_count_n",
}

CHECK = """
  // enable check
  logic check_started = 1'b0;

  always_ff @(posedge clk) begin
    check_started <= 1'b1;
    if (check_started && !$past({enable}) && {reset}) begin
      enable_covers_load: assert ({{{registers}}} == $past({{{registers}}}));
    end
  end

"""

SBY = """[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang {sources} --top {module}{overrides}
{free}prep -top {module}

[files]
{files}
"""


def fail(message):
    print(f"generate.py: {message}", file=sys.stderr)
    sys.exit(1)


def rows(table):
    for number, line in enumerate(table.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split(" ; ")]
        if len(fields) != 7:
            fail(f"{table}:{number}: {len(fields)} fields where 7 are needed")
        yield number, fields


def expand(ranges):
    if ranges == "-":
        return [{}]
    names = []
    values = []
    for item in ranges.split():
        match = re.fullmatch(r"(\w+)=(\d+)(?:\.\.(\d+))?", item)
        if not match:
            fail(f"range '{item}' is not NAME=FIRST..LAST")
        first = int(match.group(2))
        last = int(match.group(3) or first)
        names.append(match.group(1))
        values.append(range(first, last + 1))
    return [dict(zip(names, combination)) for combination in itertools.product(*values)]


def substitute(text, values):
    for name, value in values.items():
        text = re.sub(rf"\b{name}\b", str(value), text)
    return text


def without_assertions(source):
    # the design's own concurrent assertions are not read by the formal front end and play no part here
    return re.sub(r"\n[ \t]*\w+:\s*assert property\b.*?\);[ \t]*(?=\n)", "\n", source, flags=re.S)


def gate_enables(gated):
    enables = {}
    for path in sorted(gated.glob("*.sv")):
        source = path.read_text()
        for match in re.finditer(r"mtc_clock_gate\s+u_gate_(\w+)\s*\((.*?)\);", source, flags=re.S):
            enable = re.search(r"\.enable\s*\((.*)\),\s*\n", match.group(2))
            if not enable:
                fail(f"{path}: u_gate_{match.group(1)} has no enable")
            enables[(path.stem, match.group(1))] = " ".join(enable.group(1).split())
    return enables


def main():
    arguments = sys.argv[1:]
    gated = None
    if "--gated" in arguments:
        position = arguments.index("--gated")
        gated = pathlib.Path(arguments[position + 1])
        del arguments[position:position + 2]
    if len(arguments) != 3:
        fail("usage: generate.py TABLE RTL_FOLDER OUTPUT_FOLDER [--gated GATED_RTL_FOLDER]")
    table, rtl, output = (pathlib.Path(argument) for argument in arguments)
    output.mkdir(parents=True, exist_ok=True)

    enables = gate_enables(gated) if gated else {}
    listed = set()
    names = []
    for number, (group, module, parameters, clock, ranges, enable, registers) in rows(table):
        # an enable that names a generate block's own signal is given for the proof as seen from the module
        enable, _, proof_enable = enable.partition(" => ")
        proof_enable = proof_enable or enable
        if gated:
            key = (module, group)
            if key not in enables:
                fail(f"{table}:{number}: no u_gate_{group} in {gated}/{module}.sv")
            if enables[key] != " ".join(enable.split()):
                fail(f"{table}:{number}: u_gate_{group} is enabled by '{enables[key]}', not '{enable}'")
            listed.add(key)

        source_path = rtl / f"{module}.sv"
        if not source_path.exists():
            fail(f"{table}:{number}: {source_path} is missing")
        source = without_assertions(source_path.read_text())
        end = source.rstrip().rfind("endmodule")
        if end < 0:
            fail(f"{source_path}: no endmodule")

        for values in expand(ranges):
            name = "_".join([module.removeprefix("mtc_"), group] + [str(value) for value in values.values()])
            folder = output / name
            folder.mkdir(exist_ok=True)
            check = CHECK.format(enable=substitute(proof_enable, values), reset=RESETS.get(module, "rst_n"),
                                 registers=", ".join(substitute(register, values) for register in registers.split()))
            (folder / "harness.sv").write_text(source[:end] + check + source[end:])
            sources = ["mtc_pkg.sv"]
            (folder / "mtc_pkg.sv").write_text((rtl / "mtc_pkg.sv").read_text())
            for dependency in DEPENDENCIES.get(module, []):
                text = without_assertions((rtl / f"{dependency}.sv").read_text())
                if dependency in PORTS_ONLY:
                    text = text[:text.index(");\n") + 3] + "\nendmodule\n"
                (folder / f"{dependency}.sv").write_text(text)
                sources.append(f"{dependency}.sv")
            sources.append("harness.sv")
            (folder / "check.sby").write_text(SBY.format(
                sources=" ".join(sources), module=module,
                overrides="".join(f" -G {override}" for override in parameters.split() if parameters != "-"),
                free=(f"hierarchy -top {module}\nsetundef -undriven -anyseq\n"
                      if PORTS_ONLY & set(DEPENDENCIES.get(module, [])) else ""),
                files="\n".join(str((folder / file).resolve()) for file in sources)))
            names.append(f"{name} {clock}")

    if gated:
        unlisted = sorted(set(enables) - listed - {("mtc_domain_clock", "root")})
        if unlisted:
            fail("gates without a row: " + ", ".join(f"{module}.u_gate_{group}" for module, group in unlisted))
    (output / "harnesses.txt").write_text("\n".join(names) + "\n")
    print(f"generate.py: {len(names)} harnesses from {table} in {output}")


main()
