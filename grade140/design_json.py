"""Design description of the 140 MHz grade: that of release 1.1 (read from standard input, as
eco/design_json.py writes it for the grade's copy of the sources) with clk_core at the grade's period,
every bench run given that period, and the testbench and its model read from tb/ itself, which no
patch changes."""
import json
import sys

period = sys.argv[1]
source = sys.argv[2].rstrip("/") + "/"
design = json.load(sys.stdin)
design["bench"]["files"] = [name.removeprefix(source) for name in design["bench"]["files"]]
design["model"] = design["model"].removeprefix(source)
for clock in design["clocks"]:
    if clock["port"] == "clk_core":
        clock["period_ns"] = float(period)
        clock["target_ns"] = float(period)
design["bench"]["plusargs"] = [f"{args} +period_ns={period}" for args in design["bench"]["plusargs"]]
json.dump(design, sys.stdout, indent=2)
print()
