#!/bin/sh
# Build and run one endpoint-fit unit test from anywhere: run.sh [UNIT] [PLUSARGS...]
# SIM, when set, is a simulator command taking -f FILES --top TOP; Verilator otherwise.
# LANES, when set, overrides the header's lane count.
set -e
cd "$(dirname "$0")/../../.."
unit=${1:-tce_endpoint_fit}
[ $# -gt 0 ] && shift
. tests/unit/lanes.sh
top=tb_$unit
build=build/unit_fit/$unit/lanes$lanes

if [ -n "$SIM" ]; then
  echo "running $top at LANES=$lanes with $SIM"
  $SIM -f tests/unit/$unit/files.f $lanes_define --top $top "$@"
else
  mkdir -p "$build"
  echo "building $top at LANES=$lanes in $build"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    $lanes_define -f tests/unit/$unit/files.f --top-module $top \
    -Mdir "$build" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }
  echo "running $top"
  "$build/V$top" "$@"
fi
