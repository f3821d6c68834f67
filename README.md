# Rubicon-SD

Rubicon-SD is a 4x4 MIMO list sphere detector for 64-QAM, for a Wi-Fi 7
access-point baseband. It takes each tone's triangular channel matrix and
rotated received vector from the QR block, runs a depth-first tree search
that is pipelined across the four tree levels, and sends 24 five-bit max-log
LLRs per tone to the LDPC decoder in stream order, which is tone order when
the QR block sends the tones in order. Eight identical hardened
tiles (`sd_tile`, six SRAM macros each, 48 in all) sit under the top level
`sd_top`, which deals tones to them, merges their results and holds an
AHB-Lite register file. The design is built for ASAP7 with an approved cell
list at 1.06 GHz (943 ps) at the SS corner.

![Routed top level](runs/sd_top_small.png)

## Release 1.3

Release 1.3 carries revision 2 of the top after a crosstalk ECO on its
routed database. The function, the RTL, the testbenches, the ports, the
pins, the outline, the scan chains and the tile are those of release 1.2,
and the ID stays 0x52534402.

**Release 1.3 missed its crosstalk target.** The bound of `make crosstalk`
(flat setup at SS with every coupling capacitance counted twice) reads
-109.3 ps on `core_clk` against a target of 0 ps (revision 2: -135.1 ps).
`hclk` now reads +78.7 ps (was -22.1), the max-delay group +349.3 ps, and
hold at FF with no coupling +0.6 ps. Three attempts ended between -136.3 and
-109.3 ps (`runs/crosstalk_eco.rst`): the worst paths cross 11 to 14
repeater stages from a quarter-stage register to an end tile, and every
stage pays for its coupling at once under the bound. The item stays open in
`signoff/pending` (`crosstalk_bound`), and `make signoff` reports the
crosstalk step as failed.

- The diagnosis takes the bound's 305 failing endpoints apart by class
  (broadcast bus 211, merge path 89, top internal 4, fabric clock 1) with
  `scripts/crosstalk_classes.tcl`, which reproduces the bound's worst slack
  per group within 0.05 ps, and counts the spare tracks of each band
  (specification, section 8.1).
- The bus repeaters were placed by setup repair with no edge rule, which the
  plan lacked (finding D1). Section 8.1 now holds a 117 ps edge rule at the
  bound and a double-spacing rule for the nets with the most coupling.
- The ECO (`flow/sd_top_si/si_eco.tcl`) resized 362 drivers to the edge rule
  and rerouted 214 nets under the spacing rule. It added, removed and
  restructured nothing, and its configuration `signoff/sd_top_si.toml` keeps
  revision 2's ports, pins, order, outline, logic, clock tree and M8/M9.
- The clock nets keep no rule: ruling them lost 25 ps of the bound and 12 ps
  of hold (finding D2). The tile's ECO was tried and gained nothing, so the
  tile is release 1.1's.

Release 1.3 is commit b1e9099. On that commit `make signoff
SIGNOFF_ARGS=--release` ran from a clean checkout with an empty build folder
in 90 minutes and ended SIGNOFF PASS at `sd_tile` (29 checks) and at the
ECO'd top's configuration `sd_top_si` (31 checks) at the release bars, the
lock check judged and passing and the record check passing at both. Every
own step passed but the crosstalk bound, whose missed target is listed
(`runs/release_1_3.rst`). The rebuilt tile, pre-ECO top and revision 2
equalled releases 1.1 and 1.2 byte for byte, so their own sign-offs were
left out of the run. To rebuild release 1.3, check out b1e9099 into a new
folder, give it an empty `build/`, and run the same command.

## Release 1.2

Release 1.2 carries revision 2 of the top: STATUS bit 2 (IDLE) tells
firmware when every item that the tone stream accepted has left the core
domain, and ID reads 0x52534402 (interface, sections 1.2 and 1.4). The tile,
the ports, the clocks and every other register are those of release 1.1.

- Revision 2 is a functional ECO on release 1.1's routed top
  (`runs/eco_rev2.rst`, specification section 10). The frozen RTL,
  constraints and layout scripts still rebuild release 1.1, byte for byte
  (`make frozen-check`). The change is a patch in `eco/` that make applies
  to a copy of the RTL and testbench. The patched copy is synthesised with
  the frozen script, its changed cones are matched by function against the
  routed top, and `flow/sd_top_rev2/functional_eco.tcl` copies them in:
  74 cells added, 23 removed, none resized or moved, and 240 nets rerouted
  by sign-off's count. Sign-off's setup slack at SS moves from +22.5 to
  +22.2 ps and hold at FF stays +13.1 ps.
