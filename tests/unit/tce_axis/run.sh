#!/bin/sh
# Run the principal axis unit test
exec "$(dirname "$0")/../run_front_test.sh" tce_axis "$@"
