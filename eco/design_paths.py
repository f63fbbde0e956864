"""Prints the project's design description with its sources taken from the patched copy."""

import json
import sys

copy, path = sys.argv[1], sys.argv[2]
design = json.load(open(path))
bench = design["bench"]
for part, key in ((design, "files"), (design, "inc"), (bench, "files"), (bench, "inc"), (bench, "data")):
    if key in part:
        part[key] = [f"{copy}/{name}" for name in part[key]]
json.dump(design, sys.stdout, indent=2)
print()
