#!/bin/sh
# Run the tile unit test through the bus pins
exec "$(dirname "$0")/../run_front_test.sh" tce_tile "$@"
