#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-4}
log_dir=build/ci
mkdir -p "$log_dir"
source scripts/steps.sh

# Start the sign-off function checks of both levels in the background
signoff run signoff/tce_tile.toml --only lock,design,bench,coverage,mutants -j "$threads" \
  --out build/signoff/ci_tile > "$log_dir/signoff_tile.log" 2>&1 &
tile_checks=$!
signoff run signoff/tce_top.toml --only lock,design,bench,coverage,mutants -j "$threads" \
  --out build/signoff/ci_top > "$log_dir/signoff_top.log" 2>&1 &
top_checks=$!

# Apply the output drain ECO's patches to a copy and start sign-off's
# function checks of the ECO level on it
step eco_source make --no-print-directory eco1-source LEVEL=tce_top_eco1
signoff run signoff/tce_top_eco1.toml --only lock,design,bench -j "$threads" \
  --out build/signoff/ci_eco1 > "$log_dir/signoff_eco1.log" 2>&1 &
eco_checks=$!

# Copy the two-lane derivative's sources and start sign-off's function
# checks of both its levels on them
step lanes2_source make --no-print-directory lanes2-source LEVEL=tce_top_lanes2
signoff run signoff/tce_tile_lanes2.toml --only lock,design,bench -j "$threads" \
  --out build/signoff/ci_tile_lanes2 > "$log_dir/signoff_tile_lanes2.log" 2>&1 &
lanes2_tile_checks=$!
signoff run signoff/tce_top_lanes2.toml --only lock,design,bench -j "$threads" \
  --out build/signoff/ci_top_lanes2 > "$log_dir/signoff_top_lanes2.log" 2>&1 &
lanes2_top_checks=$!

# Copy the speed grade's sources and start sign-off's function checks of
# both its levels on them
step grade_source make --no-print-directory lanes2_1100-source LEVEL=tce_top_lanes2_1100
signoff run signoff/tce_tile_lanes2_1100.toml --only lock,design,bench -j "$threads" \
  --out build/signoff/ci_tile_lanes2_1100 > "$log_dir/signoff_tile_lanes2_1100.log" 2>&1 &
grade_tile_checks=$!
signoff run signoff/tce_top_lanes2_1100.toml --only lock,design,bench -j "$threads" \
  --out build/signoff/ci_top_lanes2_1100 > "$log_dir/signoff_top_lanes2_1100.log" 2>&1 &
grade_top_checks=$!

# Copy the power recovery's sources and start sign-off's function checks of
# both its levels on them
step lp_source make --no-print-directory lanes2_lp-source LEVEL=tce_top_lanes2_lp
signoff run signoff/tce_tile_lanes2_lp.toml --only lock,design,bench -j "$threads" \
  --out build/signoff/ci_tile_lanes2_lp > "$log_dir/signoff_tile_lanes2_lp.log" 2>&1 &
lp_tile_checks=$!
signoff run signoff/tce_top_lanes2_lp.toml --only lock,design,bench -j "$threads" \
  --out build/signoff/ci_top_lanes2_lp > "$log_dir/signoff_top_lanes2_lp.log" 2>&1 &
lp_top_checks=$!

# Apply the metal-only change's patches to a copy of the power recovery's
# sources and start sign-off's function checks of the ECO level on it
step eco2_source make --no-print-directory eco2-source LEVEL=tce_top_lanes2_lp_eco2
signoff run signoff/tce_top_lanes2_lp_eco2.toml --only lock,design,bench -j "$threads" \
  --out build/signoff/ci_top_lanes2_lp_eco2 > "$log_dir/signoff_top_lanes2_lp_eco2.log" 2>&1 &
eco2_checks=$!

# Check the reference model and the unit tests
step model python3 model/tce_model.py check --count 100
step unit make --no-print-directory unit

# Run both testbenches with the probes that look inside the engine, which
# sign-off's bench leaves out
step bench make --no-print-directory bench

# Run the ECO level's engine bench with the probes, and its stream reader unit test
step eco_bench make --no-print-directory bench-top LEVEL=tce_top_eco1 BENCH_JOBS="$threads"
step eco_unit build/tce_top_eco1/src/tests/unit/run_top_test.sh tce_stream_reader

# Run the derivative's engine bench with the probes at two lanes
step lanes2_bench make --no-print-directory bench-top LEVEL=tce_top_lanes2 BENCH_JOBS="$threads"

# Run the speed grade's engine bench with the probes at its period, and the
# unit tests of the units that its patches change
step grade_bench make --no-print-directory bench-top LEVEL=tce_top_lanes2_1100 BENCH_JOBS="$threads"
step grade_units env LANES=2 sh -c 'for unit in tce_stats tce_sequencer; do build/lanes2_1100/src/tests/unit/$unit/run.sh || exit 1; done; \
  cd build/lanes2_1100/src && for unit in tce_fifo tce_feeder tce_stream_writer; do tests/unit/run_top_test.sh $unit || exit 1; done'

# Run the power recovery's benches with the probes, and the unit tests of
# the units that its patches change
step lp_tile_bench make --no-print-directory bench-tile LEVEL=tce_tile_lanes2_lp BENCH_JOBS="$threads"
step lp_bench make --no-print-directory bench-top LEVEL=tce_top_lanes2_lp BENCH_JOBS="$threads"
step lp_units env LANES=2 sh -c 'for unit in tce_projection_lane tce_refit_solver tce_endpoint_fit; do \
  build/lanes2_lp/src/tests/unit/$unit/run.sh || exit 1; done; \
  cd build/lanes2_lp/src && for unit in tce_feeder tce_stream_reader; do tests/unit/run_top_test.sh $unit || exit 1; done'

# Run the metal-only change's engine bench with the probes, its config run
# on its own RTL and on the recovery's, which must fail, and its stream
# writer unit test
step eco2_bench make --no-print-directory bench-top LEVEL=tce_top_lanes2_lp_eco2 BENCH_JOBS="$threads"
step eco2_config_check make --no-print-directory eco2-config-check LEVEL=tce_top_lanes2_lp_eco2 ECO2_JOBS="$threads"
step eco2_unit env LANES=2 sh -c 'cd build/tce_top_lanes2_lp_eco2/src && tests/unit/run_top_test.sh tce_stream_writer'

# Take the tile through global placement, its flow checks and equivalence
step tile_flow make --no-print-directory ci-flow LEVEL=tce_tile NUM_THREADS="$threads"
step tile_placed make --no-print-directory check LEVEL=tce_tile NUM_THREADS="$threads"
step tile_early make --no-print-directory early LEVEL=tce_tile NUM_THREADS="$threads"

# Judge the top's constraints on its synthesized netlist, with the placed tile's views
step tile_views make --no-print-directory views LEVEL=tce_tile NUM_THREADS="$threads"
step top_early make --no-print-directory early LEVEL=tce_top TILE_VIEW_SOURCE=detail_place NUM_THREADS="$threads"

collect signoff_tile "$tile_checks"
collect signoff_top "$top_checks"
collect signoff_eco1 "$eco_checks"
collect signoff_tile_lanes2 "$lanes2_tile_checks"
collect signoff_top_lanes2 "$lanes2_top_checks"
collect signoff_tile_lanes2_1100 "$grade_tile_checks"
collect signoff_top_lanes2_1100 "$grade_top_checks"
collect signoff_tile_lanes2_lp "$lp_tile_checks"
collect signoff_top_lanes2_lp "$lp_top_checks"
collect signoff_top_lanes2_lp_eco2 "$eco2_checks"

echo "$passed passed, $failed failed"
test "$failed" -eq 0
