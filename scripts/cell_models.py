#!/usr/bin/env python3
"""Gate-level cell models of every Vt, made at run time from the kit's RVT models.

    cell_models.py KIT_VERILOG_DIR OUT.v [CELL.lef ...]
"""
import pathlib
import re
import sys

VT_SUFFIXES = ("R", "L", "SL")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")

# Every delay in the kit's models is zero. Flop and latch outputs get 10 ps,
# because a flop on a deeper branch of the clock tree sees the edge some
# delta cycles later and would otherwise take its neighbour's new value.
# Clock buffers and clock gates stay at zero.
SEQUENTIAL_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def physical_cells(lef_paths):
    """Names of the taps, fillers and decaps in the LEF files."""
    names = []
    for path in lef_paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["CLASS"] and " ".join(words[1:]).rstrip(" ;").startswith(PHYSICAL_CLASSES):
                names.append(name)
    return names


def main():
    source_dir, out_path = sys.argv[1:3]
    files = sorted(pathlib.Path(source_dir).glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        sys.exit(f"no RVT cell models in {source_dir}")

    # The LVT and SLVT cells behave as their RVT twins, so each module is
    # written again under their names.
    modules = {}
    primitives = {}
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+_ASAP7_75t_R)\b.*?^endmodule\b", text, re.M | re.S):
            modules[match.group(1)] = SEQUENTIAL_OUTPUT.sub(r"\1buf #(0.01) (\2, \3);", match.group(0))
    if not modules:
        sys.exit(f"no cell modules in {source_dir}")

    # Taps, fillers and decaps have no function and no signal pin.
    for name in physical_cells(sys.argv[3:]):
        base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", name)
        modules.setdefault(base, f"module {base};\nendmodule")

    with open(out_path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for primitive in primitives.values():
            out.write(primitive + "\n\n")
        for suffix in VT_SUFFIXES:
            for module in modules.values():
                out.write(module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}") + "\n\n")
    print(f"{len(modules)} cells in {len(VT_SUFFIXES)} Vt flavours, {len(primitives)} primitives: {out_path}")


if __name__ == "__main__":
    main()
