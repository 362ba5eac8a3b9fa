#!/usr/bin/env python3
"""A copy of a placed netlist with one scan chain cut: the scan input of the
hundredth scan flop that follows another flop is tied low.

    scan_chain_cut.py PLACED.v BROKEN.v
"""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

flop = re.compile(r"\n (SDFHx\d_ASAP7_75t_\w+) (\S+)\s*\((.*?)\);", re.S)
links = [match for match in flop.finditer(text) if not re.search(r"\.SI\(\s*scan_in", match.group(3))]
if len(links) < 100:
    sys.exit(f"{source}: only {len(links)} scan flops follow another flop")
link = links[99]
body = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", link.group(3), count=1)
with open(target, "w") as out:
    out.write(text[:link.start(3)] + body + text[link.end(3):])
print(f"{target}: scan input of {link.group(2)} tied low")