- The change was reviewed before its patch was written (design review,
  section 4, R2-01 to R2-10). Three more rows came from the work: the busy
  flag is registered at the dealer to close timing (R2-11), and the bench
  found two places where the interface text and the design differed by one
  cycle, which the text now states as built (R2-12, R2-13).
- Crosstalk is bounded by `make crosstalk`, outside the sign-off run: flat
  setup at SS with coupling counted twice, hold at FF with coupling counted
  as zero. Setup then reads -135.1 ps on `core_clk` (release 1.1: -135.3 ps)
  and hold +0.6 ps. No limit bounds crosstalk, and the figure is listed as
  open (`signoff/pending`).

`signoff run signoff/sd_top_rev2.toml --record` on the build of commit
96ceb77 ended SIGNOFF PASS with 30 checks and wrote revision 2's rows of
`runs/signoff.csv` (`runs/eco_rev2.rst`): setup +22.2 ps at SS, hold
+13.1 ps at FF, static drop 0.56% VDD and 0.59% VSS, 515.7 mW, and the ECO
goals met.

Release 1.2 is commit 3c58753. On that commit `make signoff
SIGNOFF_ARGS=--release` ran from a clean checkout with an empty build folder
in 111 minutes and ended SIGNOFF PASS at `sd_tile` (29 checks) and at
revision 2's configuration `sd_top_rev2` (31 checks) at the release bars,
the lock check judged and passing and the record check passing at both,
with every own step passing (`runs/release_1_2.rst`, section 1). The
rebuilt tile and pre-ECO top equalled release 1.1's routed netlists and DEFs
byte for byte, so the pre-ECO top's own sign-off was left out of the run,
and revision 2's routed netlist and DEF equalled those of its recorded run.
To rebuild release 1.2, check out 3c58753 into a new folder, give it an
empty `build/`, and run the same command.

## Release 1.1

Release 1.1 recovers area and power from release 1.0 without giving any
sign-off figure away (`runs/area_power_recovery.rst`). The function, the RTL
and the testbenches are unchanged; the testbenches and their cases are
under the lock.

- Scan chains follow the clock tree: they are stitched by clock gate after
  placement and again by leaf buffer once the tree is built, so a shift path
  rarely crosses between clock branches. The tile's hold margin is derived
  (14 ps). Hold buffers fall from 5,475 to 1,200 per tile and from 10,320 to
  2,287 at the top, 54,120 to 11,887 over the detector.
- The top's repeaters follow a plan (172 um spacing, slew and capacitance
  margins of a tenth), and the layout tool's crosstalk cures are off. The
  repair after global routing adds 5 buffers where it added 7,285, and the
  top has 3,245 BUF cells where it had 10,519. Crosstalk is not analysed by
  the sign-off run, and no limit bounds it (specification, section 8.1).
- The top's bands are derived from what they hold: the south band is
  18.36 um and the north band 12.96 um, and the die is 1,223.42 x 175.23 um
  (4.32 um taller). Global-route overflow falls from 1,525 tracks to 8.

Release 1.1 is commit bfaeb69. On that commit `make signoff
SIGNOFF_ARGS=--release` ran from a clean checkout with an empty build folder
in 140 minutes and ended SIGNOFF PASS at `sd_tile` (28 checks) and at
`sd_top` (29 checks) at the release bars, the record check passing at both,
with every own step passing (`runs/release_1_1.rst`). Its routed netlists
equal those of the recorded runs byte for byte. The lock check was not
applicable in that run; `--only lock` on the same commit passed at both
levels. To rebuild release 1.1, check out bfaeb69 into a new folder, give
it an empty `build/`, and run the same command. On release 1.2's commit,
make still rebuilds release 1.1's tile and top byte for byte
(`make frozen-check`), since the frozen RTL and scripts are unchanged.

## Release 1.0

