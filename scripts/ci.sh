#!/usr/bin/env bash
# ============================================================================
# ci.sh: continuous-integration steps with a pass and fail count
# ============================================================================
# Each step runs to its end even when an earlier one failed, so that one run
# shows every failure. The last line counts the steps.

set -u
cd "$(dirname "$0")/.."

JOBS=${CI_JOBS:-8}
OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$OUT/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS  %-28s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf 'FAIL  %-28s %5d s  (log %s)\n' "$name" $((SECONDS - start)) "$log"
    tail -15 "$log" | sed 's/^/      /'
  fi
}

# Model and generated cases
step model-self-test   python3 tests/model/test_model.py
step cases-rebuilt     make --no-print-directory cases-check

# Own checks on their bad inputs
step own-checks        bash scripts/test_checks.sh

# Testbenches and mutants on the RTL
step signoff-tile-rtl  signoff run signoff/sd_tile.toml --only lock,design,bench,coverage,mutants -j "$JOBS" --out "$OUT/signoff_tile"
step signoff-top-rtl   signoff run signoff/sd_top.toml --only lock,design,bench,coverage,mutants -j "$JOBS" --out "$OUT/signoff_top"

# Control outputs known after reset, four-state RTL simulation
step reset-unknowns    make --no-print-directory xprop

# Tile through global placement, its checks and equivalence
step tile-flow         make --no-print-directory ci-flow
step tile-floorplan    make --no-print-directory sd_tile-floorplan-check
step tile-cells        make --no-print-directory sd_tile-cell-check
step tile-scan-shift   make --no-print-directory scan-shift-tile
step tile-early        signoff run signoff/sd_tile.toml --early build/sd_tile/3_place.def --out "$OUT/early_tile"

# Top synthesized with the placed tile's views
step top-synth         make --no-print-directory views sd_top-synth
step top-cells         make --no-print-directory sd_top-cell-check
step top-early         signoff run signoff/sd_top.toml --early build/sd_top/1_synth.v --out "$OUT/early_top"

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
