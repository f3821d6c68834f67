#!/usr/bin/env bash
# ============================================================================
# test_checks.sh: self-tests of the project's own checks
# ============================================================================

set -u
cd "$(dirname "$0")/.."

kit=${PLATFORM_DIR:-${FLOW_HOME:?set FLOW_HOME or PLATFORM_DIR to the installed flow}/platforms/asap7}
cases=tests/cases/checks
scratch=build/checks/self_test
rm -rf "$scratch"
mkdir -p "$scratch"
passed=0
failed=0

# expect NAME pass|fail PATTERN COMMAND...
# The exit status must match and PATTERN must appear in the output, so that a
# failing case fails for its own reason. A Python traceback never counts.
expect() {
  local name=$1 want=$2 pattern=$3
  shift 3
  local log="$scratch/$name.log"
  timeout 600 "$@" > "$log" 2>&1
  local status=$?
  local ok=1
  if [ "$want" = pass ] && [ $status -ne 0 ]; then ok=0; fi
  if [ "$want" = fail ] && { [ $status -eq 0 ] || [ $status -eq 124 ]; }; then ok=0; fi
  if ! grep -qE -- "$pattern" "$log"; then ok=0; fi
  if grep -q "^Traceback" "$log"; then ok=0; fi
  if [ $ok -eq 1 ]; then
    passed=$((passed + 1))
    printf 'ok    %-34s exit %d\n' "$name" $status
  else
    failed=$((failed + 1))
    printf 'FAIL  %-34s exit %d, see %s\n' "$name" $status "$log"
  fi
}

# kit_copy NAME: a kit folder of links to the SS Liberty files
kit_copy() {
  local folder="$scratch/$1/lib/NLDM"
  mkdir -p "$folder"
  ln -s "$kit"/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib* "$folder"/
  echo "$scratch/$1"
}

# ----------------------------------------------------------------------------
# Cell list
# ----------------------------------------------------------------------------

expect cell_list_kit pass 'Approved \(approved.txt\) +[0-9]+' \
  scripts/cell_list.py --out "$scratch/cells"

missing=$(kit_copy kit_missing)
rm "$missing"/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_*
expect cell_list_missing_liberty fail 'SEQ RVT at SS is missing' \
  scripts/cell_list.py --kit "$missing" --out "$scratch/cells_missing"

corrupt=$(kit_copy kit_corrupt)
rm "$corrupt"/lib/NLDM/asap7sc7p5t_AO_LVT_SS_*
cp "$cases/not_gzip.lib.gz" "$corrupt/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz"
expect cell_list_unreadable_liberty fail 'cannot read .*AO_LVT_SS' \
  scripts/cell_list.py --kit "$corrupt" --out "$scratch/cells_corrupt"

empty=$(kit_copy kit_empty)
rm "$empty"/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_*
cp "$cases/empty.lib" "$empty/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
expect cell_list_empty_liberty fail 'SEQ_RVT_SS.* yields no cells' \
  scripts/cell_list.py --kit "$empty" --out "$scratch/cells_empty"

# ----------------------------------------------------------------------------
# Banned cells
# ----------------------------------------------------------------------------

expect banned_good pass 'PASS: no banned instance' scripts/banned_cells.py "$cases/good_tile.v"
expect banned_adder fail 'FAx1_ASAP7_75t_R +1 +full or half adder' \
  scripts/banned_cells.py "$cases/good_tile.v" "$cases/bad_adder.v"
expect banned_adder_from_list fail 'FAx1_ASAP7_75t_R +1 +listed in dont_use.txt' \
  scripts/banned_cells.py --dont-use "$scratch/cells/dont_use.txt" "$cases/bad_adder.v"
expect banned_slvt_flop fail 'SDFHx1_ASAP7_75t_SL +1 +SLVT flop' \
  scripts/banned_cells.py "$cases/bad_slvt_flop.v"
expect banned_unparsed fail 'bad_unparsed.v:10: unsupported statement' \
  scripts/banned_cells.py "$cases/bad_unparsed.v"
expect banned_unknown_cell fail 'neither the kit nor the macro list: \$_DFF_P_' \
  scripts/banned_cells.py "$cases/bad_unknown_cell.v"
expect banned_missing_file fail 'cannot read' \
  scripts/banned_cells.py "$scratch/no_such_netlist.v"

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

