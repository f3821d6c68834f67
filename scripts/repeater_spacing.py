#!/usr/bin/env python3
# ============================================================================
# repeater_spacing.py: repeater spacing of least delay per length
# ============================================================================
# Takes a buffer's delay and output transition tables from the kit's SS
# Liberty and a routing layer's resistance and capacitance per um from the
# platform's setRC.tcl, and finds the segment length at which a line of
# equal repeaters has the least delay per um. Each segment's wire is an
# Elmore line (half of r c L^2, plus r L times the next input); its slew
# at the next input is the root sum of the driver's output transition and
# 2.2 times that delay; the stage is iterated until the slew settles.
# Prints the delay per um and the slew for each length tried, and the best.
#
# Usage: repeater_spacing.py [--cell BUFx4f_ASAP7_75t_L] [--layers M6 M7]

import argparse
import gzip
import math
import os
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_body(text, cell):
    start = text.find("cell (%s)" % cell)
    if start < 0:
        raise SystemExit("no cell %s in the Liberty file" % cell)
    end = text.find("cell (", start + 10)
    return text[start:end if end > 0 else len(text)]


def table(body, name):
    match = re.search(name + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);"
                      r"\s*values \(([^;]+)\);", body, re.S)
    if not match:
        raise SystemExit("no %s table" % name)
    slews = [float(x) for x in match.group(1).split(",")]
    loads = [float(x) for x in match.group(2).split(",")]
    values = [[float(x) for x in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
    return slews, loads, values


def lookup(tab, slew, load):
    slews, loads, values = tab

    def index(axis, x):
        for k in range(len(axis) - 2):
            if x < axis[k + 1]:
                return k
        return len(axis) - 2
    a, b = index(slews, slew), index(loads, load)
    fs = (slew - slews[a]) / (slews[a + 1] - slews[a])
    fl = (load - loads[b]) / (loads[b + 1] - loads[b])
    return (values[a][b] * (1 - fs) * (1 - fl) + values[a + 1][b] * fs * (1 - fl)
            + values[a][b + 1] * (1 - fs) * fl + values[a + 1][b + 1] * fs * fl)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", default="BUFx4f_ASAP7_75t_L")
    parser.add_argument("--layers", nargs="+", default=["M6", "M7"])
    args = parser.parse_args()
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    vt = {"L": "LVT", "R": "RVT", "SL": "SLVT"}[args.cell.rsplit("_", 1)[1]]
    lib_dir = os.path.join(platform, "lib/NLDM")
    names = [n for n in os.listdir(lib_dir) if n.startswith("asap7sc7p5t_INVBUF_%s_SS_nldm" % vt)]
    if len(names) != 1:
        raise SystemExit("expected one INVBUF %s SS Liberty file in %s, found %d" % (vt, lib_dir, len(names)))
    body = cell_body(read_text(os.path.join(lib_dir, names[0])), args.cell)
    pin_cap = re.search(r"pin \(A\)\s*\{[^}]*?capacitance : ([\d.]+)", body, re.S)
    if not pin_cap:
        raise SystemExit("no input capacitance of %s" % args.cell)
    cin = float(pin_cap.group(1))
    delay, transition = table(body, "cell_rise"), table(body, "rise_transition")
    rc = {}
    for line in read_text(os.path.join(platform, "setRC.tcl")).splitlines():
        match = re.match(r"set_layer_rc -layer (\w+) -resistance ([\d.eE+-]+) -capacitance ([\d.eE+-]+)", line)
        if match:
            rc[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    print("%s from %s, input %.3f fF; wire kOhm/um and fF/um from setRC.tcl" % (args.cell, names[0], cin))
    for layer in args.layers:
        if layer not in rc:
            raise SystemExit("no resistance and capacitance of %s in setRC.tcl" % layer)
        r, c = rc[layer]
        best = None
        for length in range(60, 401, 4):
            slew = 20.0
            for _ in range(30):
                load = c * length + cin
                stage = lookup(delay, slew, load)
                out = lookup(transition, slew, load)
                wire = 0.5 * r * c * length * length + r * length * cin
                slew = math.sqrt(out ** 2 + (2.2 * wire) ** 2)
            per_um = (stage + 0.69 * wire) / length
            if best is None or per_um < best[1]:
                best = (length, per_um, slew)
            if length % 20 == 0:
                print("%s %4d um  %.4f ps/um  slew %.1f ps" % (layer, length, per_um, slew))
        print("%s best: %d um, %.4f ps/um, slew %.1f ps" % ((layer,) + best))


if __name__ == "__main__":
    sys.exit(main())
