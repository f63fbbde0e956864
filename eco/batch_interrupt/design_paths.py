"""Prints the project's design description with its sources taken from the patched copy."""

import json
import sys

copy, path = sys.argv[1], sys.argv[2]
design = json.load(open(path))
design["files"] = [f"{copy}/{name}" for name in design["files"]]
bench = design["bench"]
bench["files"] = [f"{copy}/{name}" for name in bench["files"]]
bench["data"] = [f"{copy}/{name}" for name in bench["data"]]
json.dump(design, sys.stdout, indent=2)
print()
