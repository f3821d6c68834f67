#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py: hold and other buffers of a netlist, by where they end
# ============================================================================
# Counts the hold buffers (HB*) of a flat gate-level netlist and follows each
# one through any further hold buffers to the pins that it ends at. A buffer
# ends at SI where every end is the scan input of a flip-flop, at D where
# every end is a flip-flop's data input, in logic where every end is an input
# of another cell, and elsewhere where it reaches a port or block pin or ends
# of several kinds. Also counts buffers (BUF*), scan flip-flops and clock
# gates. The netlist is the one that write_verilog gives: one module, cells
# with named pin connections. A statement that is not understood fails the
# run, as does a netlist with no cells.
#
# Usage: hold_buffers.py NETLIST [NETLIST ...]

import re
import sys
from collections import defaultdict

CELL = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s?|[^()])*?)\s*\)", re.S)
DECL = re.compile(r"^\s*(input|output|inout|wire|assign|module|endmodule)\b")
HOLD = re.compile(r"^HB\dx")
BUFFER = re.compile(r"^BUFx")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
KIT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    # split at semicolons that are not inside an escaped name
    parts, current, escaped = [], [], False
    for ch in text:
        if escaped and ch.isspace():
            escaped = False
        elif ch == "\\":
            escaped = True
        if ch == ";" and not escaped:
            parts.append("".join(current))
            current = []
        else:
            current.append(ch)
    tail = "".join(current).strip()
    if tail and tail != "endmodule":
        parts.append(tail)
    return [p.strip() for p in parts if p.strip()]


def read(path):
    with open(path) as handle:
        text = handle.read()
    ports = set()
    cells = {}
    loads = defaultdict(list)
    for statement in statements(text):
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        decl = DECL.match(statement)
        if decl:
            kind = decl.group(1)
            if kind in ("input", "output", "inout"):
                body = re.sub(r"\[[^\]]*\]", " ", statement[len(kind):])
                for name in body.replace(",", " ").split():
                    ports.add(name)
            continue
        match = CELL.match(statement)
        if not match:
            raise SystemExit("%s: statement not understood: %s" % (path, statement[:120]))
        master, name, body = match.groups()
        pins = {}
        for pin, net in PIN.findall(body):
            pins[pin] = net.strip()
        if not pins and body.strip():
            raise SystemExit("%s: connections not understood: %s" % (path, statement[:120]))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if net and pin not in OUTPUTS:
                loads[net].append((name, pin))
    if not cells:
        raise SystemExit("%s: no cells" % path)
    return ports, cells, loads


def base(net):
    """The port that a net or bus bit belongs to."""
    return re.sub(r"\s*\[\d+\]$", "", net.lstrip("\\").strip())


def classify(ports, cells, loads):
    counts = defaultdict(int)
    for name, (master, pins) in cells.items():
        if HOLD.match(master):
            counts["hold"] += 1
        elif BUFFER.match(master):
            counts["buffer"] += 1
        if SCAN_FLOP.match(master):
            counts["scan_flop"] += 1
        if GATE.match(master):
            counts["gate"] += 1
    for name, (master, pins) in cells.items():
        if not HOLD.match(master):
            continue
        ends = set()
        seen = set()
        pending = [pins.get("Y", "")]
        while pending:
            net = pending.pop()
            if not net or net in seen:
                continue
            seen.add(net)
            if base(net) in ports or net in ports:
                ends.add("elsewhere")
            for cell, pin in loads.get(net, []):
                load_master = cells[cell][0]
                if HOLD.match(load_master):
                    pending.append(cells[cell][1].get("Y", ""))
                elif FLOP.match(load_master) and pin == "SI":
                    ends.add("SI")
                elif FLOP.match(load_master) and pin == "D":
                    ends.add("D")
                elif KIT.search(load_master):
                    ends.add("logic")
                else:
                    ends.add("elsewhere")
        if len(ends) == 1:
            counts["hold_" + ends.pop()] += 1
        else:
            counts["hold_elsewhere"] += 1
    return counts


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__ or "usage: hold_buffers.py NETLIST ...")
    columns = ("scan_flop", "gate", "hold", "hold_SI", "hold_D", "hold_logic", "hold_elsewhere", "buffer")
    print("%-48s %9s %6s %7s %7s %6s %6s %9s %7s" % (
        "netlist", "scan_flop", "gates", "hold", "at SI", "at D", "logic", "elsewhere", "buffers"))
    for path in sys.argv[1:]:
        counts = classify(*read(path))
        total = counts["hold_SI"] + counts["hold_D"] + counts["hold_logic"] + counts["hold_elsewhere"]
        if total != counts["hold"]:
            raise SystemExit("%s: %d hold buffers classified of %d" % (path, total, counts["hold"]))
        print("%-48s %9d %6d %7d %7d %6d %6d %9d %7d" % ((path,) + tuple(counts[c] for c in columns)))


if __name__ == "__main__":
    main()
