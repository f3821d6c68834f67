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

![Placed top level](runs/sd_top_place.png)

## Targets and results

The following table gives the specification's targets against the measured
results. Figures come from commit `COMMIT` (placement of both levels, the
testbenches and the synthesis checks); the design is not signed off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 943 ps, WNS >= 0 | tile +54.5 ps, top +111.3 ps | placement, ideal clock, 5% OCV, 28 ps uncertainty (`runs/tile_first_pass.rst`) |
| Fabric clock | 2,500 ps | met at synthesis | `runs/README.rst` |
| Vectors per tile | one per 56 cycles | 56 | `bench_tile_interval_cycles`, tile and top benches |
| Throughput | 144 M vectors/s | 151.4 M vectors/s | 8 x 1,060 / 56 |
| Tile latency | at most 128 cycles | 127, fixed | `bench_tile_latency_cycles` |
| Tile utilisation | 53% | 50.9% placed | `make sd_tile-floorplan-check` |
| Channels between tiles | at most 10 um | 8.1 um | `make sd_top-floorplan-check` |
| SLVT share per level | at most 25% | tile 7.2% synthesized, 1.0% placed; top 0% | `scripts/slvt_share.py` |
| Banned instances | none | none in the synthesized netlists | `scripts/banned_cells.py` |
| Core clock skew across the hierarchy | 100 ps | not measured yet | `scripts/flat_timing.tcl` |
| Static IR drop | 3% per rail (tile 2.0%, top 1.0%) | not measured yet | sign-off |
| Tile size | planned 27,000 cells | 44,971 cells at ROWS 12 | first synthesis, `doc/specification.rst` 6.1 |

## Status

Closed:

- Specification, interface, design review table and integration notes in
  `doc/`.
- Bit-exact model and its test cases; RTL of both levels at full size; both
  testbenches pass on the RTL, with coverage and mutants within the
  sign-off bars.
- Both levels synthesized with the approved cell list and placed at 943 ps
  with scan flops and stitched chains; the tile netlist is proved equal to
  the RTL; early sign-off passes at both levels.

Open:

- Clock trees, routing, GDS and the full sign-off of both levels.
- Flat timing and skew across the hierarchy, IR drop and power.
- The items listed in `signoff/pending` and `tb/pending`.

## Building and testing

The project needs the sign-off command `signoff` (installed on the machine;
only its SIGNOFF PASS counts as signed off), the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`, OpenROAD,
Verilator, KLayout and Python 3, and the ASAP7 kit under `$FLOW_HOME`.

The test command is:

    make ci

It runs the model's self-test, a rebuild of the generated cases, the
project's own checks on their bad inputs, the testbenches and mutants of both
levels, the tile from synthesis through placement with its equivalence
check, the floorplan, banned-cell and SLVT checks, and early sign-off on both
levels. `.ci/run` calls it.

Other targets: `make place` (both levels through placement), `make views`
(the placed tile's abstract and timing views), `make pictures`, `make cases`
(regenerates `tests/cases/` from the model).

`build/` is not committed. It may be a link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | RTL of the tile, the top and the shared wrappers; macro models |
| `tb/` | testbenches of both levels |
| `tests/` | bit-exact model, its generator and cases, inputs of the own checks |
| `constraints/` | SDC of both levels |
| `flow/` | layout scripts by level and stage |
| `tools/` | tool commands, synthesis script and tool notes |
| `scripts/` | cell list, own checks, CI steps |
| `signoff/` | sign-off configurations, locked limits, open items |
| `designs/` | design descriptions for sign-off |
| `runs/` | run table, run records and layout pictures |