expect slvt_good pass 'SLVT cells +1 +16.67 %' scripts/slvt_share.py "$cases/good_tile.v"
expect slvt_share fail 'SLVT cells +2 +50.00 % +limit 25.00 % +FAIL' \
  scripts/slvt_share.py "$cases/bad_slvt_share.v"
expect slvt_flop fail 'SLVT flops, latches and clock gates +1 +limit 0 +FAIL' \
  scripts/slvt_share.py "$cases/bad_slvt_flop.v"
expect slvt_unparsed fail 'unsupported statement' scripts/slvt_share.py "$cases/bad_unparsed.v"

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

tile_settings=(env MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M5 "MACRO_PLACE_HALO=1 1")
top_settings=(env MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 "MACRO_PLACE_HALO=1 1")
tile_check=(scripts/check_floorplan.py --level tile --scan stitched --chains 2)
top_check=(scripts/check_floorplan.py --level top --scan stitched --chains 2 --tile-chains 1
           --lef "$cases/sd_tile_stub.lef")

expect floorplan_tile_good pass '^PASS: 34 items' \
  "${tile_settings[@]}" "${tile_check[@]}" --def "$cases/good_tile.def"
expect floorplan_top_good pass '^PASS: 57 items' \
  "${top_settings[@]}" "${top_check[@]}" --def "$cases/good_top.def"

expect floorplan_die_good pass '^PASS: 35 items' \
  "${tile_settings[@]}" "${tile_check[@]}" --die 16.794 17.550 --def "$cases/good_tile.def"
expect floorplan_die fail 'die outline +16\.794 x 17\.550 um +141\.750 x 141\.750 um +FAIL' \
  "${tile_settings[@]}" "${tile_check[@]}" --die 141.75 141.75 --def "$cases/good_tile.def"
expect floorplan_pin_edge fail 'pins scan_in side +N:1 W:1 +W only +FAIL' \
  "${tile_settings[@]}" "${tile_check[@]}" --def "$cases/bad_pin_edge.def"
expect floorplan_macro_orient fail 'orientation u_ram_west +N, pins face W .*FAIL' \
  "${tile_settings[@]}" "${tile_check[@]}" --def "$cases/bad_macro_orient.def"
expect floorplan_keepout fail 'keep-out u_ram_west .*1 cells inside .*FAIL' \
  "${tile_settings[@]}" "${tile_check[@]}" --def "$cases/bad_keepout.def"
expect floorplan_utilisation fail 'tile utilisation +27\.[0-9]+ % .*FAIL' \
  "${tile_settings[@]}" "${tile_check[@]}" --def "$cases/bad_utilisation.def"
expect floorplan_nonscan_flop fail 'flops not swapped to scan +1 .*FAIL' \
  "${tile_settings[@]}" scripts/check_floorplan.py --level tile --scan swapped \
  --def "$cases/bad_nonscan_flop.def"
expect floorplan_chain fail 'scan chains traced +1 \(1 broken\) .*FAIL' \
  "${tile_settings[@]}" "${tile_check[@]}" --def "$cases/bad_chain.def"
expect floorplan_missing_section fail 'section PINS +missing .*FAIL' \
  "${tile_settings[@]}" "${tile_check[@]}" --def "$cases/bad_missing_section.def"
expect floorplan_wire_layer fail 'signal wire layers +M2 M6 .*FAIL' \
  "${tile_settings[@]}" "${tile_check[@]}" --def "$cases/bad_wire_layer.def"
expect floorplan_layer_setting fail 'setting MAX_ROUTING_LAYER +M6 .*FAIL' \
  env MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 "MACRO_PLACE_HALO=1 1" \
  "${tile_check[@]}" --def "$cases/good_tile.def"
expect floorplan_halo_setting fail 'macro keep-out setting +not given .*FAIL' \
  env -u MACRO_PLACE_HALO MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M5 \
  "${tile_check[@]}" --def "$cases/good_tile.def"
expect floorplan_top_channel fail 'channel u_tile_6 to u_tile_7 +12.000 um .*FAIL' \
  "${top_settings[@]}" "${top_check[@]}" --def "$cases/bad_top_channel.def"
expect floorplan_top_pin fail 'pins qr_\* side +N:2 W:1 +N only +FAIL' \
  "${top_settings[@]}" "${top_check[@]}" --def "$cases/bad_top_pin.def"
expect floorplan_top_orient fail 'orientation u_tile_3 +FS .*FAIL' \
  "${top_settings[@]}" "${top_check[@]}" --def "$cases/bad_top_orient.def"
