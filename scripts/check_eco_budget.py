#!/usr/bin/env python3
"""Cells that an ECO added or moved, against the level's cells in the start layout."""
import argparse
import json
import sys

from check_targets import PHYSICAL_CLASSES, read_def_components, read_lefs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="sign-off's report.json of the ECO's layout")
    parser.add_argument("--start-def", required=True, help="routed DEF that the ECO started from")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--max-percent", type=float, required=True)
    arguments = parser.parse_args()
    passed = 0
    failed = 0

    def report(name, ok, detail):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            passed += 1
        else:
            failed += 1

    def finish():
        print(f"eco budget {arguments.level}: {passed} passed, {failed} failed")
        sys.exit(1 if failed else 0)

    # The frozen check's figures are the count of record.
    try:
        with open(arguments.report) as handle:
            figures = json.load(handle)["checks"]["frozen"]["figures"]
        added = int(figures["cells_added"]["value"])
        moved = int(figures["cells_moved"]["value"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        report("read", False, f"no cells_added and cells_moved of the frozen check in {arguments.report} ({error!r})")
        finish()

    # Instances of the start layout: every cell and macro, fill, decap and
    # taps aside
    try:
        masters = read_lefs(arguments.lef)
        components = read_def_components(arguments.start_def)
    except (OSError, ValueError) as error:
        report("read", False, str(error))
        finish()
    unknown = sorted({master for master in components.values() if master not in masters})
    if unknown:
        report("read", False, f"{len(unknown)} masters without a LEF, such as {', '.join(unknown[:3])}")
        finish()
    instances = sum(1 for master in components.values()
                    if not masters[master]["class"].startswith(PHYSICAL_CLASSES))
    report("read", True, f"{instances} instances in {arguments.start_def}; frozen figures from {arguments.report}")

    budget = arguments.max_percent / 100.0 * instances
    share = 100.0 * (added + moved) / instances if instances else 100.0
    report("changed", added + moved <= budget,
           f"{added} added and {moved} moved, {added + moved} of {instances} instances,"
           f" {share:.2f}% (at most {arguments.max_percent:g}%, {int(budget)} cells)")
    finish()


if __name__ == "__main__":
    main()
