#!/usr/bin/env python3
"""Vt mix, hold buffers and macros of a placed or routed level, and its cell count."""
import argparse
import fnmatch
import re
import sys
import tomllib

VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")

# Cells that layout adds, by the names that each step gives them
ADDED_CLASSES = [
    (r"(clkbuf|clkload|macro_clock_buffer|lane_clock_buffer|clock_pad)_", "clock tree"),
    (r"rebuffer\d", "timing rebuffers"),
    (r"(load_slew|max_length|max_cap|wire|split)\d", "slew and wire buffers"),
    (r"hold\d", "hold buffers"),
    (r"(input|output)\d|port_buffer_", "port buffers"),
    (r"scan_lockup_", "scan lockup latches"),
    (r"remap\d", "restructured gates"),
]


class Checks:
    def __init__(self, level):
        self.level = level
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def figure(self, name, detail):
        print(f"FIGURE {name}: {detail}")

    def finish(self):
        print(f"targets {self.level}: {self.passed} passed, {self.failed} failed")
        sys.exit(1 if self.failed else 0)


def read_lefs(paths):
    """Size and class of every macro in the LEF files, by name."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"area": 0.0, "class": ""}
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters


def read_def_components(path):
    """{instance: master} from the COMPONENTS section, names unescaped."""
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components[match.group(1).replace("\\", "")] = match.group(2)
    if not inside:
        raise ValueError(f"no COMPONENTS in {path}")
    return components


def read_netlist_instances(path, module):
    """{instance: cell} of the named module in a flat gate-level netlist."""
    instances = {}
    inside = False
    keywords = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{re.escape(module)}\b", line):
                inside = True
                continue
            if inside and re.match(r"\s*endmodule\b", line):
                break
            if not inside:
                continue
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                instances[match.group(2).lstrip("\\")] = match.group(1)
    if not inside:
        raise ValueError(f"no module {module} in {path}")
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--limits", required=True)
    parser.add_argument("--macros", nargs="*", default=[], help="MASTER=COUNT of the level's own macros")
    parser.add_argument("--block", help="MASTER=DEF of a hardened block placed in this level")
    parser.add_argument("--all-macros", type=int, help="macros of the level and its blocks together")
    parser.add_argument("--slvt-max-percent", type=float, required=True)
    parser.add_argument("--hold-max-percent", type=float, required=True)
    parser.add_argument("--hold-pattern", default="hold*")
    parser.add_argument("--synth-netlist", help="the synthesized netlist, for the cells that layout adds")
    parser.add_argument("--estimate", type=int, help="size estimate of the level's own cells")
    parser.add_argument("--chip-estimate", type=int, help="size estimate of the chip, blocks included")
    arguments = parser.parse_args()
    checks = Checks(arguments.level)

    try:
        masters = read_lefs(arguments.lef)
        components = read_def_components(arguments.def_file)
        instances = read_netlist_instances(arguments.netlist, arguments.level)
        with open(arguments.limits, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        checks.report("read", False, str(error))
        checks.finish()
    unknown = sorted({master for master in components.values() if master not in masters})
    if unknown:
        checks.report("read", False, f"{len(unknown)} masters without a LEF, such as {', '.join(unknown[:3])}")
        checks.finish()
    checks.report("read", True, f"{len(components)} instances in {arguments.def_file}")

    # Standard cells are those of a row that are neither taps nor fill.
    cells = {}
    blocks = {}
    for name, master in components.items():
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            blocks[name] = master
        elif kind.startswith("CORE") and not kind.startswith(PHYSICAL_CLASSES):
            cells[name] = master

    missing = sorted(set(cells) - set(instances))
    extra = sorted(set(instances) - set(cells) - set(blocks))
    checks.report("netlist", not missing and not extra,
                  f"{len(missing)} cells of the layout not in {arguments.netlist}, {len(extra)} the other way"
                  + (f", such as {(missing + extra)[0]}" if missing or extra else ", both hold the same cells"))

    # Vt mix by cell count
    counts = {"RVT": 0, "LVT": 0, "SLVT": 0}
    for master in cells.values():
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if match:
            counts[VT_OF_SUFFIX[match.group(1)]] += 1
    total = max(len(cells), 1)
    share = {vt: 100.0 * count / total for vt, count in counts.items()}
    checks.report("slvt", share["SLVT"] <= arguments.slvt_max_percent,
                  f"{counts['SLVT']} of {len(cells)} cells, {share['SLVT']:.1f}% (at most {arguments.slvt_max_percent:g}%),"
                  f" LVT {share['LVT']:.1f}%, RVT {share['RVT']:.1f}%")

    # Hold buffers are the cells that hold repair inserted, which it names
    # after itself.
    cell_area = sum(masters[master]["area"] for master in cells.values())
    hold = [name for name in cells if fnmatch.fnmatchcase(name, arguments.hold_pattern)]
    hold_area = sum(masters[cells[name]]["area"] for name in hold)
    hold_share = 100.0 * hold_area / cell_area if cell_area else 0.0
    checks.report("hold_buffers", hold_share <= arguments.hold_max_percent,
                  f"{len(hold)} cells named {arguments.hold_pattern}, {hold_area:.1f} of {cell_area:.1f} um2,"
                  f" {hold_share:.2f}% (at most {arguments.hold_max_percent:g}%)")

    # Macros of the level itself, then with those of its blocks
    found = {}
    for master in blocks.values():
        found[master] = found.get(master, 0) + 1
    expected = dict(item.split("=") for item in arguments.macros)
    wrong = [f"{master} {found.get(master, 0)} for {count}" for master, count in expected.items()
             if found.get(master, 0) != int(count)]
    wrong += [f"{master} {count} for none" for master, count in found.items()
              if master not in expected and (not arguments.block or master != arguments.block.split("=")[0])]
    checks.report("macros", not wrong,
                  "; ".join(wrong) if wrong else ", ".join(f"{count} {master}" for master, count in sorted(expected.items())))

    block_cells = 0
    block_copies = 0
    if arguments.block:
        block_master, block_def = arguments.block.split("=")
        block_copies = found.get(block_master, 0)
        try:
            block_components = read_def_components(block_def)
        except (OSError, ValueError) as error:
            checks.report("all_macros", False, str(error))
            checks.finish()
        block_macros = sum(1 for master in block_components.values() if master.startswith("fakeram"))
        block_cells = sum(1 for master in block_components.values()
                          if master in masters and masters[master]["class"].startswith("CORE")
                          and not masters[master]["class"].startswith(PHYSICAL_CLASSES))
        own_macros = sum(count for master, count in found.items() if master != block_master)
        all_macros = own_macros + block_copies * block_macros
        checks.report("all_macros", all_macros == arguments.all_macros,
                      f"{own_macros} here and {block_copies} x {block_macros} in {block_master}, {all_macros} in all"
                      f" (planned {arguments.all_macros})")

    # Cell counts are figures, not targets: what layout adds, by class
    checks.figure("cells", f"{len(cells)} cells" + (f", estimate {arguments.estimate}" if arguments.estimate else ""))
    if arguments.synth_netlist:
        try:
            synthesized = read_netlist_instances(arguments.synth_netlist, arguments.level)
        except (OSError, ValueError) as error:
            checks.report("read", False, str(error))
            checks.finish()
        synthesized_cells = {name for name in synthesized if name not in blocks}
        added = [name for name in cells if name not in synthesized_cells]
        removed = len(synthesized_cells - set(cells))
        classes = {}
        for name in added:
            kind = "tie cells" if cells[name].startswith("TIE") else \
                next((label for pattern, label in ADDED_CLASSES if re.match(pattern, name)), "other")
            classes[kind] = classes.get(kind, 0) + 1
        checks.figure("cells_synthesized", f"{len(synthesized_cells)}, of which {removed} are gone after layout")
        checks.figure("cells_added", f"{len(added)}: " + ", ".join(
            f"{classes[label]} {label}" for _, label in ADDED_CLASSES + [(None, "tie cells"), (None, "other")]
            if label in classes))
    if arguments.block:
        chip = len(cells) + block_copies * block_cells
        checks.figure("chip_cells", f"{chip} with the {block_copies} copies of {block_master} ({block_cells} each)"
                      + (f", estimate {arguments.chip_estimate}" if arguments.chip_estimate else ""))

    checks.finish()


if __name__ == "__main__":
    main()
