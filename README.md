# Rubicon-SD

Rubicon-SD is a 4x4 MIMO list sphere detector for 64-QAM, for a Wi-Fi 7
access-point baseband. It takes each tone's triangular channel matrix and
rotated received vector from the QR block, runs a depth-first tree search
that is pipelined across the four tree levels, and sends 24 five-bit max-log
LLRs per tone to the LDPC decoder in tone order. Eight identical hardened
tiles (`sd_tile`, six SRAM macros each, 48 in all) sit under the top level
`sd_top`, which deals tones to them, merges their results and holds an
AHB-Lite register file. The design is built for ASAP7 with an approved cell
list at 1.06 GHz (943 ps) at the SS corner.

![Routed top level](runs/sd_top_small.png)

## Targets and results

The following table gives the specification's targets against the measured
results. The tile figures come from its whole sign-off run on commit 15c7010
(`runs/tile_signoff.rst`), the top figures from the whole sign-off run of the
routed top after its timing ECO on commit 26077d7 (`runs/top_signoff.rst`),
and flat timing from `scripts/flat_timing.tcl` on the final netlists and
parasitics of that commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 943 ps | tile setup +42.3 ps, hold +11.3 ps; top setup +12.1 ps, hold +13.0 ps | sign-off slack, every mode and corner |
| Fabric clock | 2.5 ns | met, in the top's slack check | sign-off slack |
| Vectors per tile | one per 56 cycles | 56 | `bench_tile_interval_cycles`, tile and top benches |
| Throughput | 144 M vectors/s | 151.4 M vectors/s | 8 x 1,060 / 56 |
| Tile latency | at most 128 cycles | 127, fixed | `bench_tile_latency_cycles` |
| Core clock skew across the hierarchy | 100 ps | 60.5 ps at SS, 60.4 ps at FF | `scripts/flat_timing.tcl` |
| Flat timing across the hierarchy | 0 | setup +24.6 ps at SS, hold +13.3 ps at FF | `scripts/flat_timing.tcl` |
| Tile utilisation | 53% | 53.1% routed | tile sign-off |
| Channels between tiles | at most 10 um | 8.1 um | `make sd_top-floorplan-check` |
| SLVT share per level | at most 25% | tile 0.6%, top 0% | `scripts/slvt_share.py`, final netlists |
| Banned instances | none | none in the 16 netlists from synthesis to route | `scripts/banned_cells.py` |
| Static IR drop, tile | 2.0% | 1.88% | tile sign-off (typical SRAM views: estimate) |
| Static IR drop, top | 1.0% | 14.4% VDD, 13.8% VSS: missed | top sign-off, `signoff/pending` |
| Tile size | planned 27,000 cells | 44,965 synthesized at ROWS 12 | `doc/specification.rst` 6.1 |

## Status

The tile is signed off: `signoff run signoff/sd_tile.toml` ended SIGNOFF
PASS. The top level is not signed off. Its first whole run passed every
timing, function, routing, LVS and power check, failed structure and
crossings for want of configuration entries that are now listed (and pass
alone), and missed the static IR drop by far (SIGNOFF FAIL, 26 checks
passed). The open items stand in `signoff/pending` and
`runs/top_signoff.rst`.

RTL freeze is declared at commit 15c7010: the routed runs call for no further
RTL change. The routed tile has 7,942 um2 of standard cells and taps and
2,413 um2 of macros in a core of 139.59 x 139.59 um (19,485 um2, die 20,093
um2), which is 53.1% utilisation.

Closed:

- Specification, interface, design review table and integration notes in
  `doc/`.
- Bit-exact model and its cases; RTL of both levels at full size; both
  testbenches pass on the RTL and on the netlists, with coverage and mutants
  within the sign-off bars.
- Both levels synthesized with the approved cell list, placed, clock-tree
  built, routed and streamed to GDS at 943 ps, with scan chains stitched
  and shifted in simulation.

Open:

- The top level's static IR drop (`signoff/pending`), and a whole sign-off
  run of the top with the new configuration entries.
- `make signoff`, which rebuilds both levels from a clean checkout and runs
  both sign-offs and the own checks, has not been run end to end; each of
  its steps was run on its own.
- The top's timing ECO rewrites the routed database in place, and its file
  is also read at placement, so a rebuild of the top reruns from placement;
  the ECO should become a stage of its own.
- Surviving mutants and one bench weakness are listed in `signoff/pending`.

## Building and testing

The project needs the sign-off command `signoff` (installed on the machine;
only its SIGNOFF PASS counts as signed off), the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`, OpenROAD,
Verilator, KLayout and Python 3, and the ASAP7 kit under `$FLOW_HOME`.

The test command is:

    make ci

It runs the model's self-test, a rebuild of the generated cases, the
project's own checks on their bad inputs, the testbenches with coverage and
mutants at both levels, the reset-unknowns check, the tile from synthesis
through placement with its equivalence check, scan shift, floorplan,
banned-cell and SLVT checks, and early sign-off on both levels. `.ci/run`
calls it.

Other targets: `make place`, `make route`, `make final` (both levels),
`make handoff` (GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in
`build/handoff/`), `make signoff`, `make scan-shift`, `make xprop`,
`make cases` (regenerates `tests/cases/` from the model).

`build/` is not committed. It may be a link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | RTL of the tile, the top and the shared wrappers; macro models |
| `tb/` | testbenches of both levels, scan shift and reset-unknowns benches |
| `tests/` | bit-exact model, its generator and cases, inputs of the own checks |
| `constraints/` | SDC of both levels |
| `flow/` | layout scripts by level and stage |
| `tools/` | tool commands, synthesis script and tool notes |
| `scripts/` | cell list, own checks, CI steps |
| `signoff/` | sign-off configurations, locked limits, open items |
| `designs/` | design descriptions for sign-off |
| `runs/` | run table, run records, recorded figures and layout pictures |