expect floorplan_missing_def fail 'cannot read' \
  "${tile_settings[@]}" "${tile_check[@]}" --def "$scratch/no_such.def"

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

flat=(env CORNER=ss TOP_NETLIST=$cases/flat_top.v TILE_NETLIST=$cases/flat_tile.v
      TOP_SPEF=$cases/flat_top.spef TILE_SPEF=$cases/flat_tile.spef TOP_SDC=$cases/flat_top.sdc)
sta_run=(sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl)

expect flat_timing_good pass 'core_clk skew +0\.[0-9] ps +<= 100 ps +PASS' "${flat[@]}" "${sta_run[@]}"
expect flat_timing_missing_spef fail 'ERROR: cannot read .*no_such.spef' \
  "${flat[@]}" TOP_SPEF=$scratch/no_such.spef "${sta_run[@]}"
expect flat_timing_missing_setting fail 'ERROR: environment variable TOP_SDC is not set' \
  "${flat[@]}" TOP_SDC= "${sta_run[@]}"
expect flat_timing_negative_slack fail 'setup WNS +-[0-9.]+ ps .*FAIL' \
  "${flat[@]}" TOP_SDC=$cases/flat_top_fast.sdc "${sta_run[@]}"
expect flat_timing_skew fail 'core_clk skew +[0-9.]+ ps +<= 100 ps +FAIL' \
  "${flat[@]}" TILE_NETLIST=$cases/flat_tile_skewed.v UNANNOTATED_LIMIT=100 "${sta_run[@]}"
expect flat_timing_unannotated fail 'drivers without full parasitics +[1-9][0-9]* missing.*FAIL' \
  "${flat[@]}" TILE_NETLIST=$cases/flat_tile_skewed.v "${sta_run[@]}"

# ----------------------------------------------------------------------------
# Crosstalk bound
# ----------------------------------------------------------------------------

crosstalk=(env CORNER=ss TOP_NETLIST=$cases/flat_top.v TILE_NETLIST=$cases/flat_tile.v
           TOP_SPEF=$cases/crosstalk_top.spef TILE_SPEF=$cases/crosstalk_tile.spef
           TOP_SDC=$cases/flat_top.sdc)
crosstalk_run=(sta -no_init -no_splash -threads 2 -exit scripts/crosstalk.tcl)

expect crosstalk_setup pass 'chain\[3\] +top +11\.[0-9]+ +1\.500 ' "${crosstalk[@]}" "${crosstalk_run[@]}"
expect crosstalk_hold pass 'factor check on qr_valid: .* 0\.600 fF at x0\.0' \
  "${crosstalk[@]}" CORNER=ff "${crosstalk_run[@]}"
expect crosstalk_negative_slack pass 'core_clk +-[0-9.]+ +-[0-9.]+ ' \
  "${crosstalk[@]}" TOP_SDC=$cases/flat_top_fast.sdc "${crosstalk_run[@]}"
expect crosstalk_no_coupling fail 'ERROR: .*flat_top.spef holds no coupling capacitance' \
  "${crosstalk[@]}" TOP_SPEF=$cases/flat_top.spef "${crosstalk_run[@]}"
expect crosstalk_missing_spef fail 'ERROR: cannot read .*no_such.spef' \
  "${crosstalk[@]}" TILE_SPEF=$scratch/no_such.spef "${crosstalk_run[@]}"
expect crosstalk_unannotated fail 'ERROR: [0-9]+ loaded drivers lack full parasitics' \
  "${crosstalk[@]}" TILE_NETLIST=$cases/flat_tile_skewed.v "${crosstalk_run[@]}"
expect crosstalk_corner fail 'ERROR: no crosstalk bound is defined at corner TT' \
  "${crosstalk[@]}" CORNER=tt "${crosstalk_run[@]}"

# Crosstalk by class: the bound's table of the failing case above is the
# reference, and a table one figure off must stop the script
classes=("${crosstalk[@]}" TOP_SDC=$cases/flat_top_fast.sdc OUTPUT_DIR=$scratch/classes)
classes_run=(sta -no_init -no_splash -threads 2 -exit scripts/crosstalk_classes.tcl)
sed -E 's/^(  core_clk +-?[0-9.]+ +)-?[0-9.]+/\1-999.9/' "$scratch/crosstalk_negative_slack.log" \
  > "$scratch/crosstalk_table_off.log"
