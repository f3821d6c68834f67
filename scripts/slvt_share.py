#!/usr/bin/env python3
# ============================================================================
# slvt_share.py: SLVT cell share and SLVT sequential cells
# ============================================================================

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
import kit_cells  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT standard cells in a gate-level netlist.")
    parser.add_argument("netlist", metavar="NETLIST")
    parser.add_argument("--limit", type=float, default=25.0,
                        help="largest SLVT share in percent (default 25, the specification's)")
    parser.add_argument("--macro", action="append", default=["sd_tile"],
                        help="hard macro cell name besides the kit memories (default sd_tile)")
    parser.add_argument("--top", help="top module (default: every module that no other instantiates)")
    parser.add_argument("--kit", help="ASAP7 platform folder")
    args = parser.parse_args()

    try:
        cells, _ = kit_cells.load_cells(args.kit)
        lef_macros, _, _ = kit_cells.load_lef(args.kit)
        roots, groups = gate_netlist.read_netlist(args.netlist, cells, lef_macros, set(args.macro), args.top)
    except (kit_cells.KitError, gate_netlist.NetlistError) as error:
        kit_cells.fail(error)

    standard = groups["standard"]
    total = sum(standard.values())
    if total == 0:
        kit_cells.fail("%s holds no standard cell" % args.netlist)
    slvt = sum(number for cell, number in standard.items() if cells[cell].is_slvt)
    share = 100.0 * slvt / total
    slvt_sequential = {cell: number for cell, number in standard.items()
                       if cells[cell].is_slvt and cells[cell].is_sequential}

    # taps, fillers and decaps have no timing view and are left out of the share
    print("Netlist %s (top %s)" % (args.netlist, ", ".join(roots)))
    print("  %-36s %8d" % ("standard cells", total))
    print("  %-36s %8d" % ("excluded taps, fillers and decaps", sum(groups["physical"].values())))
    print("  %-36s %8d" % ("excluded macros", sum(groups["macro"].values())))
    share_ok = share <= args.limit
    print("  %-36s %8d  %6.2f %%  limit %.2f %%  %s"
          % ("SLVT cells", slvt, share, args.limit, "PASS" if share_ok else "FAIL"))
    sequential_ok = not slvt_sequential
    print("  %-36s %8d  limit 0  %s"
          % ("SLVT flops, latches and clock gates", sum(slvt_sequential.values()),
             "PASS" if sequential_ok else "FAIL"))
    for cell in sorted(slvt_sequential):
        print("    %-34s %8d" % (cell, slvt_sequential[cell]))
    if not (share_ok and sequential_ok):
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
