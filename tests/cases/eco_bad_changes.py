#!/usr/bin/env python3
# Over-budget ECO cell list

import sys

# Resize the first 1,500 logic cells and drop the first sequential cell of the start list
source, target = sys.argv[1], sys.argv[2]
resized = 0
dropped = False
with open(source) as start, open(target, "w") as bad:
    for line in start:
        fields = line.split()
        if fields[5] == "sequential" and not dropped:
            dropped = True
            continue
        if fields[5] == "logic" and resized < 1500:
            fields[1] = fields[1] + "_resized"
            resized += 1
        bad.write(" ".join(fields) + "\n")
print(f"eco_bad_changes: {resized} cells resized and one sequential cell removed in {target}")
