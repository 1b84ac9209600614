#!/usr/bin/env bash
# Sign-off of the eleven levels from a clean build

set -u
cd "$(dirname "$0")/.."

# Layout stages run at NUM_THREADS, which the released layouts were made
# with, so they rebuild byte-equal; sign-off runs take SIGNOFF_THREADS.
threads=${NUM_THREADS:-4}
signoff_threads=${SIGNOFF_THREADS:-4}

# Pick the run: a working sign-off, or a release with --release
# A release starts from an empty build and is judged at the release bars,
# where an open item also fails.
release=0
if [ "${1:-}" = "--release" ]; then
  release=1
elif [ $# -gt 0 ]; then
  echo "usage: $0 [--release]" >&2
  exit 2
fi
if [ "$release" -eq 1 ]; then
  for level_dir in build/tce_tile build/tce_top build/tce_top_eco1 build/tce_tile_lanes2 build/tce_top_lanes2 \
    build/tce_tile_lanes2_1100 build/tce_top_lanes2_1100 build/tce_tile_lanes2_lp build/tce_top_lanes2_lp \
    build/tce_top_lanes2_lp_spares build/tce_top_lanes2_lp_eco2; do
    if [ -e "$level_dir" ]; then
      echo "release refused: $level_dir exists, and a release builds every level from an empty build." >&2
      echo "Start from a fresh clone, or move every level's build folder aside." >&2
      exit 1
    fi
  done
  log_dir=build/release/logs
  rm -f build/release/manifest.txt
  signoff_options=(--release)
else
  log_dir=build/signoff_logs
  signoff_options=()
fi

# Keep both sign-off runs where the top's configuration and the flat timing
# read them: the tile's report and layout, and the top's parasitics
tile_out=build/signoff/tile_full
top_out=build/signoff/top_full
eco_out=build/signoff/eco1_full
lanes2_tile_out=build/signoff/tile_lanes2_full
lanes2_top_out=build/signoff/top_lanes2_full
grade_tile_out=build/signoff/tile_lanes2_1100_full
grade_top_out=build/signoff/top_lanes2_1100_full
lp_tile_out=build/signoff/tile_lanes2_lp_full
lp_top_out=build/signoff/top_lanes2_lp_full
spares_out=build/signoff/top_lanes2_lp_spares_full
eco2_out=build/signoff/top_lanes2_lp_eco2_full
mkdir -p "$log_dir"
source scripts/steps.sh

# Check a top's latest rst_n arrival at its tiles' pins against the budget
# that the tile's constraints set
rst_n_arrival() {
  local budget
  budget=$(make --no-print-directory -s rst-n-budget LEVEL="$2") || return 1
  make --no-print-directory tile-pin-arrivals LEVEL="$1" ARRIVAL_BUDGET_PS="$budget" ARRIVAL_TILE_SIGNOFF="$3" \
    NUM_THREADS="$threads"
}

# Copy the variants' sources once, ahead of the chains that share them
step sources make --no-print-directory lanes2_1100-source lanes2_lp-source LEVEL=tce_top_lanes2_lp

chain_release10() {

# Build the tile to GDS, write its views and sign it off
step tile_route make --no-print-directory route LEVEL=tce_tile NUM_THREADS="$threads"
step tile_placed_checks make --no-print-directory check LEVEL=tce_tile NUM_THREADS="$threads"
step tile_routed_checks make --no-print-directory check-routed LEVEL=tce_tile NUM_THREADS="$threads"
step tile_handoff make --no-print-directory handoff LEVEL=tce_tile VIEW_SOURCE=final NUM_THREADS="$threads"
step tile_signoff signoff run signoff/tce_tile.toml ${signoff_options[@]+"${signoff_options[@]}"} -j "$signoff_threads" --out "$tile_out"

# Build the top on the routed tile and sign it off
# The sign-off configuration carries the bump feed points that the top's
# power grid stage writes, so both must agree.
step top_route make --no-print-directory route LEVEL=tce_top NUM_THREADS="$threads"
step top_placed_checks make --no-print-directory check LEVEL=tce_top NUM_THREADS="$threads"
step top_routed_checks make --no-print-directory check-routed LEVEL=tce_top NUM_THREADS="$threads"
step top_handoff make --no-print-directory handoff LEVEL=tce_top VIEW_SOURCE=final NUM_THREADS="$threads"
step top_bumps cmp build/tce_top/reports/bumps.toml signoff/tce_top.bumps.toml
step top_signoff signoff run signoff/tce_top.toml ${signoff_options[@]+"${signoff_options[@]}"} -j "$signoff_threads" --out "$top_out"
step top_models make --no-print-directory model-correct LEVEL=tce_top NUM_THREADS="$threads"

# Run the project's own checks on the routed levels
step flat_timing make --no-print-directory flat-timing NUM_THREADS="$threads"
step pin_alignment make --no-print-directory pin-alignment LEVEL=tce_top ALIGN_STAGE=final
step tile_scan_shift make --no-print-directory scan-shift LEVEL=tce_tile NUM_THREADS="$threads"
step top_scan_shift make --no-print-directory scan-shift LEVEL=tce_top
step reset_xcheck make --no-print-directory reset-xcheck

# Build the output drain ECO on the routed top, then its checks and sign-off
# The ECO level's scan shift, flat timing and reset check read its own
# netlist, chain file, sign-off parasitics and patched RTL.
step eco_route make --no-print-directory route LEVEL=tce_top_eco1 NUM_THREADS="$threads"
step eco_bench make --no-print-directory bench-top LEVEL=tce_top_eco1 BENCH_JOBS="$threads"
step eco_unit build/tce_top_eco1/src/tests/unit/run_top_test.sh tce_stream_reader
step eco_placed_checks make --no-print-directory check LEVEL=tce_top_eco1 NUM_THREADS="$threads"
step eco_routed_checks make --no-print-directory check-routed LEVEL=tce_top_eco1 NUM_THREADS="$threads"
step eco_handoff make --no-print-directory handoff LEVEL=tce_top_eco1 VIEW_SOURCE=final NUM_THREADS="$threads"
step eco_lef_pins python3 scripts/lef_pins.py build/tce_top/handoff/tce_top.lef build/tce_top_eco1/handoff/tce_top.lef
step eco_bumps cmp build/tce_top_eco1/reports/bumps.toml signoff/tce_top.bumps.toml
step eco_signoff signoff run signoff/tce_top_eco1.toml ${signoff_options[@]+"${signoff_options[@]}"} -j "$signoff_threads" --out "$eco_out"
step eco_models make --no-print-directory model-correct LEVEL=tce_top_eco1 NUM_THREADS="$threads"
step eco_flat_timing make --no-print-directory flat-timing FLAT_TOP_SIGNOFF="$eco_out" FLAT_DIR=build/flat_eco1 \
  NUM_THREADS="$threads"
step eco_pin_alignment make --no-print-directory pin-alignment LEVEL=tce_top_eco1 ALIGN_STAGE=final
step eco_scan_shift make --no-print-directory scan-shift LEVEL=tce_top_eco1
step eco_reset_xcheck make --no-print-directory reset-xcheck XCHECK_RTL_DIR=build/tce_top_eco1/src/rtl \
  XCHECK_DIR=build/tce_top_eco1/xcheck

}

# Build the two-lane derivative's tile and top, with the same steps as
# release 1.0's levels and the engine bench at two lanes
# Its hand-off files keep the cell names tce_tile and tce_top.
chain_lanes2() {
step lanes2_tile_route make --no-print-directory route LEVEL=tce_tile_lanes2 NUM_THREADS="$threads"
step lanes2_tile_placed_checks make --no-print-directory check LEVEL=tce_tile_lanes2 NUM_THREADS="$threads"
step lanes2_tile_routed_checks make --no-print-directory check-routed LEVEL=tce_tile_lanes2 NUM_THREADS="$threads"
step lanes2_tile_handoff make --no-print-directory handoff LEVEL=tce_tile_lanes2 VIEW_SOURCE=final NUM_THREADS="$threads"
step lanes2_tile_signoff signoff run signoff/tce_tile_lanes2.toml ${signoff_options[@]+"${signoff_options[@]}"} \
  -j "$signoff_threads" --out "$lanes2_tile_out"
step lanes2_top_route make --no-print-directory route LEVEL=tce_top_lanes2 NUM_THREADS="$threads"
step lanes2_bench make --no-print-directory bench-top LEVEL=tce_top_lanes2 BENCH_JOBS="$threads"
step lanes2_top_placed_checks make --no-print-directory check LEVEL=tce_top_lanes2 NUM_THREADS="$threads"
step lanes2_top_routed_checks make --no-print-directory check-routed LEVEL=tce_top_lanes2 NUM_THREADS="$threads"
step lanes2_top_handoff make --no-print-directory handoff LEVEL=tce_top_lanes2 VIEW_SOURCE=final NUM_THREADS="$threads"
step lanes2_top_bumps cmp build/tce_top_lanes2/reports/bumps.toml signoff/tce_top_lanes2.bumps.toml
step lanes2_top_signoff signoff run signoff/tce_top_lanes2.toml ${signoff_options[@]+"${signoff_options[@]}"} \
  -j "$signoff_threads" --out "$lanes2_top_out"
step lanes2_models make --no-print-directory model-correct LEVEL=tce_top_lanes2 NUM_THREADS="$threads"
step lanes2_flat_timing make --no-print-directory flat-timing FLAT_TILE_SIGNOFF="$lanes2_tile_out" \
  FLAT_TOP_SIGNOFF="$lanes2_top_out" FLAT_DIR=build/flat_lanes2 NUM_THREADS="$threads"
step lanes2_pin_alignment make --no-print-directory pin-alignment LEVEL=tce_top_lanes2 ALIGN_STAGE=final
step lanes2_tile_scan_shift make --no-print-directory scan-shift LEVEL=tce_tile_lanes2 NUM_THREADS="$threads"
step lanes2_top_scan_shift make --no-print-directory scan-shift LEVEL=tce_top_lanes2
step lanes2_reset_xcheck make --no-print-directory reset-xcheck LEVEL=tce_top_lanes2
}

# Build the derivative's 1.1 GHz speed grade with the derivative's steps,
# its benches at the grade's period, and its tile's units that the grade's
# patches change
chain_grade() {
step grade_tile_route make --no-print-directory route LEVEL=tce_tile_lanes2_1100 NUM_THREADS="$threads"
step grade_tile_bench make --no-print-directory bench-tile LEVEL=tce_tile_lanes2_1100 BENCH_JOBS="$threads"
step grade_units env LANES=2 sh -c 'for unit in tce_stats tce_sequencer; do build/lanes2_1100/src/tests/unit/$unit/run.sh || exit 1; done; \
  cd build/lanes2_1100/src && for unit in tce_fifo tce_feeder tce_stream_writer; do tests/unit/run_top_test.sh $unit || exit 1; done'
step grade_tile_placed_checks make --no-print-directory check LEVEL=tce_tile_lanes2_1100 NUM_THREADS="$threads"
step grade_tile_routed_checks make --no-print-directory check-routed LEVEL=tce_tile_lanes2_1100 NUM_THREADS="$threads"
step grade_tile_handoff make --no-print-directory handoff LEVEL=tce_tile_lanes2_1100 VIEW_SOURCE=final NUM_THREADS="$threads"
step grade_tile_signoff signoff run signoff/tce_tile_lanes2_1100.toml ${signoff_options[@]+"${signoff_options[@]}"} \
  -j "$signoff_threads" --out "$grade_tile_out"
step grade_top_route make --no-print-directory route LEVEL=tce_top_lanes2_1100 NUM_THREADS="$threads"
step grade_bench make --no-print-directory bench-top LEVEL=tce_top_lanes2_1100 BENCH_JOBS="$threads"
step grade_top_placed_checks make --no-print-directory check LEVEL=tce_top_lanes2_1100 NUM_THREADS="$threads"
step grade_top_routed_checks make --no-print-directory check-routed LEVEL=tce_top_lanes2_1100 NUM_THREADS="$threads"
step grade_rst_n_arrival rst_n_arrival tce_top_lanes2_1100 tce_tile_lanes2_1100 "$grade_tile_out"
step grade_top_handoff make --no-print-directory handoff LEVEL=tce_top_lanes2_1100 VIEW_SOURCE=final NUM_THREADS="$threads"
step grade_top_bumps cmp build/tce_top_lanes2_1100/reports/bumps.toml signoff/tce_top_lanes2_1100.bumps.toml
step grade_top_signoff signoff run signoff/tce_top_lanes2_1100.toml ${signoff_options[@]+"${signoff_options[@]}"} \
  -j "$signoff_threads" --out "$grade_top_out"
step grade_models make --no-print-directory model-correct LEVEL=tce_top_lanes2_1100 NUM_THREADS="$threads"
step grade_flat_timing make --no-print-directory flat-timing FLAT_LEVEL=tce_top_lanes2_1100 FLAT_TILE_SIGNOFF="$grade_tile_out" \
  FLAT_TOP_SIGNOFF="$grade_top_out" FLAT_DIR=build/flat_lanes2_1100 NUM_THREADS="$threads"
step grade_pin_alignment make --no-print-directory pin-alignment LEVEL=tce_top_lanes2_1100 ALIGN_STAGE=final
step grade_tile_scan_shift make --no-print-directory scan-shift LEVEL=tce_tile_lanes2_1100 NUM_THREADS="$threads"
step grade_top_scan_shift make --no-print-directory scan-shift LEVEL=tce_top_lanes2_1100
step grade_reset_xcheck make --no-print-directory reset-xcheck LEVEL=tce_top_lanes2_1100
}

# Build the derivative's power recovery with the derivative's steps, its
# patched units and the power breakdown of both levels
chain_lp() {
step lp_tile_route make --no-print-directory route LEVEL=tce_tile_lanes2_lp NUM_THREADS="$threads"
step lp_tile_bench make --no-print-directory bench-tile LEVEL=tce_tile_lanes2_lp BENCH_JOBS="$threads"
step lp_units env LANES=2 sh -c 'for unit in tce_projection_lane tce_refit_solver tce_endpoint_fit; do \
  build/lanes2_lp/src/tests/unit/$unit/run.sh || exit 1; done; \
  cd build/lanes2_lp/src && for unit in tce_feeder tce_stream_reader; do tests/unit/run_top_test.sh $unit || exit 1; done'
step lp_tile_placed_checks make --no-print-directory check LEVEL=tce_tile_lanes2_lp NUM_THREADS="$threads"
step lp_tile_routed_checks make --no-print-directory check-routed LEVEL=tce_tile_lanes2_lp NUM_THREADS="$threads"
step lp_tile_handoff make --no-print-directory handoff LEVEL=tce_tile_lanes2_lp VIEW_SOURCE=final NUM_THREADS="$threads"
step lp_tile_signoff signoff run signoff/tce_tile_lanes2_lp.toml ${signoff_options[@]+"${signoff_options[@]}"} \
  -j "$signoff_threads" --out "$lp_tile_out"
step lp_tile_power python3 scripts/power_breakdown.py "$lp_tile_out" --bus '^u_link\.'
step lp_top_route make --no-print-directory route LEVEL=tce_top_lanes2_lp NUM_THREADS="$threads"
step lp_bench make --no-print-directory bench-top LEVEL=tce_top_lanes2_lp BENCH_JOBS="$threads"
step lp_top_placed_checks make --no-print-directory check LEVEL=tce_top_lanes2_lp NUM_THREADS="$threads"
step lp_top_routed_checks make --no-print-directory check-routed LEVEL=tce_top_lanes2_lp NUM_THREADS="$threads"
step lp_rst_n_arrival rst_n_arrival tce_top_lanes2_lp tce_tile_lanes2_lp "$lp_tile_out"
step lp_top_handoff make --no-print-directory handoff LEVEL=tce_top_lanes2_lp VIEW_SOURCE=final NUM_THREADS="$threads"
step lp_top_bumps cmp build/tce_top_lanes2_lp/reports/bumps.toml signoff/tce_top_lanes2_lp.bumps.toml
step lp_top_signoff signoff run signoff/tce_top_lanes2_lp.toml ${signoff_options[@]+"${signoff_options[@]}"} \
  -j "$signoff_threads" --out "$lp_top_out"
step lp_top_power python3 scripts/power_breakdown.py "$lp_top_out"
step lp_models make --no-print-directory model-correct LEVEL=tce_top_lanes2_lp NUM_THREADS="$threads"
step lp_flat_timing make --no-print-directory flat-timing FLAT_LEVEL=tce_top_lanes2_lp FLAT_TILE_SIGNOFF="$lp_tile_out" \
  FLAT_TOP_SIGNOFF="$lp_top_out" FLAT_DIR=build/flat_lanes2_lp NUM_THREADS="$threads"
step lp_pin_alignment make --no-print-directory pin-alignment LEVEL=tce_top_lanes2_lp ALIGN_STAGE=final
step lp_tile_scan_shift make --no-print-directory scan-shift LEVEL=tce_tile_lanes2_lp NUM_THREADS="$threads"
step lp_top_scan_shift make --no-print-directory scan-shift LEVEL=tce_top_lanes2_lp
step lp_reset_xcheck make --no-print-directory reset-xcheck LEVEL=tce_top_lanes2_lp

# Build the recovery's top again with spare cells on the same tile, run the
# metal-only change on it as a trial before the base is signed off, then
# sign off both, one after the other, since a fifth top sign-off beside the
# other chains' would not fit in memory
step spares_route make --no-print-directory route LEVEL=tce_top_lanes2_lp_spares NUM_THREADS="$threads"
step spares_placed_checks make --no-print-directory check LEVEL=tce_top_lanes2_lp_spares NUM_THREADS="$threads"
step spares_routed_checks make --no-print-directory check-routed LEVEL=tce_top_lanes2_lp_spares NUM_THREADS="$threads"
step spares_map make --no-print-directory spare-map LEVEL=tce_top_lanes2_lp_spares NUM_THREADS="$threads"
step spares_rst_n_arrival rst_n_arrival tce_top_lanes2_lp_spares tce_tile_lanes2_lp "$lp_tile_out"
step eco2_route make --no-print-directory route LEVEL=tce_top_lanes2_lp_eco2 NUM_THREADS="$threads"
step spares_handoff make --no-print-directory handoff LEVEL=tce_top_lanes2_lp_spares VIEW_SOURCE=final NUM_THREADS="$threads"
step spares_footprint make --no-print-directory footprint LEVEL=tce_top_lanes2_lp_spares
step spares_bumps cmp build/tce_top_lanes2_lp_spares/reports/bumps.toml signoff/tce_top_lanes2_lp.bumps.toml
step spares_signoff signoff run signoff/tce_top_lanes2_lp_spares.toml ${signoff_options[@]+"${signoff_options[@]}"} \
  -j "$signoff_threads" --out "$spares_out"
step spares_power python3 scripts/power_breakdown.py "$spares_out"
step spares_models make --no-print-directory model-correct LEVEL=tce_top_lanes2_lp_spares NUM_THREADS="$threads"
step spares_flat_timing make --no-print-directory flat-timing FLAT_LEVEL=tce_top_lanes2_lp_spares FLAT_TILE_SIGNOFF="$lp_tile_out" \
  FLAT_TOP_SIGNOFF="$spares_out" FLAT_DIR=build/flat_lanes2_lp_spares NUM_THREADS="$threads"
step spares_pin_alignment make --no-print-directory pin-alignment LEVEL=tce_top_lanes2_lp_spares ALIGN_STAGE=final
step spares_scan_shift make --no-print-directory scan-shift LEVEL=tce_top_lanes2_lp_spares

# Check the change's function on its patched copy, then its layout against
# the base's, and sign it off
step eco2_bench make --no-print-directory bench-top LEVEL=tce_top_lanes2_lp_eco2 BENCH_JOBS="$threads"
step eco2_config_check make --no-print-directory eco2-config-check LEVEL=tce_top_lanes2_lp_eco2 ECO2_JOBS="$threads"
step eco2_unit env LANES=2 sh -c 'cd build/tce_top_lanes2_lp_eco2/src && tests/unit/run_top_test.sh tce_stream_writer'
step eco2_placed_checks make --no-print-directory check LEVEL=tce_top_lanes2_lp_eco2 NUM_THREADS="$threads"
step eco2_routed_checks make --no-print-directory check-routed LEVEL=tce_top_lanes2_lp_eco2 NUM_THREADS="$threads"
step eco2_spare_map make --no-print-directory spare-map LEVEL=tce_top_lanes2_lp_eco2 NUM_THREADS="$threads"
step eco2_handoff make --no-print-directory handoff LEVEL=tce_top_lanes2_lp_eco2 VIEW_SOURCE=final NUM_THREADS="$threads"
step eco2_lef_pins python3 scripts/lef_pins.py build/tce_top_lanes2_lp_spares/handoff/tce_top.lef \
  build/tce_top_lanes2_lp_eco2/handoff/tce_top.lef
step eco2_bumps cmp build/tce_top_lanes2_lp_eco2/reports/bumps.toml signoff/tce_top_lanes2_lp.bumps.toml
step eco2_masks make --no-print-directory eco2-masks
step eco2_signoff signoff run signoff/tce_top_lanes2_lp_eco2.toml ${signoff_options[@]+"${signoff_options[@]}"} \
  -j "$signoff_threads" --out "$eco2_out"
step eco2_models make --no-print-directory model-correct LEVEL=tce_top_lanes2_lp_eco2 NUM_THREADS="$threads"
step eco2_flat_timing make --no-print-directory flat-timing FLAT_LEVEL=tce_top_lanes2_lp_eco2 FLAT_TILE_SIGNOFF="$lp_tile_out" \
  FLAT_TOP_SIGNOFF="$eco2_out" FLAT_DIR=build/flat_lanes2_lp_eco2 NUM_THREADS="$threads"
step eco2_pin_alignment make --no-print-directory pin-alignment LEVEL=tce_top_lanes2_lp_eco2 ALIGN_STAGE=final
step eco2_scan_shift make --no-print-directory scan-shift LEVEL=tce_top_lanes2_lp_eco2
step eco2_reset_xcheck make --no-print-directory reset-xcheck LEVEL=tce_top_lanes2_lp_eco2
}

# Run the four chains side by side, each with its steps' output in a file
# of its own, then print them in order with the steps' count
# The chains share only the variants' sources, which were copied above.
chains="release10 lanes2 grade lp"
for chain in $chains; do
  (
    passed=0
    failed=0
    "chain_$chain"
    echo "$passed $failed" > "$log_dir/chain_$chain.count"
  ) > "$log_dir/chain_$chain.out" 2>&1 &
  eval "chain_pid_$chain=$!"
done
for chain in $chains; do
  pid_name=chain_pid_$chain
  wait "${!pid_name}"
  cat "$log_dir/chain_$chain.out"
  if [ -f "$log_dir/chain_$chain.count" ]; then
    read -r chain_passed chain_failed < "$log_dir/chain_$chain.count"
    passed=$((passed + chain_passed))
    failed=$((failed + chain_failed))
  else
    echo "FAIL chain $chain ended without its count"
    failed=$((failed + 1))
  fi
done

# Judge the grade's grid on its power grid stage with the derivative top's
# sign-off, and hold the power recovery's outlines and pins to the
# derivative's, all of which another chain writes
step grade_grid_early make --no-print-directory grid-early LEVEL=tce_top_lanes2_1100 NUM_THREADS="$threads"
step lp_tile_footprint make --no-print-directory footprint LEVEL=tce_tile_lanes2_lp
step lp_top_footprint make --no-print-directory footprint LEVEL=tce_top_lanes2_lp

# List the hand-off files of a release with their sizes and checksums
if [ "$release" -eq 1 ]; then
  step manifest python3 scripts/manifest.py build/release/manifest.txt \
    tce_tile=build/tce_tile/handoff tce_top=build/tce_top/handoff tce_top_eco1=build/tce_top_eco1/handoff:tce_top \
    tce_tile_lanes2=build/tce_tile_lanes2/handoff:tce_tile tce_top_lanes2=build/tce_top_lanes2/handoff:tce_top \
    tce_tile_lanes2_1100=build/tce_tile_lanes2_1100/handoff:tce_tile tce_top_lanes2_1100=build/tce_top_lanes2_1100/handoff:tce_top \
    tce_tile_lanes2_lp=build/tce_tile_lanes2_lp/handoff:tce_tile tce_top_lanes2_lp=build/tce_top_lanes2_lp/handoff:tce_top \
    tce_top_lanes2_lp_spares=build/tce_top_lanes2_lp_spares/handoff:tce_top \
    tce_top_lanes2_lp_eco2=build/tce_top_lanes2_lp_eco2/handoff:tce_top \
    tce_top_models=build/tce_top/handoff_corrected:tce_top:models \
    tce_top_eco1_models=build/tce_top_eco1/handoff_corrected:tce_top:models \
    tce_top_lanes2_models=build/tce_top_lanes2/handoff_corrected:tce_top:models \
    tce_top_lanes2_1100_models=build/tce_top_lanes2_1100/handoff_corrected:tce_top:models \
    tce_top_lanes2_lp_models=build/tce_top_lanes2_lp/handoff_corrected:tce_top:models \
    tce_top_lanes2_lp_spares_models=build/tce_top_lanes2_lp_spares/handoff_corrected:tce_top:models \
    tce_top_lanes2_lp_eco2_models=build/tce_top_lanes2_lp_eco2/handoff_corrected:tce_top:models
  if [ -f build/release/manifest.txt ]; then
    cat build/release/manifest.txt
  fi
fi

# Print the verdicts and the count of steps
# Only a pass of every level is signed off; an open verdict still fails here.
verdicts=$(grep -h "^SIGNOFF" "$log_dir/tile_signoff.log" "$log_dir/top_signoff.log" "$log_dir/eco_signoff.log" \
  "$log_dir/lanes2_tile_signoff.log" "$log_dir/lanes2_top_signoff.log" "$log_dir/grade_tile_signoff.log" \
  "$log_dir/grade_top_signoff.log" "$log_dir/lp_tile_signoff.log" "$log_dir/lp_top_signoff.log" \
  "$log_dir/spares_signoff.log" "$log_dir/eco2_signoff.log")
echo "$verdicts"
if [ "$(grep -c "^SIGNOFF PASS" <<< "$verdicts")" -ne 11 ]; then
  echo "FAIL not every level signs off"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
