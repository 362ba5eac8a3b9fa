#!/usr/bin/env python3
"""Compare the signal pins and outline of two abstracts of one level."""
import re
import sys

SUPPLIES = {"VDD", "VSS"}


def read_abstract(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1[ \t]*$", text, re.M | re.S):
        name, body = match.groups()
        if name in SUPPLIES:
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found:
                shapes.append((layer,) + tuple(round(float(value), 3) for value in found.groups()))
        pins[name] = (direction.group(1) if direction else None, sorted(shapes))
    return (size.groups() if size else None), pins


def main():
    if len(sys.argv) != 3:
        print("usage: compare_pins.py RELEASED.lef GRADE.lef")
        sys.exit(2)
    released_path, grade_path = sys.argv[1:]
    failed = 0
    try:
        released_size, released = read_abstract(released_path)
        grade_size, grade = read_abstract(grade_path)
    except OSError as error:
        print(f"FAIL read: {error}")
        sys.exit(1)
    if not released or not grade:
        print(f"FAIL read: no signal pins in {released_path if not released else grade_path}")
        sys.exit(1)

    if released_size == grade_size and released_size is not None:
        print(f"PASS outline: {grade_size[0]} x {grade_size[1]} um in both")
    else:
        print(f"FAIL outline: {released_size} released, {grade_size} here")
        failed += 1

    missing = sorted(set(released) - set(grade))
    extra = sorted(set(grade) - set(released))
    moved = sorted(name for name in set(released) & set(grade) if released[name] != grade[name])
    if missing or extra:
        print(f"FAIL pin_names: {len(missing)} missing ({' '.join(missing[:5])}), {len(extra)} new ({' '.join(extra[:5])})")
        failed += 1
    else:
        print(f"PASS pin_names: the same {len(grade)} signal pins")
    if moved:
        print(f"FAIL pin_shapes: {len(moved)} pins differ in layer, place or direction, such as {' '.join(moved[:5])}")
        failed += 1
    else:
        print(f"PASS pin_shapes: every signal pin on the same layer, in the same place and direction")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