Release 1.0 is commit e65f1f3. On that commit `make
signoff SIGNOFF_ARGS=--release` ran from a clean checkout with an empty
build folder and ended SIGNOFF PASS at `sd_tile` and `sd_top` at the release
bars, with every own step passing (`runs/release_1_0.rst`). To rebuild it,
check out e65f1f3 into a new folder, give it an empty `build/`, and run the
same command; everything it needs is in that commit.

No release covers the following. The DRC deck runs on a sample of windows
at each level. The SRAM macros have typical views only, so the timing, power
and drop figures are estimates: setup, hold and skew rest on those views
(derated by 10%) for every path to or from a macro pin (integration notes,
section 8.1). ASAP7 has no LVS deck, so LVS traces metal and vias to the
cells' pins. The sign-off command does not analyse crosstalk, which `make
signoff` only bounds in a step of its own (`make crosstalk`).

## Targets and results

The following table gives the specification's targets against the measured
results of release 1.3. All figures come from its release run, of commit
b1e9099 (`runs/release_1_3.rst`), which repeats those of the recorded runs;
the tile's are those of release 1.1, since its layout is unchanged.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 943 ps | tile setup +30.9 ps, hold +13.4 ps; top setup +21.8 ps, hold +13.1 ps | sign-off slack, every mode and corner (typical SRAM views: estimate) |
| Fabric clock | 2.5 ns | met, in the top's slack check | sign-off slack |
| Uncertainty | setup 28 ps, hold 8 ps | applied in both modes | constraints |
| Vectors per tile | one per 56 cycles | 56 | `bench_tile_interval_cycles`, tile and top benches |
| Throughput | 144 M vectors/s | 151.4 M vectors/s | 8 x 1,060 / 56 |
| Tile latency | at most 128 cycles | 127, fixed | `bench_tile_latency_cycles` |
| IDLE after the last item's end (revision 2) | 11 `hclk` edges (interface 1.4) | 10 | `bench_idle_bound_hclk_edges`, top bench |
| Crosstalk bound (release 1.3 target) | at least 0 ps | **missed**: `core_clk` -109.3 ps at SS; `hclk` +78.7 ps, max delay +349.3 ps, hold at FF +0.6 ps | `make crosstalk` in `make signoff` (specification, section 8.1; estimate) |
| Crosstalk ECO (release 1.3) | none added or removed, at most 406 resized and 400 moved | none added or removed, 362 resized, 184 moved | `sd_top_si` sign-off, frozen check and goals |
| Top's own power (release 1.3) | at most 10% over 6.26 mW | 6.27 mW (+0.2%) | sign-off power less 8 x 63.68 mW |
| Core clock skew across the hierarchy | 100 ps | 75.0 ps at SS, 51.3 ps at FF | flat timing of the hand-off set (specification, section 6.3; estimate) |
| Flat timing across the hierarchy | 0 | setup +22.9 ps at SS, hold +13.1 ps at FF | flat timing of the hand-off set (estimate) |
| Tile utilisation | 53% (outline fixed at RTL freeze) | 51.8% routed, outline unchanged | tile sign-off; floorplan check band 45 to 60% |
| Tile outline (locked goal) | at most 20,094 um2 | 20,093 um2 (141.75 x 141.75 um) | tile sign-off |
| Channels between tiles | at most 10 um | 8.15 um | floorplan check |
| SLVT share per level | at most 25% | tile 0.27%, top 0.01% (one cell) | `scripts/slvt_share.py`, final netlists |
| Banned instances | none | none in the 22 netlists from synthesis to the ECOs | `scripts/banned_cells.py` in `make signoff` |
| Static IR drop, tile | 2.0% of the 3% | 0.87% | tile sign-off (typical SRAM views: estimate) |
| Static IR drop, top | 1.0% of the 3% | 0.56% VDD, 0.59% VSS | top sign-off (estimate) |
| Power at the workload | none | 515.7 mW (tiles 63.68 mW each) | top sign-off, TT (estimate) |

## Size

The specification estimates about 228,000 placed instances for the whole
detector, from about 27,000 cells a tile and 12,000 for the top. The first
synthesis corrected the tile to about 45,000 cells (specification, section
6.1), which makes about 372,000 planned. The following table gives the
placed instances, counted in the routed DEFs (standard cells, tap cells and
macros, without fillers), of release 1.0, of the build of commit
1738393 (release 1.1) and of revision 2's ECO (release 1.2).

| Level | Planned | Synthesized cells | Placed, 1.0 | Placed, 1.1 | BUF and hold buffers, 1.0 | BUF and hold buffers, 1.1 |
|---|---|---|---|---|---|---|
| `sd_tile`, each | 27,000 (corrected to 45,000) | 44,965 | 55,786 | 51,484 (49,342 cells, 2,136 taps, 6 SRAMs) | 2,215 and 5,475 | 2,070 and 1,200 |
| `sd_top` | 12,000 | 10,049 | 35,534 | 24,793 (19,757 cells, 5,036 taps) | 10,519 and 10,320 | 3,245 and 2,287 |
| `sd_top` revision 2 (release 1.2) | | 10,054 | | 24,844 (19,808 cells, 5,036 taps) | | 3,255 and 2,292 |
| whole detector | 228,000 (corrected 372,000) | 369,769 | 481,822 | 436,665 (1.2: 436,716) | 28,239 and 54,120 | 19,805 and 11,887 (1.2: 19,815 and 11,892) |

Release 1.3's crosstalk ECO adds and removes no cell, so revision 2's counts
hold for it.

Most hold buffers left at the top end at a data input: on the stream inputs,
whose registers are clocked later than the mean arrival that the port
budgets count from, and on the collection bus from the tiles
(`runs/area_power_recovery.rst`, section 3).

## Status

Closed:

- Specification, interface (revision 2), design review (DR-01 to DR-19,
  R2-01 to R2-13, XT-01 to XT-08 and D1 to D4), integration notes with pin
  order, power joins, clock latency, port slack, resets, configuration, scan
  chains and what revision 2 and release 1.3 change, in `doc/`.
- Bit-exact model and its cases; RTL of both levels at full size; both
  testbenches pass on the RTL and on the netlists, with coverage and mutants
  within the sign-off bars. The frozen RTL, testbenches and cases are
  locked; revision 2's RTL and bench are a patch in `eco/`.
- Both levels synthesized with the approved cell list, placed, clock-tree
  built, routed and streamed to GDS at 943 ps, scan chains stitched in
  clock-tree order and shifted in simulation on the routed netlists. The
  tile's outline is the fixed freeze figure of 141.75 x 141.75 um.
- Revision 2 made as a functional ECO on release 1.1's routed top, within
  its targets (74 cells added of at most 100, 23 removed of at most 50, none
  moved), with its own sign-off configuration (`signoff/sd_top_rev2.toml`).
- The crosstalk ECO of release 1.3 on revision 2's routed top, within its
  goals (362 cells resized of at most 406, 184 moved of at most 400, none
  added or removed), with its own sign-off configuration
  (`signoff/sd_top_si.toml`), its diagnosis by class and three attempts
  (`runs/crosstalk_eco.rst`).
- Releases 1.0, 1.1, 1.2 and 1.3 each signed off in one clean `make
  signoff` at the release bars (SIGNOFF PASS at every level); in releases
  1.2 and 1.3 the lock check was judged in that run. Release 1.3's own
  crosstalk step failed on its missed target, listed below.
- Hand-off set with stand-alone SDC, a manifest and the cell-list report
  (`make handoff`), now with the top after its crosstalk ECO.
- CI in three lanes (`runs/ci_lanes.rst`).

Open:

- Crosstalk, a missed target of release 1.3: the bound reads -109.3 ps of
  setup on `core_clk` at SS with every coupling capacitance counted twice
  (revision 2: -135.1 ps); `hclk` (+78.7 ps), the max-delay group
  (+349.3 ps) and hold at FF (+0.6 ps) meet it. Three attempts are recorded
  (`runs/crosstalk_eco.rst`), and the row `crosstalk_bound` stands in
  `signoff/pending`.
- Global routing over the router's reserve: release 1.1's top ends 8 tracks
  over on 8 gcell edges in the south band beside the output FIFO (nine
  attempts in `runs/area_power_recovery.rst`, section 5), and the crosstalk
  ECO's incremental routing of its ruled nets ends 116 tracks over on 78
  edges, all with free tracks. Detailed routing is clean in both.
- Six surviving mutants (tile 16, 94, 103, 105, top 104, and the same 104 in
  revision 2's draw) are argued unobservable in `signoff/pending`; the bars
  are met.
- The top bench checks IDLE after a bus reset against the twelfth edge
  after the release, and no run lets the last item end inside a bus reset,
  the case in which the first loaded snapshot still reads 0 and IDLE is
  held 1 only from the fourteenth or fifteenth edge (interface, section
  1.4; design review R2-06). The bench is locked, and the case rests on
  analysis of the RTL.
- The timing, power and drop figures rest on typical-only SRAM views
  (estimates).
- The DRC deck runs on a sample of windows at each level, and ASAP7 has no
  LVS deck, so LVS traces metal and vias to the cells' pins.
- CI is over the 20-minute aim on four cores: on a clean clone of b1e9099
  on an idle machine the whole run took 1,291 s with `CI_JOBS=4`, 1,196 s of
  it revision 2's bench, coverage and mutants on two cores, and 578 s at the
  default of 15 cores (`runs/ci_lanes.rst`, section 5).

## Building and testing

The project needs the sign-off command `signoff` (installed on the machine;
only its SIGNOFF PASS counts as signed off), the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`, OpenROAD,
OpenSTA, Verilator, KLayout and Python 3, and the ASAP7 kit under
`$FLOW_HOME`.

