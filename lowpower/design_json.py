"""Design description of the low-power part (release 1.3): that of release 1.1 (read from standard
input, as eco/design_json.py writes it for the part's copy of the sources) with the testbench and its
model read from tb/ itself, which no patch of the part changes."""
import json
import sys

source = sys.argv[1].rstrip("/") + "/"
design = json.load(sys.stdin)
design["bench"]["files"] = [name.removeprefix(source) for name in design["bench"]["files"]]
design["model"] = design["model"].removeprefix(source)
json.dump(design, sys.stdout, indent=2)
print()