expect crosstalk_classes_fast pass 'core_clk +(-?[0-9.]+) +\1 ' \
  "${classes[@]}" BOUND_TABLE=$scratch/crosstalk_negative_slack.log "${classes_run[@]}"
expect crosstalk_classes_mismatch fail 'ERROR: worst setup slack of group core_clk differs' \
  "${classes[@]}" BOUND_TABLE=$scratch/crosstalk_table_off.log "${classes_run[@]}"
expect crosstalk_classes_no_table fail 'ERROR: cannot read .*no_such.txt' \
  "${classes[@]}" BOUND_TABLE=$scratch/no_such.txt "${classes_run[@]}"

# Net geometry
expect net_geometry_unknown_net fail 'has no net no_such_net' \
  python3 scripts/net_geometry.py nets --def "$cases/good_top.def" --spef "$cases/crosstalk_top.spef" \
  --lef "$kit/lef/asap7_tech_1x_201209.lef" no_such_net

# Crosstalk target
expect crosstalk_target_met pass 'every group at or above 0\.0 ps' \
  python3 scripts/crosstalk_check.py "$cases/crosstalk_table_good.txt"
expect crosstalk_target_missed fail 'setup SS +core_clk +-135\.1 +0\.0 +MISSED' \
  python3 scripts/crosstalk_check.py "$cases/crosstalk_table_release_1_2.txt"
expect crosstalk_target_no_hold fail 'has no FF table' \
  python3 scripts/crosstalk_check.py "$cases/crosstalk_table_no_hold.txt"
expect crosstalk_target_unparsed fail "line 6: cannot read '  hclk" \
  python3 scripts/crosstalk_check.py "$cases/crosstalk_table_unparsed.txt"
expect crosstalk_target_missing fail 'cannot read .*no_such.txt' \
  python3 scripts/crosstalk_check.py "$scratch/no_such.txt"

# ----------------------------------------------------------------------------
# Hand-off constraints
# ----------------------------------------------------------------------------

for corner in slow typical fast; do
  cp "$cases/flat_tile.spef" "$scratch/handoff_tile_$corner.spef"
done
handoff=(env DESIGN=sd_tile MODE=func NETLIST=$cases/flat_tile.v SPEF_STEM=$scratch/handoff_tile
         PLATFORM_DIR=$kit OUTPUT=$scratch/handoff_tile_func.sdc)
handoff_run=(sta -no_init -no_splash -threads 2 -exit scripts/handoff_sdc.tcl)

expect handoff_sdc_good pass 'core +core_clk +reference pin u_(in|out)_reg/CLK' \
  "${handoff[@]}" CONSTRAINTS=$cases/handoff_tile.sdc "${handoff_run[@]}"
expect handoff_sdc_no_reference fail 'ERROR: .* takes no clock reference from at_mean_arrival' \
  "${handoff[@]}" CONSTRAINTS=$cases/handoff_no_reference.sdc "${handoff_run[@]}"
expect handoff_sdc_missing_spef fail 'ERROR: reading the design failed' \
  "${handoff[@]}" SPEF_STEM=$scratch/no_such CONSTRAINTS=$cases/handoff_tile.sdc "${handoff_run[@]}"

# ----------------------------------------------------------------------------
# Hold buffers by end
# ----------------------------------------------------------------------------

expect hold_buffers_good pass 'hold_buffers.v +2 +0 +4 +2 +1 +1 +0 +1$' \
  python3 scripts/hold_buffers.py $cases/hold_buffers.v
expect hold_buffers_unparsed fail 'statement not understood: always' \
  python3 scripts/hold_buffers.py $cases/bad_unparsed.v

# ----------------------------------------------------------------------------
# Cones of a functional ECO
# ----------------------------------------------------------------------------
# r2 changes its next state and r3 is new; g1 is matched in the layout

eco=(python3 scripts/eco_cones.py --old $cases/eco/old.v --layout $cases/eco/layout.v)

expect eco_cones_good pass 'changed registers: 1, new registers: 1, new gates: 1, reconnected pins: 1' \
  "${eco[@]}" --new $cases/eco/new.v --out $scratch/eco_patch.tcl
expect eco_cones_unparsed fail 'unparsed connection of g1' \
  "${eco[@]}" --new $cases/eco/bad.v --out $scratch/eco_bad.tcl
expect eco_cones_missing fail 'netlist .*no_such.v is missing' \
  "${eco[@]}" --new $scratch/no_such.v --out $scratch/eco_missing.tcl

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
