#!/usr/bin/env bash
# ============================================================================
# test_sim_checks.sh: self-tests of the scan shift and reset checks
# ============================================================================

set -u
cd "$(dirname "$0")/.."

stage=${SCAN_SHIFT_STAGE:-3_place}
scratch=build/dft/self_test
rm -rf "$scratch"
mkdir -p "$scratch/inputs"
passed=0
failed=0

# expect NAME pass|fail PATTERN COMMAND...
# The exit status must match and PATTERN must appear in the output, so that a
# failing case fails for its own reason. A Python traceback never counts.
expect() {
  local name=$1 want=$2 pattern=$3
  shift 3
  local log="$scratch/$name.log"
  timeout 1800 "$@" > "$log" 2>&1
  local status=$?
  local ok=1
  if [ "$want" = pass ] && [ $status -ne 0 ]; then ok=0; fi
  if [ "$want" = fail ] && { [ $status -eq 0 ] || [ $status -eq 124 ]; }; then ok=0; fi
  if ! grep -qE -- "$pattern" "$log"; then ok=0; fi
  if grep -q "^Traceback" "$log"; then ok=0; fi
  if [ $ok -eq 1 ]; then
    passed=$((passed + 1))
    printf 'ok    %-30s exit %d\n' "$name" $status
  else
    failed=$((failed + 1))
    printf 'FAIL  %-30s exit %d, see %s\n' "$name" $status "$log"
  fi
}

# The layouts are copied first, since a flow run may rewrite them
inputs=$scratch/inputs
for level in sd_tile sd_top; do
  cp "build/$level/$stage.def" "$inputs/$level.def" 2>/dev/null || echo "no build/$level/$stage.def"
done
cp build/sd_tile/views/sd_tile.lef "$inputs/sd_tile.lef" 2>/dev/null || echo "no tile abstract"

scan=(python3 scripts/scan_shift.py --timeout 600)
xprop=(python3 scripts/xprop.py --timeout 600)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

expect scan_tile_good pass '^PASS: 16 chains of tile' \
  "${scan[@]}" --level tile --def "$inputs/sd_tile.def" --out "$scratch/scan_tile_good"
expect scan_top_good pass '^PASS: 17 chains of top' \
  "${scan[@]}" --level top --def "$inputs/sd_top.def" --tile-def "$inputs/sd_tile.def" \
  --tile-lef "$inputs/sd_tile.lef" --out "$scratch/scan_top_good"

# Chain 5 cut: the scan input of its 100th flop is taken off its net
python3 - "$scratch/scan_tile_good/chains.json" "$inputs/sd_tile.def" "$inputs/cut.def" <<'EOF'
import json, sys
flop = json.load(open(sys.argv[1]))[5]["flops"][99]
text = open(sys.argv[2]).read()
cut = text.replace("( %s SI )" % flop, "", 1)
assert cut != text
open(sys.argv[3], "w").write(cut)
EOF
expect scan_cut_chain fail 'chain 5 breaks after 99 flops' \
  "${scan[@]}" --level tile --def "$inputs/cut.def" --out "$scratch/scan_cut_chain"

# Chain 3 with the scan inputs of its 101st and 201st flops exchanged in the
# netlist: it shortens by 100 flops, which close into a loop
python3 - "$scratch/scan_tile_good/chains.json" "$scratch/scan_tile_good/sd_tile.v" "$inputs/swapped.v" <<'EOF'
import json, re, sys
flops = json.load(open(sys.argv[1]))[3]["flops"]
text = open(sys.argv[2]).read()
names = []
for name in (flops[100], flops[200]):
    plain = name.replace("\\", "")
    escaped = "\\" + plain + " " if re.search(r"[^\w]", plain) else plain + " "
    start = text.index(" " + escaped)
    end = text.index(";", start)
    match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    names.append((start + match.start(1), start + match.end(1), match.group(1)))
(a0, a1, a_net), (b0, b1, b_net) = sorted(names)
swapped = text[:a0] + b_net + text[a1:b0] + a_net + text[b1:]
open(sys.argv[3], "w").write(swapped)
EOF
expect scan_swapped_flops fail 'chain  3 .*FAIL: .*shows after 640 cycles' \
  "${scan[@]}" --level tile --def "$inputs/sd_tile.def" --netlist "$inputs/swapped.v" \
  --out "$scratch/scan_swapped_flops"

