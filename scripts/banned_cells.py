#!/usr/bin/env python3
# ============================================================================
# banned_cells.py: banned cell instances in gate-level netlists
# ============================================================================

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
import kit_cells  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Count instances of banned cells in gate-level netlists.")
    parser.add_argument("netlists", nargs="+", metavar="NETLIST")
    parser.add_argument("--dont-use", help="read the banned list from this file (as written by cell_list.py) "
                        "instead of deriving it from the kit")
    parser.add_argument("--macro", action="append", default=["sd_tile"],
                        help="hard macro cell name besides the kit memories (default sd_tile)")
    parser.add_argument("--top", help="top module (default: every module that no other instantiates)")
    parser.add_argument("--kit", help="ASAP7 platform folder")
    args = parser.parse_args()

    try:
        cells, _ = kit_cells.load_cells(args.kit)
        lef_macros, _, _ = kit_cells.load_lef(args.kit)
        reasons = kit_cells.classify(cells)
        if args.dont_use:
            listed = set(kit_cells.read_list(args.dont_use))
            approved_path = os.path.join(os.path.dirname(args.dont_use), "approved.txt")
            approved = set(kit_cells.read_list(approved_path))
            if not listed:
                kit_cells.fail("%s lists no cells" % args.dont_use)
            if listed | approved != set(cells) or listed & approved:
                kit_cells.fail("%s and %s do not split the kit's cells; run scripts/cell_list.py"
                               % (args.dont_use, approved_path))
            reasons = {name: (["listed in %s" % os.path.basename(args.dont_use)] if name in listed else [])
                       for name in cells}
    except kit_cells.KitError as error:
        kit_cells.fail(error)

    summary = []
    for path in args.netlists:
        print("Netlist %s" % path)
        try:
            roots, groups = gate_netlist.read_netlist(path, cells, lef_macros, set(args.macro), args.top)
        except gate_netlist.NetlistError as error:
            print("  ERROR: %s" % error)
            print()
            summary.append((path, "-", "-", "ERROR"))
            continue
        standard = groups["standard"]
        banned = {cell: number for cell, number in standard.items() if reasons[cell]}
        print("  top module        %s" % ", ".join(roots))
        print("  standard cells    %d" % sum(standard.values()))
        print("  physical cells    %d" % sum(groups["physical"].values()))
        print("  macros            %d" % sum(groups["macro"].values()))
        if banned:
            print("  %-32s %9s  %s" % ("Banned cell", "Instances", "Rule"))
            for cell in sorted(banned):
                rule = ", ".join(kit_cells.REASON_TEXT.get(r, r) for r in reasons[cell])
                print("  %-32s %9d  %s" % (cell, banned[cell], rule))
        total = sum(banned.values())
        print("  banned instances  %d" % total)
        print()
        summary.append((path, str(sum(standard.values())), str(total), "FAIL" if total else "PASS"))

    width = max(len(row[0]) for row in summary)
    print("%-*s  %9s  %9s  %s" % (width, "Netlist", "Cells", "Banned", "Result"))
    for row in summary:
        print("%-*s  %9s  %9s  %s" % ((width,) + row))
    failed = [row for row in summary if row[3] != "PASS"]
    if failed:
        print("FAIL: %d of %d netlists hold banned cells or cannot be read" % (len(failed), len(summary)))
        sys.exit(1)
    print("PASS: no banned instance in %d netlists" % len(summary))


if __name__ == "__main__":
    main()
