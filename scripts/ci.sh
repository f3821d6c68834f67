#!/usr/bin/env bash
# ============================================================================
# ci.sh: continuous-integration steps with a pass and fail count
# ============================================================================
# Each step runs to its end even when an earlier one failed, so that one run
# shows every failure. The steps run in three lanes side by side, and each
# lane's lines are printed when it ends, always in the same lane order. The
# last line counts the steps.

set -u
cd "$(dirname "$0")/.."

OUT=build/ci
LANES=$OUT/lanes
rm -rf "$LANES"
mkdir -p "$OUT" "$LANES" build/dft

# Core shares
# CI_JOBS is the number of cores for the whole run (default: what nproc
# reports, else 8). The top's RTL run takes half of them, and the flow and the
# checks a quarter each. THREADS of the environment is overridden in the flow
# lane, so that the shares add up to the budget.
cores=${CI_JOBS:-$(nproc 2>/dev/null || echo 8)}
quarter=$((cores / 4 > 1 ? cores / 4 : 1))
half=$((cores - 2 * quarter > 1 ? cores - 2 * quarter : 1))

# step NAME COMMAND...
# Writes the step's line to the report of its lane, and the log's tail on a
# failure.
step() {
  local name=$1
  shift
  local log="$OUT/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    printf 'PASS  %-28s %5d s\n' "$name" $((SECONDS - start)) >> "$report"
  else
    {
      printf 'FAIL  %-28s %5d s  (log %s)\n' "$name" $((SECONDS - start)) "$log"
      tail -15 "$log" | sed 's/^/      /'
    } >> "$report"
  fi
}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Only the flow lane runs make on the levels: every make of a level rewrites
# its input stamps in build/LEVEL/stamps, so two at once could clash there.

# Model, cases, own checks, reset unknowns and the tile's RTL
checks_lane() {
  step model-self-test   python3 tests/model/test_model.py
  step cases-rebuilt     make --no-print-directory cases-check
  step own-checks        bash scripts/test_checks.sh
  step signoff-tile-rtl  signoff run signoff/sd_tile.toml --only lock,design,bench,coverage,mutants -j "$quarter" --out "$OUT/signoff_tile"
  step reset-unknowns    make --no-print-directory xprop
}

# Tile flow and its checks, then the top on the routed tile's views
flow_lane() {
  export THREADS=$quarter
  step tile-flow         make --no-print-directory ci-flow
  step tile-floorplan    make --no-print-directory sd_tile-floorplan-check
  step tile-cells        make --no-print-directory sd_tile-cell-check
  step tile-scan-shift   make --no-print-directory scan-shift-tile
  step tile-early        signoff run signoff/sd_tile.toml --early build/sd_tile/3_place.def -j "$quarter" --out "$OUT/early_tile"
  step top-synth         make --no-print-directory views sd_top-synth
  step top-cells         make --no-print-directory sd_top-cell-check
  step top-early         signoff run signoff/sd_top.toml --early build/sd_top/1_synth.v -j "$quarter" --out "$OUT/early_top"
}

# The top's RTL. Release 1.1's top is frozen and its coverage and mutants
# were judged at that release, so its lane keeps lock, design and bench and
# gives the mutant time to revision 2, whose patch make applies first. The
# crosstalk ECO's configuration has revision 2's RTL and bench, so it runs
# lock and design only.
top_lane() {
  step signoff-top-rtl   signoff run signoff/sd_top.toml --only lock,design,bench -j "$half" --out "$OUT/signoff_top"
  step rev2-source       make --no-print-directory rev2-source
  step signoff-rev2-rtl  signoff run signoff/sd_top_rev2.toml --only lock,design,bench,coverage,mutants -j "$half" --out "$OUT/signoff_rev2"
  step signoff-si-rtl    signoff run signoff/sd_top_si.toml --only lock,design -j "$half" --out "$OUT/signoff_si"
}

# run_lane NAME CORES
run_lane() {
  local report=$LANES/$1.txt
  export OMP_NUM_THREADS=$2
  : > "$report"
  "$1_lane"
  echo "$SECONDS" > "$LANES/$1.end"
}

# stop_tree PID...: the lanes and every process under them
stop_tree() {
  local pid children
  for pid in "$@"; do
    children=$(ps -o pid= --ppid "$pid")
    kill -TERM "$pid" 2> /dev/null
    stop_tree $children
  done
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

echo "cores $cores: checks -j $quarter, flow THREADS $quarter, top RTL -j $half"

# Background jobs of a script ignore SIGINT, so an interrupt is passed on
declare -A lane_pid
trap 'stop_tree "${lane_pid[@]}"; exit 130' INT
trap 'stop_tree "${lane_pid[@]}"; exit 143' TERM

declare -A size=([checks]=$quarter [flow]=$quarter [top]=$half)
order=(checks flow top)
for lane in "${order[@]}"; do
  run_lane "$lane" "${size[$lane]}" &
  lane_pid[$lane]=$!
done

passed=0
failed=0
failures=()
for lane in "${order[@]}"; do
  wait "${lane_pid[$lane]}"
  report=$LANES/$lane.txt
  if [ -e "$LANES/$lane.end" ]; then
    echo "== $lane lane, ${size[$lane]} cores, ended at $(cat "$LANES/$lane.end") s"
  else
    echo "== $lane lane, ${size[$lane]} cores, stopped before its end"
    printf 'FAIL  %-28s\n' "lane-$lane" >> "$report"
  fi
  cat "$report"
  passed=$((passed + $(grep -c '^PASS' "$report")))
  while read -r _ name _; do
    failed=$((failed + 1))
    failures+=("$name")
  done < <(grep '^FAIL' "$report")
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
