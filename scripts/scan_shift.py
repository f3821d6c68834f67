#!/usr/bin/env python3
# ============================================================================
# scan_shift.py: scan shift simulation of a placed or routed level
# ============================================================================

import argparse
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CHAINS = {"tile": 16, "top": 17}
CORE_CHAINS = 16
TILES = 8
TILE_MASTER = "sd_tile"
MODULE = {"tile": "sd_tile", "top": "sd_top"}

SCAN_FLOP = re.compile(r"^SDFHx\w+_ASAP7_75t_(R|L|SL)$")
NEGATIVE_SCAN_FLOP = re.compile(r"^SDFLx\w+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
BUS_BIT = re.compile(r"^(\w+)\\?\[(\d+)\\?\]$")

# Clock to output of the flop models. The netlist's clock tree has no delay
# in the simulation, so a flop on a gated clock would otherwise see the new
# value of a flop on the root clock at the same edge.
FLOP_DELAY_NS = "0.05"

KIT_MODELS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("R", "L", "SL")
PHYSICAL_CELLS = ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4",
                  "DECAPx6", "DECAPx10")
MACRO_MODELS = ("rtl/models/fakeram_256x64.sv", "rtl/models/fakeregfile_32x46.sv")
MACRO_LEFS = ("fakeram_256x64.lef", "fakeregfile_32x46.lef")


class ScanError(Exception):
    pass


def fail(message):
    print("FAIL: %s" % message)
    sys.exit(1)


def need_file(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ScanError("%s %s is missing or empty" % (what, path))


# ----------------------------------------------------------------------------
# DEF reader: components, pins and the connections of each net
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, path):
        self.path = path
        self.masters = {}
        self.places = {}
        self.nets = {}
        self.net_of = {}


def read_def(path):
    need_file(path, "DEF")
    design = Design(path)
    section = None
    ended = False
    statement = []
    seen = set()
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    seen.add(section)
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if statement:
                    raise ScanError("%s:%d: %s ends inside a statement" % (path, number, section))
                section = None
                continue
            statement += words
            if not statement[-1].endswith(";"):
                continue
            if statement[-1] != ";":
                statement[-1] = statement[-1][:-1]
                statement.append(";")
            if statement[0] != "-" or len(statement) < 3:
                raise ScanError("%s:%d: unparsed %s statement: %s"
                                % (path, number, section, " ".join(statement[:6])))
            if section == "COMPONENTS":
                read_component(design, statement)
            else:
                read_net(design, statement, path, number)
            statement = []
    for needed in ("COMPONENTS", "NETS"):
        if needed not in seen:
            raise ScanError("%s: no %s section" % (path, needed))
    if section is not None or not ended:
        raise ScanError("%s: the file ends before END DESIGN" % path)
    return design


def read_component(design, words):
    design.masters[words[1]] = words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED") and index + 3 < len(words):
            design.places[words[1]] = (float(words[index + 2]), float(words[index + 3]))


def read_net(design, words, path, number):
    name = words[1]
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise ScanError("%s:%d: unparsed connection in net %s" % (path, number, name))
        connections.append((words[index + 1], words[index + 2]))
        index += 4
    design.nets[name] = connections
    for connection in connections:
        design.net_of[connection] = name


def bus_bit(name):
    match = BUS_BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inversions = 0
        self.flops = []
        self.tiles = []

    @property
    def inverted(self):
        return self.inversions % 2 == 1