# Hclk chain cut at the top
python3 - "$scratch/scan_top_good/chains.json" "$inputs/sd_top.def" "$inputs/top_cut.def" <<'EOF'
import json, sys
flop = json.load(open(sys.argv[1]))[16]["flops"][10]
text = open(sys.argv[2]).read()
cut = text.replace("( %s SI )" % flop, "", 1)
assert cut != text
open(sys.argv[3], "w").write(cut)
EOF
expect scan_top_cut_chain fail 'chain 16 breaks after 10 flops' \
  "${scan[@]}" --level top --def "$inputs/top_cut.def" --tile-def "$inputs/sd_tile.def" \
  --tile-lef "$inputs/sd_tile.lef" --out "$scratch/scan_top_cut_chain"

# Cut off inside the net section
nets_line=$(grep -n '^NETS' "$inputs/sd_tile.def" | cut -d: -f1)
head -n $((${nets_line:-1} + 1000)) "$inputs/sd_tile.def" > "$inputs/truncated.def"
expect scan_truncated_def fail 'ends before END DESIGN' \
  "${scan[@]}" --level tile --def "$inputs/truncated.def" --out "$scratch/scan_truncated_def"
expect scan_missing_def fail 'DEF .*no_such.def is missing' \
  "${scan[@]}" --level tile --def "$inputs/no_such.def" --out "$scratch/scan_missing_def"
expect scan_time_out fail 'no end after 1 s' \
  python3 scripts/scan_shift.py --timeout 1 --level tile --def "$inputs/sd_tile.def" \
  --out "$scratch/scan_time_out"
expect scan_simulator_crash fail 'simulation: exit [1-9]' \
  env SIM_CMD=false "${scan[@]}" --level tile --def "$inputs/sd_tile.def" --out "$scratch/scan_crash"

# ----------------------------------------------------------------------------
# Reset check
# ----------------------------------------------------------------------------

expect xprop_tile_rtl pass '^XPROP PASS: 1 outputs' \
  "${xprop[@]}" --level tile --out "$scratch/xprop_tile_rtl"
expect xprop_top_rtl pass '^XPROP PASS: 4 outputs' \
  "${xprop[@]}" --level top --out "$scratch/xprop_top_rtl"
expect xprop_tile_netlist pass '^XPROP PASS: 1 outputs' \
  "${xprop[@]}" --level tile --netlist build/sd_tile/1_synth.v --out "$scratch/xprop_tile_netlist"
expect xprop_top_netlist pass '^XPROP PASS: 4 outputs' \
  "${xprop[@]}" --level top --netlist build/sd_top/1_synth.v --tile-netlist build/sd_tile/1_synth.v \
  --out "$scratch/xprop_top_netlist"

# RTL copies with one reset removed. In the top, the FIFO fill level then
# stays unknown and so does llr_valid. In the tile, the simulator takes an
# unknown if-condition as false, so out_valid stays known and the lost
# vectors show instead.
sed '/fill_count *<= 5.d0;/d' rtl/top/llr_merge.sv > "$inputs/llr_merge.sv"
expect xprop_top_no_reset fail 'output llr_valid: UNKNOWN' \
  "${xprop[@]}" --level top --replace "rtl/top/llr_merge.sv=$inputs/llr_merge.sv" \
  --out "$scratch/xprop_top_no_reset"
sed '/next_ctx <= 1.b0;/d' rtl/tile/tile_sched.sv > "$inputs/tile_sched.sv"
expect xprop_tile_no_reset fail 'no result left the design' \
  "${xprop[@]}" --level tile --replace "rtl/tile/tile_sched.sv=$inputs/tile_sched.sv" \
  --out "$scratch/xprop_tile_no_reset"
expect xprop_missing_netlist fail 'netlist .*no_such.v is missing' \
  "${xprop[@]}" --level tile --netlist "$inputs/no_such.v" --out "$scratch/xprop_missing_netlist"
expect xprop_simulator_crash fail 'simulation: exit [1-9]' \
  env SIM_CMD=false "${xprop[@]}" --level tile --out "$scratch/xprop_crash"
expect xprop_missing_simulator fail 'cannot run no_such_simulator' \
  env SIM_CMD=no_such_simulator "${xprop[@]}" --level tile --out "$scratch/xprop_missing_simulator"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
