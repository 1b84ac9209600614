#!/bin/sh
# Run the shape score and start endpoint unit test
exec "$(dirname "$0")/../run_front_test.sh" tce_partition_score "$@"
