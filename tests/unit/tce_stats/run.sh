#!/bin/sh
# Run the statistics unit test
exec "$(dirname "$0")/../run_front_test.sh" tce_stats "$@"
