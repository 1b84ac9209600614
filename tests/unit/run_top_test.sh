#!/usr/bin/env bash
# Run one testbench of the top level: tests/unit/run_top_test.sh UNIT [SEED [PLUSARG..]]
# SIM picks the simulator command (default verilator); any other value is called as
# "$SIM -F FILES --top TB +seed=N". FILES names the unit's file list (default files.f).
# LANES, when set, overrides the header's lane count.
set -euo pipefail

unit=${1:?unit name, a folder under tests/unit}
seed=${2:-1}
shift $(( $# > 1 ? 2 : 1 ))
root=$(cd "$(dirname "$0")/../.." && pwd)
folder=$root/tests/unit/$unit
bench=tb_$unit
build=${UNIT_BUILD_DIR:-$root/build/unit_top}/$unit${FILES:+_${FILES%.f}}
simulator=${SIM:-verilator}
files=$folder/${FILES:-files.f}
threads=${THREADS:-4}

mkdir -p "$build"
echo "Unit $unit, seed $seed, simulator $simulator"
header=$root/rtl/tce_params.vh
. "$root/tests/unit/lanes.sh"

# Build and run
if [ "$simulator" = verilator ]; then
    echo "Building $bench"
    verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
        $lanes_define -F "$files" --top-module "$bench" -Mdir "$build/obj" -o "$bench" \
        > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }
    echo "Running $bench"
    "$build/obj/$bench" +seed="$seed" "$@" | tee "$build/run.log"
else
    echo "Running $bench"
    (cd "$build" && $simulator -F "$files" $lanes_define --top "$bench" +seed="$seed" "$@") | tee "$build/run.log"
fi

# Require the closing count line with no failures
grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1 | grep -q ', 0 failed$'
