#!/usr/bin/env python3
"""A copy of a SPEF file without the parasitics of its first net that joins
two cells and no port.

    spef_drop_net.py LEVEL.spef BROKEN.spef
"""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

for match in re.finditer(r"\n\*D_NET (\S+).*?\n\*END\n", text, re.S):
    connections = re.findall(r"^\*([IP]) ", match.group(0), re.M)
    if len(connections) >= 2 and "P" not in connections:
        break
else:
    sys.exit(f"{source}: no net between two cells")
with open(target, "w") as out:
    out.write(text[:match.start()] + "\n" + text[match.end():])
print(f"{target}: net {match.group(1)} left out")
