#!/usr/bin/env python3
# ============================================================================
# xprop.py: four-state reset check of a level's control outputs
# ============================================================================

import argparse
import json
import os
import shutil
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402
from scan_shift import ROOT, ScanError, fail, need_file  # noqa: E402

MODULE = {"tile": "sd_tile", "top": "sd_top"}


def rtl_files(level, replacements):
    design = os.path.join(ROOT, "designs", MODULE[level] + ".json")
    need_file(design, "design description")
    try:
        with open(design) as handle:
            files = json.load(handle)["files"]
    except (OSError, ValueError, KeyError) as error:
        raise ScanError("cannot read the file list of %s: %s" % (design, error))
    unused = dict(replacements)
    paths = []
    for name in files:
        if name in unused:
            paths.append(os.path.abspath(unused.pop(name)))
            print("replaced %s by %s" % (name, paths[-1]))
        else:
            paths.append(os.path.join(ROOT, name))
    if unused:
        raise ScanError("not in the %s file list: %s" % (level, " ".join(unused)))
    models = sorted(os.path.join(ROOT, "rtl", "models", n)
                    for n in os.listdir(os.path.join(ROOT, "rtl", "models")) if n.endswith(".sv"))
    for path in paths + models:
        need_file(path, "source")
    return paths + models


def main():
    parser = argparse.ArgumentParser(description="Check that control outputs are known after reset.")
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--netlist", help="gate netlist of the level instead of the RTL")
    parser.add_argument("--tile-netlist", help="top: gate netlist of the tile, with --netlist")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the RTL file FILE")
    parser.add_argument("--out", help="run folder (default build/dft/xprop_LEVEL)")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()

    view = "netlist" if args.netlist else "rtl"
    out = os.path.abspath(args.out or os.path.join(ROOT, "build", "dft", "xprop_%s_%s" % (args.level, view)))
    start = time.time()
    try:
        shutil.rmtree(out, ignore_errors=True)
        os.makedirs(out)
        if args.netlist:
            if args.replace:
                raise ScanError("--replace applies to the RTL only")
            netlists = []
            if args.level == "top":
                if not args.tile_netlist:
                    raise ScanError("the top netlist needs --tile-netlist")
                netlists.append(args.tile_netlist)
            netlists.append(args.netlist)
            for path in netlists:
                need_file(path, "netlist")
            sources = [os.path.abspath(p) for p in netlists]
            sources += [os.path.join(ROOT, m) for m in scan_shift.MACRO_MODELS]
            libraries = scan_shift.write_cell_models(scan_shift.kit_dir(), os.path.join(out, "cells"))
        else:
            replacements = {}
            for item in args.replace:
                if "=" not in item:
                    raise ScanError("--replace takes FILE=COPY, not %s" % item)
                original, copy = item.split("=", 1)
                replacements[os.path.relpath(os.path.abspath(original), ROOT)] = copy
            sources = rtl_files(args.level, replacements)
            libraries = []

        files = os.path.join(out, "files.f")
        with open(files, "w") as handle:
            if args.level == "top":
                handle.write("+define+XPROP_TOP\n")
            handle.write(os.path.join(ROOT, "tb", "xprop_tb.sv") + "\n")
            for path in sources:
                handle.write(path + "\n")
            for path in libraries:
                handle.write("-v %s\n" % path)
        command = scan_shift.simulator_command() + ["-f", files]
        log = os.path.join(out, "sim.log")
        print("simulation of the %s %s: %s (log %s)" % (args.level, view, " ".join(command), log))
        status = scan_shift.run(command, log, args.timeout, out)
    except ScanError as error:
        fail(error)

    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith(("xprop:", "output ", "results ", "XPROP")):
            print(line)
    passed = any(line.startswith("XPROP PASS") for line in lines)
    if status is None:
        fail("simulation: no end after %d s (log %s)" % (args.timeout, log))
    if status != 0 or not passed or any(line.startswith("XPROP FAIL") for line in lines):
        for line in lines[-15:]:
            print("    " + line)
        fail("simulation: exit %d, %s (log %s)" % (status, "no pass line" if not passed else "failed", log))
    print("PASS: control outputs of the %s %s known after reset (%.0f s)" % (args.level, view, time.time() - start))


if __name__ == "__main__":
    main()
