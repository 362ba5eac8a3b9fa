#!/usr/bin/env python3
"""A broken copy of a placed lane's DEF: half of its cells turned to SLVT,
every buffer renamed as if hold repair had put it in, and one SRAM gone.

    targets_fault.py PLACED.def BROKEN.def
"""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
lines = text[start:end].split("\n")

swapped = 0
renamed = 0
removed = 0
kept = []
for line in lines:
    match = re.match(r"(\s*-\s+)(\S+)(\s+)(\S+)(.*)", line)
    if not match:
        kept.append(line)
        continue
    indent, name, space, master, rest = match.groups()
    if master.startswith("fakeram") and not removed:
        removed += 1
        continue
    if re.match(r"BUFx\d+\w*_ASAP7_75t_[RL]$", master):
        name = f"hold_{name}"
        renamed += 1
    cell = re.match(r"(.+_ASAP7_75t_)(R|L)$", master)
    if cell and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
        swapped += 1
        if swapped % 2:
            master = cell.group(1) + "SL"
    kept.append(indent + name + space + master + rest)

count = sum(1 for line in kept if re.match(r"\s*-\s", line))
kept = [re.sub(r"^COMPONENTS \d+", f"COMPONENTS {count}", line) for line in kept]
if not (removed and renamed and swapped):
    sys.exit(f"{source}: no SRAM, buffer or cell to break")
with open(target, "w") as out:
    out.write(text[:start] + "\n".join(kept) + text[end:])
print(f"{target}: {(swapped + 1) // 2} cells to SLVT, {renamed} buffers renamed hold_*, {removed} SRAM removed")