The test command is:

    make ci

It runs the model's self-test, a rebuild of the generated cases, the
project's own checks on their bad inputs, the testbenches with coverage and
mutants of the tile and of revision 2's top (the frozen top keeps its lock,
design and bench checks, since its coverage and mutants were judged at
release 1.1, and the crosstalk ECO's configuration, which has revision 2's
RTL and bench, runs lock and design), the reset-unknowns check, the tile from synthesis
through placement with its equivalence check, scan shift, floorplan,
banned-cell and SLVT checks, and early sign-off on both levels, in three
lanes side by side (`CI_JOBS` cores, default `nproc`). `.ci/run` calls it.

`make signoff` rebuilds both levels, revision 2's ECO and the crosstalk ECO
from a clean build folder and writes the hand-off set. It then checks that
the tile, the pre-ECO top and revision 2 equal the routed netlists and DEFs
of releases 1.1 and 1.2 byte for byte (`make frozen-check`), so the pre-ECO
top and revision 2, signed off in those releases, are not signed off again.
It runs the tile's and the ECO'd top's (`signoff/sd_top_si.toml`) whole
sign-offs one after the other and then the project's own checks on the
routed levels: flat timing at SS and FF, the crosstalk bound with its target
check, the routed tile's equivalence with the RTL, the floorplan checks,
scan shift and reset unknowns on the routed netlists, banned cells, the SLVT
share, and the hold buffers by where they end. `make signoff
SIGNOFF_ARGS=--release` holds both sign-offs to the release bars.

