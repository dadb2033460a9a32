"""Design description of the patched sources: RTL and bench paths point into the copy, and a new module
is read after the reset synchronizer."""
import json
import sys
from pathlib import Path

design = json.load(open(sys.argv[1]))
source = Path(sys.argv[2])

files = [str(source / name) for name in design["files"]]
for path in sorted((source / "rtl").glob("*.sv")):
    if str(path) not in files:
        files.insert(files.index(str(source / "rtl/mtc_reset_sync.sv")) + 1, str(path))
design["files"] = files
design["bench"]["files"] = [str(source / name) for name in design["bench"]["files"]]
design["model"] = str(source / design["model"])
design["flow"]["sdc"] = [str(source / name) for name in design["flow"]["sdc"]]
json.dump(design, sys.stdout, indent=2)
print()