def next_elements(design, net):
    """Scan inputs that the net reaches through buffers and inverters, with
    the number of inverters on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for component, pin in design.nets.get(current, []):
            if component == "PIN":
                if bus_bit(pin)[0] == "scan_out":
                    found.append(("port", pin, bus_bit(pin)[1], inversions))
                continue
            master = design.masters.get(component)
            if master is None:
                raise ScanError("%s: net %s names component %s, which COMPONENTS lacks"
                                % (design.path, current, component))
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", component, None, inversions))
            elif NEGATIVE_SCAN_FLOP.match(master) and pin == "SI":
                raise ScanError("%s: falling-edge scan flop %s (%s) on a chain, which the "
                                "bench does not model" % (design.path, component, master))
            elif master == TILE_MASTER and bus_bit(pin)[0] == "scan_in":
                found.append(("tile", component, bus_bit(pin)[1], inversions))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = design.net_of.get((component, "Y"))
                if output is not None:
                    pending.append((output, inversions + (1 if INVERTER.match(master) else 0)))
    return found


def trace(design, level, tile_chains=None):
    """Chains from scan_in[i] to scan_out[i]; each flop inverts, as SDFH
    drives QN only."""
    count = CHAINS[level]
    tiles = sorted((c for c, m in design.masters.items() if m == TILE_MASTER),
                   key=lambda c: design.places.get(c, (0.0, 0.0)))
    if level == "top" and len(tiles) != TILES:
        raise ScanError("%s: %d tile instances, expected %d" % (design.path, len(tiles), TILES))
    chains = []
    errors = []
    on_chain = set()
    for index in range(count):
        chain = Chain(index)
        start = "scan_in[%d]" % index
        net = design.net_of.get(("PIN", start))
        where = start
        while True:
            if net is None:
                errors.append("chain %d: %s drives no net" % (index, where))
                break
            found = next_elements(design, net)
            if len(found) != 1:
                names = ", ".join("%s %s" % (kind, name) for kind, name, _, _ in found[:4])
                errors.append("chain %d breaks after %d flops at net %s: %d next elements%s"
                              % (index, chain.length, net, len(found), " (%s)" % names if names else ""))
                break
            kind, name, bit, inversions = found[0]
            chain.inversions += inversions
            if kind == "port":
                if bit != index:
                    errors.append("chain %d ends at %s" % (index, name))
                break
            if kind == "flop":
                if name in on_chain:
                    errors.append("chain %d reaches %s a second time" % (index, name))
                    break
                on_chain.add(name)
                chain.flops.append(name)
                chain.length += 1
                chain.inversions += 1
                where = name + "/QN"
                net = design.net_of.get((name, "QN"))
                continue
            if tile_chains is None or bit is None or bit >= len(tile_chains):
                errors.append("chain %d enters %s at scan_in[%s], which has no traced chain"
                              % (index, name, bit))
                break
            chain.tiles.append((name, bit))
            chain.length += tile_chains[bit].length
            chain.inversions += tile_chains[bit].inversions
            where = "%s/scan_out[%d]" % (name, bit)
            net = design.net_of.get((name, "scan_out[%d]" % bit))
        chains.append(chain)

    off_chain = sorted(c for c, m in design.masters.items() if SCAN_FLOP.match(m) and c not in on_chain)
    if off_chain:
        errors.append("%d scan flops on no chain, such as %s" % (len(off_chain), " ".join(off_chain[:3])))
    if level == "top":
        for chain in chains:
            passed = [name for name, _ in chain.tiles]
            if chain.index < CORE_CHAINS and passed != tiles:
                errors.append("chain %d passes %s, not the eight tiles west to east"
                              % (chain.index, " ".join(passed) or "no tile"))
            if chain.index < CORE_CHAINS and any(bit != chain.index for _, bit in chain.tiles):
                errors.append("chain %d enters a tile at another chain's pins" % chain.index)
            if chain.index >= CORE_CHAINS and passed:
                errors.append("chain %d, the hclk chain, passes %s" % (chain.index, " ".join(passed)))
    if errors:
        raise ScanError("%s:\n    %s" % (design.path, "\n    ".join(errors[:20])))
    return chains


# ----------------------------------------------------------------------------
# Netlists and cell models
# ----------------------------------------------------------------------------

def kit_dir():
    if os.environ.get("PLATFORM_DIR"):
        return os.environ["PLATFORM_DIR"]
    if os.environ.get("FLOW_HOME"):
        return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    raise ScanError("neither PLATFORM_DIR nor FLOW_HOME is set, cannot find the ASAP7 kit")


def kit_lefs(kit):
    lefs = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(kit, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in THRESHOLDS]
    return lefs


def write_netlist(def_file, lefs, netlist, log, timeout):
    for lef in lefs:
        need_file(lef, "LEF")
    env = dict(os.environ, NETLIST_LEFS=" ".join(lefs), NETLIST_DEF=def_file, NETLIST_FILE=netlist)
    command = [os.environ.get("OPENROAD_EXE", "openroad"), "-no_splash", "-exit",
               os.path.join(ROOT, "scripts", "scan_shift.tcl")]
    status = run(command, log, timeout, os.path.dirname(netlist), env)
    if status is None:
        raise ScanError("netlist of %s: no end after %d s (log %s)" % (def_file, timeout, log))
    with open(log, errors="replace") as handle:
        errors = [line.rstrip() for line in handle if "[ERROR" in line]
    if status != 0 or errors:
        raise ScanError("netlist of %s: exit %d%s (log %s)"
                        % (def_file, status, ", " + errors[0] if errors else "", log))
    need_file(netlist, "netlist")


def write_cell_models(kit, folder):
    """The kit's RVT models, renamed for LVT and SLVT, with a clock to output
    on every flop."""
    source = os.path.join(kit, "verilog", "stdcell")
    texts = []
    for family in KIT_MODELS:
        found = sorted(n for n in os.listdir(source) if n.startswith("asap7sc7p5t_%s_RVT_" % family)) \
            if os.path.isdir(source) else []
        if len(found) != 1:
            raise ScanError("cell models: %d files for %s in %s, expected 1" % (len(found), family, source))
        with open(os.path.join(source, found[0]), errors="replace") as handle:
            texts.append(handle.read())
    text = "\n".join(texts)
    flop_output = re.compile(r"(module\s+(?:DFF|SDF)\w*_ASAP7_75t_R\b.*?endmodule)", re.S)
    delayed = flop_output.sub(
        lambda m: re.sub(r"\bbuf\s*\(\s*(QN?)\s*,", r"buf #(%s) (\1," % FLOP_DELAY_NS, m.group(1)), text)
    if delayed.count("buf #(%s)" % FLOP_DELAY_NS) < 8:
        raise ScanError("cell models: the flop outputs in %s were not found" % source)
    os.makedirs(folder, exist_ok=True)
    files = []
    for vt in THRESHOLDS:
        path = os.path.join(folder, "cells_%s.v" % vt)
        with open(path, "w") as handle:
            handle.write("// Written by scripts/scan_shift.py from %s\n" % source)
            handle.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + vt, delayed))
            handle.write("\n")
            for cell in PHYSICAL_CELLS:
                handle.write("module %s_ASAP7_75t_%s;\nendmodule\n" % (cell, vt))
        files.append(path)
    return files


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run(command, log, timeout, cwd, env=None):
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                       env=env, start_new_session=True)
        except OSError as error:
            raise ScanError("cannot run %s: %s" % (command[0], error))
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def simulator_command():
    """SIM_CMD of the environment, else of tools/tools.mk."""
    command = os.environ.get("SIM_CMD", "").strip()
    if not command:
        try:
            result = subprocess.run(
                ["make", "-s", "--no-print-directory", "-f", "tools/tools.mk",
                 "--eval", "print-sim-cmd: ; @echo $(SIM_CMD)", "print-sim-cmd"],
                cwd=ROOT, capture_output=True, text=True, timeout=60)
            command = result.stdout.strip() if result.returncode == 0 else ""
        except (OSError, subprocess.TimeoutExpired):
            command = ""
    if not command:
        raise ScanError("no simulator command: set SIM_CMD or define it in tools/tools.mk")
    return shlex.split(command)


def write_include(path, level, chains, source):
    lengths = ", ".join(str(c.length) for c in chains)
    inverted = ", ".join("1'b%d" % c.inverted for c in chains)
    with open(path, "w") as handle:
        handle.write("// scan_chains.svh: written by scripts/scan_shift.py from %s\n" % source)
        if level == "top":
            handle.write("`define SCAN_SHIFT_TOP\n")
        handle.write("localparam int CHAINS      = %d;\n" % len(chains))
        handle.write("localparam int CORE_CHAINS = %d;\n" % min(len(chains), CORE_CHAINS))
        handle.write("localparam int LENGTH   [CHAINS] = '{%s};\n" % lengths)
        handle.write("localparam bit INVERTED [CHAINS] = '{%s};\n" % inverted)


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a level.")
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the level")
    parser.add_argument("--tile-def", help="top: DEF of the tile (default: the same stage in build/sd_tile)")
    parser.add_argument("--tile-lef", default=os.path.join(ROOT, "build", "sd_tile", "views", "sd_tile.lef"),
                        help="top: tile abstract")
    parser.add_argument("--netlist", help="simulate this netlist instead of one written from the DEF")
    parser.add_argument("--tile-netlist", help="top: tile netlist instead of one written from the tile DEF")
    parser.add_argument("--out", help="run folder (default build/dft/scan_LEVEL)")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool run")
    args = parser.parse_args()

    out = os.path.abspath(args.out or os.path.join(ROOT, "build", "dft", "scan_" + args.level))
    start = time.time()
    try:
        kit = kit_dir()
        shutil.rmtree(out, ignore_errors=True)
        os.makedirs(out)

        # Chains from the DEF, which the simulation must confirm
        def_copy = os.path.join(out, "level.def")
        need_file(args.def_file, "DEF")
        shutil.copyfile(args.def_file, def_copy)
        tile_chains = None
        if args.level == "top":
            tile_def = args.tile_def or os.path.join(ROOT, "build", "sd_tile", os.path.basename(args.def_file))
            need_file(tile_def, "tile DEF")
            tile_copy = os.path.join(out, "tile.def")
            shutil.copyfile(tile_def, tile_copy)
            tile_chains = trace(read_def(tile_copy), "tile")
            print("tile %s: %d chains of %d to %d flops"
                  % (tile_def, len(tile_chains), min(c.length for c in tile_chains),
                     max(c.length for c in tile_chains)))
        chains = trace(read_def(def_copy), args.level, tile_chains)
        print("%s %s: %d chains traced" % (args.level, args.def_file, len(chains)))
        for chain in chains:
            print("    chain %2d  %6d flops  %d inversions  %s  %s"
                  % (chain.index, chain.length, chain.inversions,
                     "inverted" if chain.inverted else "true    ",
                     "%d tiles" % len(chain.tiles) if args.level == "top" else ""))
        with open(os.path.join(out, "chains.json"), "w") as handle:
            json.dump([{"chain": c.index, "length": c.length, "inversions": c.inversions,
                        "tiles": [n for n, _ in c.tiles], "flops": c.flops} for c in chains], handle)
        write_include(os.path.join(out, "scan_chains.svh"), args.level, chains, args.def_file)

        # Netlists
        netlists = []
        if args.level == "top":
            if args.tile_netlist:
                need_file(args.tile_netlist, "tile netlist")
                netlists.append(os.path.abspath(args.tile_netlist))
            else:
                netlist = os.path.join(out, "sd_tile.v")
                write_netlist(tile_copy, kit_lefs(kit) + [os.path.join(kit, "lef", n) for n in MACRO_LEFS],
                              netlist, os.path.join(out, "netlist_tile.log"), args.timeout)
                netlists.append(netlist)
        if args.netlist:
            need_file(args.netlist, "netlist")
            netlists.append(os.path.abspath(args.netlist))
        else:
            netlist = os.path.join(out, MODULE[args.level] + ".v")
            if args.level == "top":
                lefs = kit_lefs(kit) + [os.path.abspath(args.tile_lef)]
            else:
                lefs = kit_lefs(kit) + [os.path.join(kit, "lef", n) for n in MACRO_LEFS]
            write_netlist(def_copy, lefs, netlist, os.path.join(out, "netlist.log"), args.timeout)
            netlists.append(netlist)
        print("netlists: %s" % " ".join(netlists))

        # Simulation
        models = write_cell_models(kit, os.path.join(out, "cells"))
        files = os.path.join(out, "files.f")
        with open(files, "w") as handle:
            handle.write("+incdir+%s\n" % out)
            handle.write(os.path.join(ROOT, "tb", "scan_shift_tb.sv") + "\n")
            for path in netlists + [os.path.join(ROOT, m) for m in MACRO_MODELS]:
                handle.write(path + "\n")
            for path in models:
                handle.write("-v %s\n" % path)
        command = simulator_command() + ["-f", files]
        log = os.path.join(out, "sim.log")
        print("simulation: %s (log %s)" % (" ".join(command), log))
        status = run(command, log, args.timeout, out)
    except ScanError as error:
        fail(error)

    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("chain ") or line.startswith("scan shift"):
            print(line)
    passed = any(line.startswith("SCAN SHIFT PASS") for line in lines)
    if status is None:
        fail("simulation: no end after %d s (log %s)" % (args.timeout, log))
    if status != 0 or not passed or any(line.startswith("SCAN SHIFT FAIL") for line in lines):
        for line in lines[-15:]:
            print("    " + line)
        fail("simulation: exit %d, %s (log %s)"
             % (status, "no pass line" if not passed else "failed chains", log))
    print("PASS: %d chains of %s shift at their traced lengths (%.0f s)"
          % (len(chains), args.level, time.time() - start))


if __name__ == "__main__":
    main()
