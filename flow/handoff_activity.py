#!/usr/bin/env python3
"""Rename the RTL's switching activity to a level's final netlist."""
import re
import sys

# A register keeps its RTL name in the netlist, with the hierarchy joined by
# dots and the kind of flop after a dollar (u_weight.rows[159]$_DFF_P_).
# Its one output is QN, so the RTL bit's time high is the pin's time low.
REGISTER = re.compile(r"^(?P<name>[^$]+)\$_[A-Z]*DFF[A-Z]*_[A-Z0-9]+_(?:_\d+)?$")
INSTANCE = re.compile(r"^\s*(?P<cell>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\(")
OUTPUT_PIN = re.compile(r"\.(QN|Q)\s*\(")
NET = re.compile(r"^\s*\((?P<name>(?:\\.|[^\s()\\])+)\s+(?P<states>\(T0 .*)\)\s*$")
BIT = re.compile(r"^(?P<base>.*)\[(?P<index>\d+)\]$")
STATE = re.compile(r"\((T[01ZXBC]|IG) (\d+)\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^\w])", r"\\\1", name)


def read_saif(path, scope):
    """Nets under SCOPE by their dotted path, and the header of the run"""
    nets = {}
    header = []
    stack = []
    kinds = []
    with open(path) as file:
        for line in file:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(unescape(text[len("(INSTANCE "):].strip()))
                kinds.append("instance")
                continue
            if text == "(NET":
                kinds.append("net")
                continue
            if text == ")":
                if kinds and kinds.pop() == "instance":
                    stack.pop()
                continue
            if not stack:
                if re.match(r"\((SAIFVERSION|DIRECTION|DIVIDER|TIMESCALE|DURATION)\b", text):
                    header.append(text)
                continue
            match = NET.match(line)
            if match and stack[: len(scope)] == scope:
                states = dict(STATE.findall(match.group("states")))
                path_name = ".".join(stack[len(scope):] + [unescape(match.group("name"))])
                nets[path_name] = states
    return nets, header


def read_netlist(path):
    """Register instances with their output pin, and the other instances"""
    registers = {}
    others = set()
    with open(path) as file:
        text = file.read()
    for statement in text.split(";"):
        match = INSTANCE.match(statement.lstrip("\n"))
        if not match or match.group("cell") in ("module", "wire", "input", "output", "inout", "assign"):
            continue
        name = match.group("name")
        if name.startswith("\\"):
            name = name[1:]
        register = REGISTER.match(name)
        pin = OUTPUT_PIN.search(statement)
        if register and pin:
            registers[name] = (register.group("name"), pin.group(1))
        else:
            others.add(name)
    return registers, others


def states_text(states, invert=False):
    high, low = states.get("T1", "0"), states.get("T0", "0")
    if invert:
        high, low = low, high
    return "(T0 %s) (T1 %s) (TX %s) (TC %s)" % (low, high, states.get("TX", "0"), states.get("TC", "0"))


def main(saif_in, scope_text, netlist, saif_out):
    scope = scope_text.split("/")
    nets, header = read_saif(saif_in, scope)
    if not nets:
        sys.exit("no nets under %s in %s" % (scope_text, saif_in))
    registers, others = read_netlist(netlist)

    # ports, then each register's output pin, then the pins of blocks and
    # macros that stand in the netlist under their RTL instance path
    ports = {name: states for name, states in nets.items() if "." not in name}
    by_scope = {}
    for name, states in nets.items():
        parent, _, net = name.rpartition(".")
        if parent in others:
            by_scope.setdefault(parent, {})[net] = states

    lines = ["(SAIFILE"] + header
    for depth, name in enumerate(scope):
        lines.append(" " * (depth + 1) + "(INSTANCE " + escape(name))
    indent = " " * (len(scope) + 1)
    lines.append(indent + "(NET")
    for name, states in sorted(ports.items()):
        lines.append(indent + " (" + escape(name) + " " + states_text(states) + ")")
    lines.append(indent + ")")

    # The simulator's SAIF numbers every vector's bits from 0, whatever its
    # declared range, so a register of a vector declared [2:1] is found by
    # its netlist bits overrunning the SAIF's width. Such a vector is
    # shifted down to the SAIF's numbering.
    widths = {}
    for name in nets:
        bit = BIT.match(name)
        if bit:
            base = bit.group("base")
            widths[base] = max(widths.get(base, 0), int(bit.group("index")) + 1)
    highest = {}
    for rtl_name, _ in registers.values():
        bit = BIT.match(rtl_name)
        if bit:
            base = bit.group("base")
            highest[base] = max(highest.get(base, -1), int(bit.group("index")))
    offsets = {base: top - widths[base] + 1 for base, top in highest.items()
               if base in widths and top >= widths[base]}

    matched = 0
    shifted = 0
    missed = []
    for instance, (rtl_name, pin) in sorted(registers.items()):
        bit = BIT.match(rtl_name)
        if bit and bit.group("base") in offsets:
            rtl_name = "%s[%d]" % (bit.group("base"), int(bit.group("index")) - offsets[bit.group("base")])
            shifted += 1
        states = nets.get(rtl_name)
        if states is None:
            missed.append(rtl_name)
            continue
        matched += 1
        lines.append(indent + "(INSTANCE " + escape(instance))
        lines.append(indent + " (NET (" + pin + " " + states_text(states, invert=(pin == "QN")) + "))")
        lines.append(indent + ")")
    for instance, pins in sorted(by_scope.items()):
        lines.append(indent + "(INSTANCE " + escape(instance))
        lines.append(indent + " (NET")
        for pin, states in sorted(pins.items()):
            lines.append(indent + "  (" + escape(pin) + " " + states_text(states) + ")")
        lines.append(indent + " )")
        lines.append(indent + ")")
    for depth in reversed(range(len(scope))):
        lines.append(" " * (depth + 1) + ")")
    lines.append(")")
    with open(saif_out, "w") as file:
        file.write("\n".join(lines) + "\n")

    print("registers: %d of %d found in the RTL's activity, %d of them in %d vectors"
          " not numbered from 0" % (matched, len(registers), shifted, len(offsets)))
    print("nets of the level's own scope: %d, of which the timer takes the ports" % len(ports))
    print("macros, clock gates and blocks with their pins: %d" % len(by_scope))
    for name in missed[:4]:
        print("no activity for register %s" % name)
    if len(missed) > 4:
        print("and %d more registers without activity" % (len(missed) - 4))


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: handoff_activity.py SAIF SCOPE NETLIST OUT_SAIF")
    main(*sys.argv[1:])
