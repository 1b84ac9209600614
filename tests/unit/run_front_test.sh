#!/bin/sh
# Build and run one front-half unit test from the repository root.
# Usage: tests/unit/run_front_test.sh TEST [PLUSARGS...]
# SIMULATOR, when set, is a command that takes -f FILES --top TOP and runs at once;
# otherwise Verilator builds the test in build/unit_front. LANES, when set, overrides the
# header's lane count.
set -e
cd "$(dirname "$0")/../.."
test=$1
shift
. tests/unit/lanes.sh
top=tb_$test
build=build/unit_front/$test/lanes$lanes

if [ -n "$SIMULATOR" ]; then
  echo "running $top at LANES=$lanes with $SIMULATOR"
  $SIMULATOR -f tests/unit/$test/files.f $lanes_define --top $top "$@"
else
  mkdir -p "$build"
  echo "building $top at LANES=$lanes in $build"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    $lanes_define -f tests/unit/$test/files.f --top-module $top \
    -Mdir "$build" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }
  echo "running $top"
  "$build/V$top" "$@"
fi
