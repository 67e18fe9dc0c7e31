#!/usr/bin/env python3
import json
import sys

design = json.load(open(sys.argv[1]))
with open(sys.argv[2], "w") as listing:
    for path in design["files"]:
        listing.write(path + "\n")