Other targets: `make rev2` (revision 2's patch, synthesis, ECO, GDS and
views), `make si` (the crosstalk ECO, its GDS and views), `make si-crosstalk`
(the bound of the ECO'd top and its target check), `make frozen-check`,
`make crosstalk` (the crosstalk bound; `TOP_BUILD=build/sd_top_rev2` for
revision 2), `make flat-timing`, `make place`, `make route`, `make final` (both levels),
`make handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner,
stand-alone SDC for `func` and `shift`, the cell list and its report, and a
manifest, in `build/handoff/`), `make cell-report-record`, `make scan-shift`,
`make xprop`, `make equiv-final`, `make ir-study` (the top grid's drop with
two solvers), `make hold-report` (hold buffers by end), `make band-report`
(what the top's bands hold), `make port-timing`, `make cases` (regenerates
`tests/cases/` from the model).

`build/` is not committed. It may be a link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | RTL of the tile, the top and the shared wrappers; macro models |
| `tb/` | testbenches of both levels, scan shift and reset-unknowns benches |
| `tests/` | bit-exact model, its generator and cases, inputs of the own checks |
| `constraints/` | SDC of both levels |
| `flow/` | layout scripts by level and stage, revision 2's ECO stage and the crosstalk ECO |
| `eco/` | revision 2's patch of the RTL and testbench, checksums of releases 1.1 and 1.2 |
| `tools/` | tool commands, synthesis script and tool notes |
| `scripts/` | cell list, own checks, hand-off SDC, CI steps |
| `signoff/` | sign-off configurations, locked limits, open items |
| `designs/` | design descriptions for sign-off |
| `runs/` | run table, run records, recorded figures and layout pictures |
